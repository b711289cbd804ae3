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

The picture shows the routed top, with the four partitions in blue, the 16
deskew macros in yellow upright in the vertical channels, and the top's
signal wiring in the channels and over the partitions' west and east
strips. It is drawn by `make top-picture` from the layout that the flow of
56c8ca9 builds, and `make carrier-picture` draws the partition's routed
layout in [doc/images/icic_carrier_routed.png](doc/images/icic_carrier_routed.png),
with its column of four sample-buffer macros on the axis.

## Status

This is the base revision (QPSK and 16QAM), with its RTL frozen at commit
ebde390 and the partition outline frozen at 115.344 by 183.600 um (die
511.056 by 203.580 um). Both levels are laid out at full size to GDS, and
the 64QAM revision exists as patches in `eco/qam64/`. The layout and
sign-off figures below come from commit 56c8ca9, which both levels' layouts
and sign-off runs were built from. The layout flow of both levels is
unchanged since, and later commits added checks, proofs, records and the
64QAM revision's patches.

- **Closed:** the partition `icic_carrier` and the top `icic_top` each
  passed a whole sign-off run (SIGNOFF PASS, 29 checks each), see
  [runs/signoff_carrier.rst](runs/signoff_carrier.rst) and
  [runs/top_signoff.rst](runs/top_signoff.rst). The top's static drop is
  1.48% VDD and 1.42% VSS against its 2% share.
- **Also passing:** flat timing across both levels and the project's own
  targets other than the two below; the four-state reset check on RTL and
  on the routed netlists of both levels
  ([runs/xcheck_gates.rst](runs/xcheck_gates.rst)); the proofs of the
  surviving mutants of both levels (`tests/cases/`); the check that a
  revision keeps the base's macro placement and grid, on the 64QAM
  revision's trial partition ([runs/frozen_check.rst](runs/frozen_check.rst)).
- **Open:** partition utilization. The 64QAM revision's tap products were
  redesigned and it now adds 13.4% of synthesized area (was 16.8%, plan
  8%, [runs/qam64_area.rst](runs/qam64_area.rst)). In the frozen outline it
  routes at 63.3%, below its band of 65.5 to 66.5%, and the base at 56.2%,
  below 59 to 63%. An outline of 2048 by 659 sites and rows puts the
  revision at 66.4% and the base at 58.7%, and its partition passed whole
  sign-off, but its top did not reach a clean detailed route (18 router
  violations left at best), so that outline is not frozen
  ([runs/outline.rst](runs/outline.rst), trial flow on the branch
  `outline-2048`). Both misses are listed in `signoff/pending`.
- **Not done:** the 64QAM revision's ECO and its sign-off, and memory
  macro timing beyond the kit's typical-only view (figures that rest on it
  are estimates). The 64QAM drop figures (runs 54 to 56, commit dbeafd6)
  were measured on the revision's first RTL.

## Targets and results

The figures below come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst): the partition's whole sign-off run 52
and the top's whole sign-off run 53, both at commit 56c8ca9, and the flat
timing and target scripts of [runs/targets.rst](runs/targets.rst) on the
sign-off outputs of both runs. The partition's layout is the same as that
of its run 21 at commit f00c5b2.

| Target | Limit | Partition (signed off) | Top (signed off) | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +16.0 ps setup | +2.9 ps setup; flat +2.9 ps | 52, 53, targets |
| Hold at FF | met | +7.3 ps | +6.0 ps; flat +6.0 ps | 52, 53, targets |
| Scan shift, both corners | 5.0 ns | +2,344 ps setup, hold met | +2,593 ps setup, hold met | 52, 53 |
| Port budgets eq* 285 ps, fec* 357 ps | met | result_* 457 ps budget met | met in sign-off slack | 52, 53 |
| Port-register skew | 35.7 ps | 11.9 ps | 32.0 ps; 13.0 ps across levels at SS, 12.5 ps at FF | 52, 53, targets |
| Clock-pin slew, typical | 60 ps | 41.8 ps | 42.1 ps | 52, 53 |
| SLVT share | at most 25% of cells | 13.5% | 13.1%; 13.5% of the whole design | targets |
| Partition utilization | 65.5 to 66.5% final, base near 61% | 56.2% base, 63.3% 64QAM in the frozen outline (both open, pending) | -- | 52, 57, targets |
| Top channels | at most 10 um | -- | 9.936 to 9.990 um | targets |
| Layers | partition M1-M6, top M7, M8-M9 power | signals M2-M6, supply pins M6 | signals M2-M7, supply pins M9 | 52, 53 |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.56% VDD, 0.58% VSS; 64QAM 0.53%, 0.58% (estimate) | 1.48% VDD, 1.42% VSS; sum 2.04% and 2.00%; at 64QAM power 1.48%, 1.42%, sum 2.01%, 2.00% (estimate) | 52, 53, targets, 54, 56 |
| Router and DRC violations | none | 0, 0 | 0, 0 | 52, 53 |
| Cancellation latency | at most 13 cycles | 12 cycles | 17 cycles port to port | 52, 53 |
| Throughput | 8 symbols per cycle | -- | 8.000 | 53 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7%, 100% | 100% lines, 99.1% branches; 96.7%, 100% | 52, 53 |
| Power, workload at TT | estimate | 128.6 mW | 734.9 mW with the four partitions | 52, 53 |
| Cells | about 300,000 with 32 SRAMs | 62,729 synthesized | 20,423 synthesized; 341,704 over both levels after layout | 52, 53, targets |

## Use

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | function checks with coverage and mutants, synthesis, layout of both levels through routing, equivalence, early sign-off, floorplan and own checks |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make carrier` | partition from netlist to GDS in `build/carrier/` |
| `make top` | top from netlist to GDS and views in `build/top/` |
| `make checks` | scan shift simulation, four-state reset check, and the check that each corner's timing view carries that corner's delays |
| `signoff run signoff/icic_carrier.toml` | sign-off of the partition |
| `signoff run signoff/icic_top.toml` | sign-off of the top |
| `make qam64-carrier qam64-carrier-power qam64-top-ir qam64-ir` | 64QAM revision's partition laid out in the frozen outline, and both levels' static drop at its power |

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
