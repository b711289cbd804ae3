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

This is the base revision (QPSK and 16QAM). The specification, the
reference models, the RTL of both levels, both testbenches, the
constraints, synthesis, floorplans, scan and placement of both levels
exist, and the 64QAM revision exists as patches in `eco/qam64/`.

- **Closed:** the partition `icic_carrier` passed a whole sign-off run
  (SIGNOFF PASS, 28 checks), see [runs/signoff_carrier.rst](runs/signoff_carrier.rst).
- **Open:** the top `icic_top` is laid out through detailed routing, which
  leaves 12,722 router violations, 12,616 of them at the pins of the turned
  deskew macros (see [runs/top_detail_route.rst](runs/top_detail_route.rst)), and has no
  whole sign-off run, so the design is **not signed off**. The partition
  outline is not yet frozen (the 64QAM revision lands at 63.4% of it, and
  the final revision must reach 66%). RTL freeze has not been declared.
  Every known miss is listed in `signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst). The partition's figures are from its
whole sign-off run at commit 61a118f (run 9, SIGNOFF PASS). The top is laid
out through detailed routing but not yet clean or signed off, so its figures
come from the flow's own reports and from the flat timing run of
[runs/targets.rst](runs/targets.rst), which estimates the top's parasitics
from global routes.

| Target | Limit | Partition (signed off) | Top (not signed off) | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +9.6 ps setup | -28.0 ps routed (sign-off slack check, not clean) | 9, 17 |
| Hold at FF | met | +6.8 ps | +4.2 ps routed | 9, 17 |
| Scan shift, both corners | 5.0 ns | +2,365 ps setup, hold met | +2,630.7 ps flat estimate | 9, targets |
| Port budgets eq* 285 ps, fec* 357 ps | met | result_* 457 ps budget met | not yet signed off | 9 |
| Port-register skew | 35.7 ps | 13.2 ps | 26.8 ps across levels, estimate | 9, targets |
| Clock-pin slew, typical | 60 ps | 44.1 ps | 37.7 ps, partitions' port registers within 11.5 ps of the top's mean | 9, 17 |
| SLVT share | at most 25% of cells | 12.9% | 12.2% of the whole design | targets |
| Partition utilization | 66% final, base near 61% | 55.2% base, 63.4% 64QAM trial (outline not yet frozen) | -- | 9, 13 |
| Top channels | at most 10 um | -- | 9.720 to 9.990 um | targets |
| Layers | partition M1-M6, top M7, M8-M9 power | signals M2-M6, supply pins M6 | signals M2-M7, supply pins M9 | 9, 8 |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.58% | not yet measured | 9 |
| Cancellation latency | at most 13 cycles | 12 cycles | 17 cycles port to port | 9 |
| Throughput | 8 symbols per cycle | -- | 8.000 | top bench |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7%, 100% | 96.7%, 100% | 9, CI |
| Cells | about 300,000 with 32 SRAMs | 62,729 synthesized, 74,439 placed | 331,864 placed with four partitions | 9, targets |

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
