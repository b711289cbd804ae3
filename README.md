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

The picture shows the routed top, with the four partitions in one row and
the 16 deskew macros upright in the vertical channels beside them. The
buses of the macros run on M7 over the partitions' west and east strips.

## Status

This is the base revision (QPSK and 16QAM), with its RTL frozen at commit
ebde390 and the partition outline frozen at 115.344 by 183.600 um (die
511.056 by 203.580 um). Both levels are laid out at full size to GDS, and
the 64QAM revision exists as patches in `eco/qam64/` with a routed trial
partition in the frozen outline. The figures below come from commits
f00c5b2 (partition) and 4928bab (top).

- **Closed:** the partition `icic_carrier` passed a whole sign-off run
  (SIGNOFF PASS, 28 checks), see [runs/signoff_carrier.rst](runs/signoff_carrier.rst).
- **Open:** the top `icic_top` passed 28 of its sign-off checks, DRC, LVS,
  timing, clocks and mutants among them, and fails only the static IR drop
  (5.32% VDD, 4.92% VSS against its 2% share), so its verdict is SIGNOFF
  OPEN and the design is **not signed off**
  (see [runs/top_signoff.rst](runs/top_signoff.rst)). The sum of both levels'
  drops fails the 3% per rail for the same reason, and flat timing across
  both levels meets setup and hold but reads the partitions' port
  registers 40.0 ps ahead of the top's mean at SS (limit 35.7 ps). Every
  known miss is listed in `signoff/pending`. The top's grid and the
  partitions' clock delay are the next work.

## Targets and results

The figures below come from the runs named in the last column, listed in
[runs/README.rst](runs/README.rst): the partition's whole sign-off run 21
at commit f00c5b2, the top's whole sign-off run 35 at commit 4928bab, and
the flat timing and target scripts of [runs/targets.rst](runs/targets.rst)
on the sign-off outputs of both runs.

| Target | Limit | Partition (signed off) | Top (sign-off open) | Run |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 0.714 ns | +16.0 ps setup | +9.6 ps setup; flat +16.0 ps | 21, 35, targets |
| Hold at FF | met | +7.3 ps | +8.3 ps; flat +7.3 ps | 21, 35, targets |
| Scan shift, both corners | 5.0 ns | +2,344 ps setup, hold met | +2,586 ps setup, hold met | 21, 35 |
| Port budgets eq* 285 ps, fec* 357 ps | met | result_* 457 ps budget met | met in sign-off slack | 21, 35 |
| Port-register skew | 35.7 ps | 11.9 ps | 21.0 ps; 40.0 ps across levels at SS, 12.2 ps at FF (open) | 21, 35, targets |
| Clock-pin slew, typical | 60 ps | 41.8 ps | 37.4 ps | 21, 35 |
| SLVT share | at most 25% of cells | 13.5% | 11.3%; 13.3% of the whole design | targets |
| Partition utilization | 66% final, base near 61% | 56.2% base, 64.6% 64QAM (frozen outline) | -- | 21, 20 |
| Top channels | at most 10 um | -- | 9.936 to 9.990 um | targets |
| Layers | partition M1-M6, top M7, M8-M9 power | signals M2-M6, supply pins M6 | signals M2-M7, supply pins M9 | 21, 35 |
| Static IR drop | 3% per rail (1% partition, 2% top) | 0.58% | 5.32% VDD, 4.92% VSS (open); sum 5.88% and 5.50% (open) | 21, 35, targets |
| Router and DRC violations | none | 0, 0 | 0, 0 | 21, 35 |
| Cancellation latency | at most 13 cycles | 12 cycles | 17 cycles port to port | 21, 35 |
| Throughput | 8 symbols per cycle | -- | 8.000 | 35 |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 96.7%, 100% | 100% lines, 99.1% branches; 96.7%, 100% | 21, 35 |
| Cells | about 300,000 with 32 SRAMs | 62,729 synthesized | 20,423 synthesized, 271,209 placed over both levels | 21, 35 |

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
