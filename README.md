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

<img src="doc/images/icic_carrier_placed.png" width="160" alt="placed partition">

The picture shows one placed partition, with its four sample-buffer macros
on the north-south axis.

## Status

This is the base revision (QPSK and 16QAM), at the trial-netlist stage:
the specification, the reference models, the RTL of both levels, both
testbenches, the constraints, synthesis, floorplans, scan and placement of
both levels exist. The partition also runs through clock tree, routing and
GDS. The design is **not signed off**; no whole sign-off run has passed at
either level. Known misses are listed in `signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). "Sign-off" is the partition's whole
sign-off run at commit 61a118f (run 9), which gave SIGNOFF PASS; the top has
been placed but not yet routed, so its figures are from placement.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +9.6 ps setup (sign-off) | +52.0 ps setup (placed) | 9, 8 |
| Hold at FF | met | +6.8 ps (sign-off) | not yet timed | 9 |
| Scan shift clock | 5.0 ns | +2,365 ps setup (sign-off) | not yet timed | 9 |
| Input delay, eq* | 285 ps | -- | in the top's constraints | -- |
| Output delay, fec* | 357 ps | result_* budget 457 ps met | not yet routed | 9 |
| Port-register skew | 35.7 ps | 13.2 ps | not yet measured | 9 |
| SLVT share | at most 25% of cells | 6.2% at synthesis | 0.1% at synthesis | 2, 3 |
| Partition utilization | 66% final, base near 61% | 55.2% (outline not yet resized) | -- | 9 |
| Top channels | at most 10 um | -- | 9.990 um | 8 |
| Layers | partition M1-M6, top M7, M8-M9 power | M2-M6 signals, M6 supply pins | M2-M7 signals, M9 supply pins | 9, 8 |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.58% | not yet measured | 9 |
| Cancellation latency | at most 13 cycles | 12 cycles | 17 cycles port to port | 9 |
| Throughput | 8 symbols per cycle | -- | 8.000 | top bench |
| Cells | about 300,000 with 32 SRAMs | 62,729 synthesized, 74,439 placed | 20,322 synthesized | 2, 9 |

## Use

The project needs the installed sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout and Verilator.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | function checks, synthesis, layout of both levels, early sign-off, floorplan and own checks |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make carrier` | partition from netlist to GDS in `build/carrier/` |
| `make top` | top floorplan, scan and placement in `build/top/` |
| `make checks` | scan shift simulation and four-state reset check |
| `signoff run signoff/icic_carrier.toml` | sign-off of the partition |
| `signoff run signoff/icic_top.toml` | sign-off of the top |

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
