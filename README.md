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

The picture shows the routed top of the base revision with release 1.2's
base layers, with the four partitions in blue, the 16 deskew macros in
yellow upright in the vertical channels, and the top's signal wiring in the
channels and over the partitions' west and east strips. It is drawn by
`make top-picture` from the layout of run 118, and `make carrier-picture`
draws the partition's routed layout in
[doc/images/icic_carrier_routed.png](doc/images/icic_carrier_routed.png),
with its column of four sample-buffer macros on the axis.

## Status

Two revisions share one frozen floorplan: the base (QPSK and 16QAM, RTL
frozen at ebde390) and the 64QAM revision, whose RTL and test changes are
patches in `eco/qam64/`. Release 1.1 froze the partition outline at 2072
sites by 654 rows (114.048 by 178.740 um) and the top's die at 505.872 by
198.720 um (aspect 2.546), with every pin, macro and partition place and
the power grid ([runs/outline_1_1.rst](runs/outline_1_1.rst)). The base top
holds its registers at their places in release 1.0's placed top, and the
revision is laid out as an ECO inside the base's floorplan
([runs/qam64_eco.rst](runs/qam64_eco.rst)).

Main builds release 1.2's base layers by default: spare cells at both
levels of both revisions (28 clusters of 17 cells in the partition, 40
along the top's channels, [doc/spare_cells.rst](doc/spare_cells.rst)) and a
routed repair of the top that derates late clock wires by 1.21
([runs/hold_path_1_1.rst](runs/hold_path_1_1.rst)). Change C1, in which the
step-size packet controls adaptation (specification, section 14), is made
on the 64QAM revision's layouts in metal only, on spare cells, at both
levels (`eco/c1/`, [runs/c1_eco.rst](runs/c1_eco.rst)). `LAYOUT_RELEASE=1.3`
builds release 1.3's base layers instead, which are not yet released.

- **Release 1.2 is commit b19d95c.** A clean clone of it ran `make signoff
  SIGNOFF_RELEASE=1` in one go (3 h 25 min, 18 steps), which rebuilt both
  revisions and change C1 and signed off all six configurations with the
  release bars, each SIGNOFF PASS: the base and 64QAM partitions (runs 121
  and 122), C1's partition (123), the base and 64QAM tops (124 and 125) and
  C1's top (126), with the same figures as the recorded runs 115 to 120
  ([runs/release_1_2.rst](runs/release_1_2.rst)). The same run proved every
  level equivalent to its RTL, checked the 64QAM revision and C1 as frozen
  layouts, and passed every own target script, the survivor proofs and the
  hand-off.
- **Closed in release 1.2:** SIGNOFF PASS at the six configurations; the
  64QAM revision's `frozen` check against the base (outline, pins, pin
  order, V7 to M9) and C1's against the revision (`base_layers`, pins, pin
  order, outline, and V7 to M9 at the top: no cell added, removed, moved
  or resized, 5 and 60 nets routed again); equivalence of both revisions
  and of C1; flat timing, SLVT share, channels, summed drop, scan shift,
  four-state reset and views; the base top's hold at FF, +7.9 ps where
  release 1.1 kept +1.2 ps.
- **Open in release 1.2:** the partition utilizations, 58.5% for the base
  against near 61% and 66.6% for the 64QAM revision against 65.5 to 66.5%
  (66.3% without its spares), both listed in `signoff/pending`. The base
  top holds 18,505 hold cells against release 1.1's 7,503 ([Run Record:
  Hold Repair of Release 1.2](runs/hold_repair_1_2.rst)). The partition's
  change C1 holds none of its layers, since the router lays each touched
  net again whole. `make check-spare-pins` finds five spare outputs shut in
  on release 1.2's layouts, two at each top and one in the 64QAM partition
  ([runs/spare_pins.rst](runs/spare_pins.rst)).
- **Release 1.3, in progress** (`LAYOUT_RELEASE=1.3`): the same RTL,
  outline, pins, macros, grid and spares, with four changes to the base
  layers and C1. (1) Hold repair at the top mends only the ends under its
  margin, and the routed repair reads the layout as sign-off's extraction
  does ([runs/hold_repair_1_2.rst](runs/hold_repair_1_2.rst)). (2) The
  partition's routed hold repair pads only ends under its margin, which puts
  the 64QAM partition at 66.2% with every spare
  ([runs/area_recovery_1_2.rst](runs/area_recovery_1_2.rst)). (3) Spare
  outputs shut in by the last route are opened again, and `make
  check-spare-pins` passes on all four layouts. (4) C1 cuts only the branch
  of a lost pin, so it changes no layer above M4 at either level
  ([runs/c1_eco.rst](runs/c1_eco.rst), section 5). The routed repair
  also takes out the hold cells that sign-off's reading leaves idle, so
  the tops hold 5,103 and 6,216 hold cells (bars 8,250 and 7,410) and
  read +25.5 and +14.4 ps of setup and +4.1 and +5.3 ps of hold on
  OpenRCX's extraction of their final layouts
  ([runs/layouts_1_3.rst](runs/layouts_1_3.rst)). Both partitions and
  C1's partition passed whole sign-off with `--record` (runs 153, 154 and
  157: setup +13.8, +15.0 and +12.3 ps, hold +5.1, +5.5 and +5.5 ps,
  58.1% and 66.2%, with the revision's and C1's `frozen` checks). The
  three tops were not signed off, C1's top reads +2.6 ps of hold against
  the target of +3 ps, and release 1.3's clean-clone release run was not
  made. Main therefore builds release 1.2's layouts by default and keeps
  release 1.2's figures in `runs/signoff.csv`.
- **Release 1.2** is commit b19d95c, **release 1.1** commit 6d27e94 and
  **release 1.0** commit 49047e2. Each rebuilds from its own commit.
- **Estimates:** memory macro timing rests on the kit's typical-only view.

## Targets and results

The figures below come from the release runs of release 1.2 named in each
column (listed in [runs/README.rst](runs/README.rst)), on the layouts that
commit b19d95c rebuilt from a clean clone.

| Target | Limit | Base partition (121) | Base top (124) | 64QAM partition (122) | 64QAM top (125) | C1 partition (123) | C1 top (126) |
|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +13.6 ps setup | +22.4 ps | +15.1 ps | +22.2 ps | +13.5 ps | +19.7 ps |
| Hold at FF | met | +6.0 ps | +7.9 ps | +3.3 ps | +13.7 ps | +3.3 ps | +13.7 ps |
| Scan shift, SS | 5.0 ns | +2,359 ps | +2,608 ps | +2,348 ps | +2,598 ps | +2,349 ps | +2,599 ps |
| Port-register skew | 35.7 ps | 16.8 ps | 16.4 ps | 8.6 ps | 24.0 ps | 8.6 ps | 23.8 ps |
| Partition utilization | 65.5 to 66.5% final, base near 61% | 58.5% (open) | -- | 66.6% (open), 66.3% without spares | -- | 66.6% | -- |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.57% VDD, 0.59% VSS | 1.60%, 1.70% | 0.53%, 0.58% | 1.38%, 1.44% | 0.53%, 0.58% | 1.38%, 1.44% |
| Router and DRC violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Frozen | against the base, or for C1 the revision | -- | -- | outline, pins, pin order | outline, pins, pin order, V7 to M9 | base layers, pins, pin order, outline; 5 nets | base layers, pins, pin order, outline, V7 to M9; 60 nets |
| Coverage; mutants, control | 90%; 85%, 70% | 100%, 100%; 96.7%, 100% | 100%, 99.1%; 96.7%, 100% | 100%, 100%; 96.7%, 100% | 100%, 99.0%; 96.7%, 100% | 100%, 100%; 96.7%, 100% | 100%, 99.1%; 96.7%, 100% |
| Power, workload at TT | estimate | 128.4 mW | 732.4 mW | 138.0 mW | 770.4 mW | 138.0 mW | 770.5 mW |
| Spare cells | -- | 476, 66.1 um2 | 680, 94.5 um2 | 476 | 680 | 1 used | 24 used |

## Use

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | function checks with coverage and mutants of both revisions and of change C1, synthesis, layout of both levels, of the revision's ECO and of change C1 through routing, equivalence, early sign-off, floorplan and own checks |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make carrier` | partition from netlist to GDS in `build/carrier/` |
| `make top` | top from netlist to GDS and views in `build/top/` |
| `make top-demand`, `make top-port-arrival` | route demand at the top's channel cuts and the router's overflow map by net group; input register clock arrivals on sign-off's parasitics |
| `OUTLINE=2096x672` | builds another partition outline of `flow/outlines/` (default 2072x654, release 1.1) |
| `make checks` | scan shift simulation, four-state reset check, and the check that each corner's timing view carries that corner's delays |
| `signoff run signoff/icic_carrier.toml` | sign-off of the partition |
| `signoff run signoff/icic_top.toml` | sign-off of the top |
| `make qam64-layout` | the 64QAM revision's ECO at both levels in `build/qam64/` |
| `LAYOUT_RELEASE=1.3` | release 1.3's base layers and change C1, which sets `TOP_HOLD_RECOVERY=1` (the top's hold recovery), `CARRIER_AREA_RECOVERY=1`, `SPARE_PIN_ACCESS=1` and `ECO_KEEP_BRANCHES=1` (C1 cuts only the branch of a lost pin), each of which can also be set alone |
| `SPARES=0`, `TOP_CLOCK_WIRE_DERATE=` | release 1.1's layouts: no spare stage, no clock wire derate in the top's routed repair |
| `SPARE_PIN_ACCESS=1` | the last route of each level is followed by a repair that opens every spare output it shut in (default 0, release 1.2's layouts) |
| `make check-spare-pins` | the check that every spare pin of both levels of both revisions can still be reached (`SPARE_PINS_ROOT` names another build) |
| `CARRIER_AREA_RECOVERY=1` | the partition's routed hold repair pads only ends that miss the margin: the 64QAM partition at 66.2%, the base at 58.1% ([runs/area_recovery_1_2.rst](runs/area_recovery_1_2.rst)) |
| `make carrier-rcx`, `make qam64-carrier-rcx` | the routed partition timed by the layout tool on an OpenRCX extraction made as sign-off makes it, both modes at SS and FF |
| `make c1-trim-check` | the check that the change's wire reading finds every routed net of the revision joined, and cuts only a lost pin's branch |
| `make c1-layout c1-diff` | change C1 in metal only at both levels in `build/c1/`, and the nets and layers that it routed |
| `signoff run signoff/icic_carrier_c1.toml`, `signoff/icic_top_c1.toml` | sign-off of change C1's levels |
| `make c1-bench c1-equiv c1-targets` | C1's benches and mutants, equivalence and own targets |
| `signoff run signoff/icic_carrier_qam64.toml`, `signoff/icic_top_qam64.toml` | sign-off of the revision's levels |
| `make qam64-targets qam64-equiv qam64-proofs check-frozen` | the revision's own targets, equivalence, survivor proofs and frozen-layout check |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions, change C1 and both levels in `build/handoff/` |
| `make signoff` | clean rebuild of both revisions at both levels and of change C1, the six whole sign-offs and every own check (`SIGNOFF_RELEASE=1` for the release bars) |

`build/` holds everything that is generated, and is not committed.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, formats, packets, deskew, pipeline, arithmetic, reset, clocks |
| [doc/interface.rst](doc/interface.rst) | ports and registers of both levels, and the outcome where requests meet |
| [doc/constraints.rst](doc/constraints.rst) | timing budgets and exceptions |
| [doc/floorplan.rst](doc/floorplan.rst), [doc/floorplan_top.rst](doc/floorplan_top.rst) | floorplans, pins, macros, power grids |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the runs that cover them |
| [doc/spare_cells.rst](doc/spare_cells.rst) | spare cell clusters, their places, share and reach |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | run table and records |
