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

The picture shows the routed top of the base revision with release 1.3's
base layers, with the four partitions in blue, the 16 deskew macros in
yellow upright in the vertical channels, and the top's signal wiring in the
channels and over the partitions' west and east strips. It is drawn by
`make top-picture` from the layout of run 188, and `make carrier-picture`
draws the partition's routed layout in
[doc/images/icic_carrier_routed.png](doc/images/icic_carrier_routed.png),
with its column of four sample-buffer macros on the axis.

## Status

Two revisions share one frozen floorplan: the base (QPSK and 16QAM) and
the 64QAM revision, whose RTL and test changes are patches in `eco/qam64/`.
The partition's RTL is frozen at ebde390, and the top's RTL has changed
once since, in the deskew's alignment (commits da226c6 and 78fa8c4,
[runs/deskew_1_3.rst](runs/deskew_1_3.rst)). Release 1.1 froze the
partition outline at 2072 sites by 654 rows (114.048 by 178.740 um) and
the top's die at 505.872 by 198.720 um (aspect 2.546), with every pin,
macro and partition place and the power grid
([runs/outline_1_1.rst](runs/outline_1_1.rst)). The base top holds its
registers at their places in release 1.0's placed top
(`flow/top/seed_1_0.def`) and its gates at the places that their fan-in
cones had in the placed top before the deskew repair
(`flow/top/logic_seed.txt`). The revision is laid out as an ECO inside the
base's floorplan ([runs/qam64_eco.rst](runs/qam64_eco.rst)).

Main builds release 1.3's base layers by default (`LAYOUT_RELEASE=1.3`):
spare cells at both levels of both revisions (28 clusters of 17 cells in
the partition, 40 along the top's channels,
[doc/spare_cells.rst](doc/spare_cells.rst)), a routed repair of the top
that reads the layout as sign-off's extraction does and adds hold cells
only where that reading needs them
([runs/hold_repair_1_2.rst](runs/hold_repair_1_2.rst)), spare outputs kept
reachable, and a partition repair that pads only ends under its margin
([runs/area_recovery_1_2.rst](runs/area_recovery_1_2.rst)). Change C1, in
which the step-size packet controls adaptation (specification, section
14), is made on the 64QAM revision's layouts in metal only, on spare
cells, at both levels, and cuts only the branch of a lost pin (`eco/c1/`,
[runs/c1_eco.rst](runs/c1_eco.rst)).

- **Release 1.3 is commit 6a5d97b.** Its release run, `make signoff
  SIGNOFF_RELEASE=1` from a clean clone, passed all 18 steps (runs 200 to
  205, [runs/release_1_3.rst](runs/release_1_3.rst)): the six
  configurations (base, 64QAM and C1, each at both levels) gave SIGNOFF
  PASS with the release bars, each with equivalence, coverage, mutants,
  gate-level simulation, DRC and LVS, and the revision's `frozen` checks,
  and every own target script passed on the layouts of all three. The
  layouts are byte for byte those recorded with `--record` in runs 184,
  191, 193, 194, 195 (commit b1c1482) and 199 (C1's top, commit 9d42a0e).
  The deskew realigns after a reset or overflow that splits an alignment
  event and arms no carrier in the cycle before a start: the top bench's
  `realign` and `rearm` runs pass, and `make realign-sweep` realigns all
  3,819 cases of event spacing and lag. The tops hold 4,244 and 4,718
  hold cells (bars 8,250 and 7,410), the 64QAM partition routes at 66.2%
  with its spares, `make check-spare-pins` finds no spare pin shut in on
  the four layouts, C1 changes no layer above M4 at either level, and
  `make equiv qam64-equiv c1-equiv-carrier c1-equiv-top` proves every
  level of both revisions and of C1 equivalent to its RTL. C1's metal
  change checks the layout after its route and routes again the change's
  nets that a fault names (`flow/eco_metal.tcl`,
  [runs/deskew_1_3.rst](runs/deskew_1_3.rst), section 6).
- **Open:** the base partition's utilization, 58.1% against near 61%,
  stays on the pending list with its cause (`signoff/pending`). The
  thinnest margin is the base design's flat hold in shift mode at FF,
  +1.0 ps.
- **Release 1.2** is commit b19d95c, **release 1.1** commit 6d27e94 and
  **release 1.0** commit 49047e2. Each rebuilds from its own commit; main
  can no longer build release 1.2's layouts, since the top's RTL changed.
  Release 1.2's flow settings (`LAYOUT_RELEASE=1.2`, with the routed
  repair's clock wire derate) stay in the tree outside the default build
  and CI, and lay out release 1.2 at b19d95c.
- **Estimates:** memory macro timing rests on the kit's typical-only view.

## Targets and results

The figures below come from the sign-off runs named in each column (listed
in [runs/README.rst](runs/README.rst)), made with `--record` on the layouts
of commit b1c1482, and for C1's top on that of commit 9d42a0e; release 1.3's
release run (runs 200 to 205, commit 6a5d97b) gave the same figures on the
same layouts, but for the 64QAM top's port skew (18.7 ps). The own targets'
rows come from that release run.

| Target | Limit | Base partition (184) | Base top (194) | 64QAM partition (191) | 64QAM top (195) | C1 partition (193) | C1 top (199) |
|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +13.8 ps setup | +13.8 ps | +15.0 ps | +28.4 ps | +12.3 ps | +26.7 ps |
| Hold at FF | met | +5.1 ps | +6.0 ps | +5.5 ps | +5.2 ps | +5.5 ps | +5.2 ps |
| Scan shift, SS | 5.0 ns | +2,354 ps | +2,596 ps | +2,355 ps | +2,618 ps | +2,355 ps | +2,619 ps |
| Port-register skew | 35.7 ps | 15.2 ps | 35.2 ps | 11.4 ps | 19.8 ps | 11.5 ps | 19.9 ps |
| Partition utilization | 65.5 to 66.5% final, base near 61% | 58.1% (open) | -- | 66.2%, 65.9% without spares | -- | 66.2% | -- |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.56% VDD, 0.58% VSS | 1.53%, 1.70% | 0.53%, 0.58% | 1.46%, 1.64% | 0.53%, 0.58% | 1.46%, 1.64% |
| Router and DRC violations | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Frozen | against the base, or for C1 the revision | -- | -- | outline, pins, pin order | outline, pins, pin order, V7 to M9 | base layers, pins, pin order, outline; 5 nets | base layers, pins, pin order, outline, V7 to M9; 60 nets |
| Coverage; mutants, control | 90%; 85%, 70% | 100%, 100%; 96.7%, 100% | 100%, 99.1%; 93.3%, 95.0% | 100%, 100%; 96.7%, 100% | 100%, 99.0%; 93.3%, 95.0% | 100%, 100%; 96.7%, 100% | 100%, 99.1%; 93.3%, 95.0% |
| Power, workload at TT | estimate | 127.9 mW | 730.9 mW | 137.4 mW | 767.6 mW | 137.4 mW | 767.6 mW |
| Hold cells at the top | release 1.1 plus 10% | -- | 4,244 (8,250) | -- | 4,718 (7,410) | -- | -- |
| Spare cells | -- | 476, 66.1 um2 | 680, 94.5 um2 | 476 | 680 | 1 used | 24 used |

| Own target | Limit | Base design | 64QAM design | C1 design |
|---|---|---|---|---|
| Flat timing, both levels: setup SS, hold FF (func) | 0 | +13.8, +4.1 ps | +15.0, +3.6 ps | +15.0, +3.6 ps |
| Flat timing: hold FF (shift) | 0 | +1.0 ps | +3.6 ps | +3.6 ps |
| Flat port-register skew | 35.7 ps | 27.2 ps | 15.7 ps | 15.6 ps |
| Summed IR drop, VDD and VSS | 3% | 2.09%, 2.28% | 1.99%, 2.22% | 1.99%, 2.22% |
| SLVT share | 25% | 13.4% | 13.8% | 13.8% |
| Channel widths | 10.0 um | 9.936 to 9.990 um | 9.936 to 9.990 um | 9.936 to 9.990 um |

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
| `LAYOUT_RELEASE=1.3` (default) | release 1.3's base layers and change C1, which sets `TOP_HOLD_RECOVERY=1` (the top's hold recovery), `CARRIER_AREA_RECOVERY=1`, `SPARE_PIN_ACCESS=1` and `ECO_KEEP_BRANCHES=1` (C1 cuts only the branch of a lost pin), each of which can also be set alone; `LAYOUT_RELEASE=1.2` turns the four off |
| `SPARES=0`, `TOP_CLOCK_WIRE_DERATE=` | with `LAYOUT_RELEASE=1.2`, release 1.1's flow settings: no spare stage, no clock wire derate in the top's routed repair |
| `SPARE_PIN_ACCESS=1` | the last route of each level is followed by a repair that opens every spare output it shut in |
| `make realign-sweep` | the top bench's realignment case at every event spacing from 64 to 130 words and every lag from 0 to 56 cycles (`realign-sweep-selftest` runs it on a copy whose overflow returns every carrier) |
| `make top-seed-export`, `make top-place-seed-export` | write the base top's committed register seed and logic seed again from builds of the current netlist |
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
