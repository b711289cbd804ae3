=====================================================================
Run Record: Flat Timing and the Targets Outside Sign-off
=====================================================================

1. Design
=========

Sign-off judges each level alone, so the project's own checks cover flat
timing across both levels and the targets that sign-off does not measure.
``make targets`` runs all of them from ``scripts/targets.mk`` and fails if
any fails. A miss may stand in ``signoff/pending`` under a key without a
colon, such as ``flat_timing/hold/*``, and is then shown as OPEN. The
checks are listed in the following table.

========================  ==============================  ==========================================
Make target               Limit                           Input
========================  ==============================  ==========================================
``target-flat``           slack 0, port skew 35.7 ps      both netlists and SPEF, top SDC per mode
``target-slvt``           SLVT at most 25% of cells       both netlists, the top with 4 partitions
``target-utilization``    at most 66% (base near 61%)     the partition's routed DEF
``target-channels``       every channel at most 10 um     the top floorplan check on its placed DEF
``target-ir``             partition plus top, 3% a rail   both levels' sign-off reports
========================  ==============================  ==========================================

Flat timing runs in OpenSTA, one session per mode and corner (``func`` and
``shift``, SS and FF). The top netlist is linked with the partition's
sign-off netlist in each of ``u_carrier1`` to ``u_carrier4``, and the
partition's sign-off SPEF is read into each instance with ``-path``. The
top's own sign-off SDC of the mode is read. The port skew compares the
first registers on every timed path of each partition port with the mean
clock arrival at the top's own registers. The target is 30 ps, and the
check fails above 35.7 ps.

2. Builds
=========

The figures below come from ``make -j4 targets`` with the scripts of
commit 88fbcca, on these builds:

* the partition: its whole sign-off run of 23:29 (``SIGNOFF PASS``), which
  wrote the netlist and SPEF, and its routed DEF of 23:00;
* the top: its placed database (stage ``5_place``) of 23:39, written from
  the working tree at commit 0d5ba85.

The top has no clock tree and no routing yet, so its parasitics are
estimated from placement and every result that involves it is an
estimate, marked ESTIMATE in the output. Its clock nets are given no delay
and no slew, and its registers and clock gates are clocked at the mean
arrival of the partition registers (205.4 ps at SS, 126.8 ps at FF). This
is the arrival that the top's tree is planned to give, so the partition
trees are timed as they are built and the paths across the boundary see
the planned clocking. Once the top's whole sign-off run has written its
netlist and SPEF, the same target times the routed top with its tree.

3. Results
==========

The results are listed in the following table.

=====================  =============================================  =======
Target                 Measured                                       Verdict
=====================  =============================================  =======
Flat setup, func SS    +9.6 ps, TNS 0 (estimate)                      PASS
Flat setup, func FF    +208.4 ps, TNS 0 (estimate)                    PASS
Flat setup, shift SS   +2,724.2 ps, TNS 0 (estimate)                  PASS
Flat setup, shift FF   +2,851.4 ps, TNS 0 (estimate)                  PASS
Flat hold, func SS     -21.7 ps, TNS -16,211 ps (estimate)            FAIL
Flat hold, func FF     -22.4 ps, TNS -17,491 ps (estimate)            FAIL
Flat hold, shift SS    -21.7 ps, TNS -16,211 ps (estimate)            FAIL
Flat hold, shift FF    -22.4 ps, TNS -17,405 ps (estimate)            FAIL
Port skew, SS          13.2 ps on 5,705 port registers (planned)      not measured
Port skew, FF          8.7 ps on 5,705 port registers (planned)       not measured
SLVT, partition        12.9%, 9,601 of 74,439 cells                   PASS
SLVT, top              4.0%, 1,095 of 27,595 cells                    PASS
SLVT, whole design     12.1%, 39,499 of 325,351 cells                 PASS
Partition utilization  55.2%                                          PASS
Top channels           7 gaps, each 9.990 um                          PASS
IR drop, VDD           partition 0.53%, top not measured              not measured
IR drop, VSS           partition 0.58%, top not measured              not measured
=====================  =============================================  =======

The flat setup slack at func SS is the partition's own worst path
(``g_group[3].u_lms.select[69]`` to ``part_real[64]``), the same +9.6 ps
that the partition's sign-off gives, so the two levels add no setup miss
at the planned clocking. The hold misses are at the top's input ports,
where the placed top has had no hold repair yet. At func FF all 1,035 of
them start at an input port (1,024 on ``eqN_data``, the rest on
``eqN_valid``, ``eqN_packet``, ``scan_in`` and ``rst_n``), and none ends
in a partition. The five worst at func SS are listed below.

::

   rst_n        -> u_reset_sync.stage1_n                  -21.7 ps
   scan_in[32]  -> u_queue1.gen_entry[1].data[103]        -20.3 ps
   scan_in[35]  -> u_queue4.gen_entry[7].data[61]         -19.7 ps
   scan_in[34]  -> u_queue3.gen_entry[2].data[96]         -19.6 ps
   scan_in[33]  -> u_handover2.stage_data[84]             -17.9 ps

The port skew is taken against clock arrivals that the check itself
places at the top, so it shows only the spread of the partition port
registers around the partition's mean. At SS it is the 13.2 ps that the
partition's sign-off gives, on the same register
(``u_window_west.exchange_valid``). It is reported, and the check fails as
not measured until the top has a tree. The utilization is
counted from the DEF as standard cells, taps and macros over the core
area, without the filler and decap cells, and agrees with sign-off's
55.24%.

4. Cause and fix
================

The layout tool can time the flat design in seconds, but its delay model
slows a gate whose inputs carry one signal and switch together. It did so
in the flat design but not in the partition alone, and on the first flat
run it put
partition paths that sign-off passes 120 ps short. OpenSTA has no such
model, so the flat check runs in OpenSTA, as sign-off does, at about four
minutes a session. The worst setup slack of the partition paths at func SS
is listed in the following table.

==========================================  =============================
Run                                         Worst partition path, func SS
==========================================  =============================
Partition alone, layout tool                +9.55 ps
Partition sign-off                          +9.59 ps
Flat, layout tool                           -120.3 ps
Flat, OpenSTA                               +9.59 ps
==========================================  =============================

In ``func``, ``scan_clk`` is a plain input with an input delay on
``clk``, and it passes through the clock multiplexer as data. The data
arrival then reaches every clock pin behind it and reads as a late clock
arrival of up to 2 ns. The port skew is therefore read with the
multiplexer's other inputs cut for the reading only, and the slack is
timed with the constraints as written.

5. Checks on bad inputs
=======================

``make targets-selftest`` passes only when each check fails on a bad
input, judged without the pending list. The inputs and outcomes are
listed in the following table.

====================  ==========================================  =====================================
Check                 Bad input                                   Outcome
====================  ==========================================  =====================================
flat timing           partition netlist missing                   ERROR, no file
flat timing           partition SPEF cut after 20 MB              SPEF syntax error, no figures written
flat timing           top SDC with the clock at 600 ps            FAIL, setup -104.4 ps at func SS
SLVT share            every LVT cell of the partition made SLVT   FAIL at 100%
SLVT share            partition netlist missing                   FAIL, cannot run
utilization           partition DEF with 341 of its 682 rows      FAIL at 110.2%
utilization           DEF missing                                 FAIL, cannot run
channels              top die 40 um wider                         FAIL, east channel 49.990 um
channels              floorplan check log missing                 FAIL, cannot run
IR drop               0.9% and 2.5% on VDD                        FAIL at 3.40%, VSS passes at 1.80%
IR drop               top report without an ir check              FAIL, cannot run
====================  ==========================================  =====================================

6. Not measured
===============

The port skew across levels and the top's share of the IR drop wait for
the top's clock tree, routing and whole sign-off run. Until then their
checks fail. The flat hold misses wait for the top's hold repair. The
hold figures moved by up to 0.4 ps between sessions at two and four
threads, so the make target pins two. Paths
through the deskew and sample-buffer macros rest on their typical-only
view, as at sign-off.
