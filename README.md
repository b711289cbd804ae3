# Inter-carrier interference canceller

`icic_top` removes the leakage of each carrier of a four-carrier coherent
superchannel into its neighbours. It sits between the per-carrier
equalizers and the FEC demapper of a coherent transponder DSP and runs on
one 1.4 GHz clock in the ASAP7 kit. Each carrier delivers one word of 16
complex 8-bit lanes per cycle and receives one word of 10-bit cleaned soft
samples with 3-bit hard decisions. The top holds the deskew buffers, the
configuration packet parsers and the decision exchange. Four copies of the
hardened partition `icic_carrier` hold the tentative slicer, the leakage
FIRs from each neighbour, the final slicer and the sign-data delayed LMS.
The design has 32 `fakeregfile_64x64` macros.

<img src="doc/images/icic_top_routed.png" width="600" alt="routed top">

The picture shows the routed top of the base revision, with the four
partitions in blue, the 16 deskew macros in yellow upright in the vertical
channels, and the top's signal wiring in the channels and over the
partitions' west and east strips. It is drawn by `make top-picture` from
the layout that the flow of 56c8ca9 builds, and `make carrier-picture`
draws the partition's routed layout in
[doc/images/icic_carrier_routed.png](doc/images/icic_carrier_routed.png),
with its column of four sample-buffer macros on the axis.

## Status

Two revisions share one frozen floorplan: the base (QPSK and 16QAM, RTL
frozen at ebde390) and the 64QAM revision, whose RTL and test changes are
patches in `eco/qam64/`. The partition outline is 115.344 by 183.600 um and
the top's die 511.056 by 203.580 um, with every pin, macro and partition
place and the power grid as laid out by the flow of 56c8ca9. The revision
is laid out as an ECO inside them (`make qam64-layout`): each level reads
the base's floorplan database, and the revision's top holds every register
at its place in the base's placed top
([runs/qam64_eco.rst](runs/qam64_eco.rst)).

- **Closed:** all four configurations passed whole sign-off (SIGNOFF PASS): the
  base partition and top in runs 71 and 73 (the layouts of 56c8ca9,
  rebuilt, with the figures of runs 52 and 53), the revision's partition in
  run 72 and its top in run 82, at commits cddc9a3 and c316107. Sign-off's
  `frozen` check found the revision's outline, pins, pin order and the
  top's grid layers unchanged, and `make check-frozen` its macros and grid.
  Both revisions are proved equivalent to their RTL at both levels
  (`make equiv qam64-equiv`), the surviving mutants of both are proved
  ([runs/qam64_survivors.rst](runs/qam64_survivors.rst)), every own target
  script (flat timing, SLVT, channels, summed drop, scan shift, four-state
  reset, views) passes on both revisions, and the hand-off views of both
  are written by `make handoff`.
- **Open:** partition utilization. The 64QAM revision adds 13.4% of
  synthesized area (plan 8%, [runs/qam64_area.rst](runs/qam64_area.rst)),
  and in the frozen outline it routes at 63.3%, below its band of 65.5 to
  66.5%, and the base at 56.2%, below 59 to 63%. An outline of 2048 by 659
  sites and rows puts the revision at 66.4% and the base at 58.7%, and its
  partition passed whole sign-off, but its top did not reach a clean
  detailed route, so it was not frozen ([runs/outline.rst](runs/outline.rst),
  trial flow on the branch `outline-2048`). Both misses are listed in
  `signoff/pending`.
- **Release 1.0** is commit 49047e2. `make signoff SIGNOFF_RELEASE=1` on a
  clean clone of it rebuilt both revisions at both levels from RTL to GDS
  and ran the four whole sign-offs with `--release` (runs 83 to 86): all
  four SIGNOFF PASS, with the figures of runs 71 to 73 and 82.
  The whole `make signoff` passed its 14 steps in 2 hours 4 minutes:
  builds, equivalence of both revisions, the four sign-offs, the own checks
  and targets of both (utilization listed as open), the survivor proofs,
  the frozen-layout check and the hand-off. The hand-off command is `make handoff`, which writes
  both revisions' views into `build/handoff/`. The two utilization misses
  above stand with the release.
- **Estimates:** memory macro timing rests on the kit's typical-only view.

## Targets and results

The figures below come from the whole sign-off runs named in each column
(listed in [runs/README.rst](runs/README.rst)), and from the flat timing
and target scripts on their outputs: [runs/targets.rst](runs/targets.rst)
for the base (on runs 52 and 53, whose layouts runs 71 and 73 repeat) and
[runs/qam64_targets.rst](runs/qam64_targets.rst) for the revision.

| Target | Limit | Base partition (71) | Base top (73) | 64QAM partition (72) | 64QAM top (82) |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +16.0 ps setup | +2.9 ps; flat +2.9 ps | +17.6 ps | +9.1 ps; flat +16.9 ps |
| Hold at FF | met | +7.3 ps | +6.0 ps; flat +6.0 ps | +2.1 ps | +12.7 ps; flat +2.1 ps (inside the partition) |
| Scan shift, SS | 5.0 ns | +2,344 ps | +2,593 ps | +2,357 ps | +2,585 ps |
| Port-register skew | 35.7 ps | 11.9 ps | 32.0 ps; 13.0 ps across levels | 11.6 ps | 32.9 ps; 33.7 ps across levels at SS, 18.5 ps at FF |
| Clock-pin slew, typical | 60 ps | 41.8 ps | 42.1 ps | 41.2 ps | 36.1 ps |
| SLVT share | at most 25% of cells | 13.5% | 13.1%; 13.5% overall | 14.4% | 8.1%; 13.7% overall |
| Partition utilization | 65.5 to 66.5% final, base near 61% | 56.2% (open) | -- | 63.3% (open) | -- |
| Top channels | at most 10 um | -- | 9.936 to 9.990 um | -- | 9.936 to 9.990 um |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.56% VDD, 0.58% VSS | 1.48%, 1.42%; sum 2.04%, 2.00% | 0.53%, 0.58% | 1.36%, 1.53%; sum 1.90%, 2.10% |
| Router and DRC violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Frozen against the base | outline, pins, grid, macros | -- | -- | unchanged | unchanged |
| Cancellation latency | at most 13 cycles | 12 cycles | 17 cycles port to port | 12 cycles | 17 cycles port to port |
| Throughput | 8 symbols per cycle | -- | 8.000 | -- | 8.000 |
| Coverage; mutants, control | 90%; 85%, 70% | 100%, 100%; 96.7%, 100% | 100%, 99.1%; 96.7%, 100% | 100%, 100%; 96.7%, 100% | 100%, 99.0%; 96.7%, 100% |
| Power, workload at TT | estimate | 128.6 mW | 734.9 mW | 136.7 mW | 765.3 mW |
| Cells | about 300,000 with 32 SRAMs | 62,729 synthesized | 20,423; 271,209 over both levels | 74,234 | 20,445; 316,507 over both levels |

## Use

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | function checks with coverage and mutants of both revisions, synthesis, layout of both levels and of the revision's ECO through routing, equivalence, early sign-off, floorplan and own checks |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make carrier` | partition from netlist to GDS in `build/carrier/` |
| `make top` | top from netlist to GDS and views in `build/top/` |
| `make checks` | scan shift simulation, four-state reset check, and the check that each corner's timing view carries that corner's delays |
| `signoff run signoff/icic_carrier.toml` | sign-off of the partition |
| `signoff run signoff/icic_top.toml` | sign-off of the top |
| `make qam64-layout` | the 64QAM revision's ECO at both levels in `build/qam64/` |
| `signoff run signoff/icic_carrier_qam64.toml`, `signoff/icic_top_qam64.toml` | sign-off of the revision's levels |
| `make qam64-targets qam64-equiv qam64-proofs check-frozen` | the revision's own targets, equivalence, survivor proofs and frozen-layout check |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions and levels in `build/handoff/` |
| `make signoff` | clean rebuild of both revisions at both levels, the four whole sign-offs and every own check (`SIGNOFF_RELEASE=1` for the release bars) |

`build/` holds everything that is generated, and is not committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, packets, deskew, pipeline, arithmetic, reset, clocks |
| [doc/interface.rst](doc/interface.rst) | ports and registers of both levels, and the outcome where requests meet |
| [doc/constraints.rst](doc/constraints.rst) | timing budgets and exceptions |
| [doc/floorplan.rst](doc/floorplan.rst), [doc/floorplan_top.rst](doc/floorplan_top.rst) | floorplans, pins, macros, power grids |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | run table and records |
