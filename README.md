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

The picture shows the routed top of the base revision in the outline of
release 1.1, with the four partitions in blue, the 16 deskew macros in
yellow upright in the vertical channels, and the top's signal wiring in the
channels and over the partitions' west and east strips. It is drawn by
`make top-picture` from the layout of the release run (run 105), and
`make carrier-picture` draws the partition's routed layout in
[doc/images/icic_carrier_routed.png](doc/images/icic_carrier_routed.png),
with its column of four sample-buffer macros on the axis.

## Status

Two revisions share one frozen floorplan: the base (QPSK and 16QAM, RTL
frozen at ebde390) and the 64QAM revision, whose RTL and test changes are
patches in `eco/qam64/`. Release 1.1 froze the partition outline at 2072
sites by 654 rows (114.048 by 178.740 um) and the top's die at 505.872 by
198.720 um (aspect 2.546), with every pin, macro and partition place and
the power grid as the flow of release 1.1 lays them out
([runs/outline_1_1.rst](runs/outline_1_1.rst)). The make variable
`OUTLINE` chooses the outline (`flow/outlines/`). The base top holds its
registers at their places in release 1.0's placed top, mapped into the new
outline, and the revision is laid out as an ECO inside the base's
floorplan (`make qam64-layout`), its top seeded from the base's placed top
([runs/qam64_eco.rst](runs/qam64_eco.rst)).

- **Release 1.1** is commit 6d27e94. `make signoff SIGNOFF_RELEASE=1` on a clean clone
  of 709c273, whose flow 6d27e94 keeps unchanged, rebuilt both revisions at
  both levels from RTL to GDS and passed 12 of its 14 steps: the builds,
  equivalence of both revisions, the partitions' release sign-offs (runs
  103 and 104, SIGNOFF PASS), the own checks and targets of both revisions,
  the survivor proofs and the frozen-layout check. The two tops failed only
  sign-off's `record` check (runs 105 and 106), since `runs/signoff.csv`
  held the figures of the outline's first layouts, and the hand-off refused
  them for it. 6d27e94 records the release layouts' figures (runs 107 and
  108), and the tops' release runs and `make handoff` were then repeated on
  the same build: runs 109 and 110 SIGNOFF PASS with the same figures, and
  `make handoff` wrote the views of both revisions
  ([runs/reports/release_1_1_signoff.txt](runs/reports/release_1_1_signoff.txt)).
- **Closed:** every target but the base's utilization, at both levels of both
  revisions, in the one outline. Sign-off's `frozen` check found the
  revision's outline, pins, pin order and the top's grid layers unchanged,
  and `make check-frozen` its macros and grid. Both revisions are proved
  equivalent to their RTL at both levels (`make equiv qam64-equiv`), the
  surviving mutants of both are proved
  ([runs/qam64_survivors.rst](runs/qam64_survivors.rst)), and every own
  target script (flat timing, SLVT, channels, summed drop, scan shift,
  four-state reset, views) passes on both revisions. The flow now reads the
  port registers as sign-off does, so no buffer count is tuned from a
  sign-off run ([runs/port_skew.rst](runs/port_skew.rst)).
- **Open:** the base revision's partition utilization, 58.4% routed
  against near 61% (59 to 63%). The 64QAM revision adds 13.4% of
  synthesized area where the plan assumed 8%
  ([runs/qam64_area.rst](runs/qam64_area.rst)), so the outline that puts
  the revision in its band (65.9%) puts the base below its own. The miss is
  listed in `signoff/pending`. The base top keeps only 1.2 ps of hold at FF
  (a path at the top, the same in flat timing).
- **Release 1.0** is commit 49047e2, signed off in the outline of 2096 by
  672 sites and rows (runs 83 to 86). It rebuilds from that commit, not
  from main, whose flow has changed since
  ([runs/port_skew.rst](runs/port_skew.rst)).
- **Estimates:** memory macro timing rests on the kit's typical-only view.

## Targets and results

The figures below come from the whole sign-off runs of the release named in
each column (listed in [runs/README.rst](runs/README.rst)), on the layouts
of commit 709c273, and from the flat timing and target scripts that the
release's `make signoff` ran on their outputs.

| Target | Limit | Base partition (103) | Base top (105, 109) | 64QAM partition (104) | 64QAM top (106, 110) |
|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +14.2 ps setup | +6.8 ps; flat +6.8 ps | +21.2 ps | +12.3 ps; flat +12.3 ps |
| Hold at FF | met | +4.1 ps | +1.2 ps; flat +1.2 ps | +6.4 ps | +5.4 ps; flat +5.4 ps |
| Scan shift, SS | 5.0 ns | +2,377 ps | +2,586 ps | +2,353 ps | +2,604 ps |
| Port-register skew | 35.7 ps | 11.8 ps | 15.1 ps; 23.5 ps across levels at SS, 29.3 ps at FF | 12.7 ps | 18.0 ps; 25.8 ps across levels at SS, 15.6 ps at FF |
| Clock-pin slew, typical | 60 ps | 41.3 ps | 41.0 ps | 39.6 ps | 39.3 ps |
| SLVT share | at most 25% of cells | 12.9% | 12.6%; 12.8% overall | 16.7% | 8.9%; 16.0% overall |
| Partition utilization | 65.5 to 66.5% final, base near 61% | 58.4% (open) | -- | 65.9% | -- |
| Top die and channels | about 2.5 : 1, channels at most 10 um | -- | 505.872 x 198.720 um, 2.546 : 1; channels 9.936 to 9.990 um | -- | the same |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.79% VDD, 0.58% VSS | 1.38%, 1.41%; sum 2.17%, 1.98% | 0.53%, 0.58% | 1.50%, 1.41%; sum 2.03%, 1.98% |
| Router and DRC violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Frozen against the base | outline, pins, grid, macros | -- | -- | unchanged | unchanged |
| Cancellation latency | at most 13 cycles | 12 cycles | 17 cycles port to port | 12 cycles | 17 cycles port to port |
| Throughput | 8 symbols per cycle | -- | 8.000 | -- | 8.000 |
| Coverage; mutants, control | 90%; 85%, 70% | 100%, 100%; 96.7%, 100% | 100%, 99.1%; 96.7%, 100% | 100%, 100%; 96.7%, 100% | 100%, 99.0%; 96.7%, 100% |
| Power, workload at TT | estimate | 128.5 mW | 731.1 mW | 137.3 mW | 766.4 mW |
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
| `make top-demand`, `make top-port-arrival` | route demand at the top's channel cuts and the router's overflow map by net group; input register clock arrivals on sign-off's parasitics |
| `OUTLINE=2096x672` | builds another partition outline of `flow/outlines/` (default 2072x654, release 1.1) |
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
