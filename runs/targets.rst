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
``target-utilization``    at most 66%, base 59 to 63%     the partition's routed DEF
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
commit 5e10c7c, on these builds:

* the partition: its whole sign-off run of 23:29 (``SIGNOFF PASS``), which
  wrote the netlist and SPEF, and its routed DEF of 23:00;
* the top: its global-routed database (stage ``7_global_route``) of 00:51,
  with its clock tree, and its placed database of 00:50 for the channels.

The top is not yet detailed-routed, so its parasitics are estimated from
its global routes and every result that involves it is an estimate,
marked ESTIMATE in the output. Once the top's whole sign-off run has
written its netlist and SPEF, the same target times those instead.

3. Results
==========

The results are listed in the following table.

=====================  =============================================  ============
Target                 Measured                                       Verdict
=====================  =============================================  ============
Flat setup, func SS    -51.0 ps, TNS -89.4 ps (estimate)              FAIL
Flat setup, func FF    +194.0 ps, TNS 0 (estimate)                    PASS
Flat setup, shift SS   +2,630.7 ps, TNS 0 (estimate)                  PASS
Flat setup, shift FF   +2,789.8 ps, TNS 0 (estimate)                  PASS
Flat hold, func SS     +9.0 ps (estimate)                             PASS
Flat hold, func FF     -4.5 ps, TNS -8.0 ps (estimate)                FAIL
Flat hold, shift SS    +9.0 ps (estimate)                             PASS
Flat hold, shift FF    -4.5 ps, TNS -8.0 ps (estimate)                FAIL
Port skew, SS          26.8 ps on 5,705 port registers (estimate)     PASS
Port skew, FF          20.7 ps on 5,705 port registers (estimate)     PASS
SLVT, partition        12.9%, 9,601 of 74,439 cells                   PASS
SLVT, top              6.4%, 2,167 of 34,108 cells                    PASS
SLVT, whole design     12.2%, 40,571 of 331,864 cells                 PASS
Partition utilization  55.2%                                          PASS
Top channels           widest 9.990 um, narrowest 9.720 um            PASS
IR drop, VDD           partition 0.53%, top not measured              not measured
IR drop, VSS           partition 0.58%, top not measured              not measured
=====================  =============================================  ============

Every flat timing miss lies inside the top, and no path into, out of or
inside a partition misses. The five setup misses at func SS start on the
release decisions of carriers 1 and 4, and the three hold misses at
func FF lie between registers of the packet queues of carriers 1 and 3.
All of them are listed below, and their sums are the TNS figures above.

::

   setup, func SS
   u_deskew_control1.u_release.event_copy[1] -> u_handover1.u_stage_gate.u_icg   -51.0 ps
   u_deskew_control1.u_release.event_copy[1] -> u_queue1.early_count[2]          -13.7 ps
   u_deskew_control1.u_release.event_copy[1] -> u_queue1.early_count[3]          -10.5 ps
   u_deskew_control1.u_release.event_copy[1] -> u_queue1.occupancy[2]             -7.2 ps
   u_deskew_control4.u_release.event_copy[7] -> u_handover4.u_stage_gate.u_icg    -7.0 ps

   hold, func FF
   u_queue1.gen_entry[5].tag[6]     -> u_queue1.gen_entry[6].tag[5]               -4.5 ps
   u_queue1.gen_entry[6].data[157]  -> u_queue1.gen_entry[6].data[160]            -3.4 ps
   u_queue3.next_tag[0]             -> u_queue3.gen_entry[5].tag[0]               -0.1 ps

The port skew is within the 30 ps target at both corners. Its worst
registers are ``u_carrier1/u_result.result_soft[188]`` at SS (27 ps early)
and ``u_carrier3/u_control.valid[6]`` at FF (21 ps late). The utilization
is counted from the DEF as standard cells, taps and macros over the core
area, without the filler and decap cells, and agrees with sign-off's
55.24%.

The first run of the day timed the placed top of 23:39, which had no
clock tree. Its clock nets were given no delay and no slew, and its
registers were clocked at the mean arrival of the partition registers,
which is the arrival that the top's tree is planned to give. The same
target still does this with ``FLAT_SOURCE=placed``. The two runs are
listed in the following table.

==============================  =====================  =====================
Figure                          Placed top, planned    Global-routed top
                                clock, 23:39           with its tree, 00:51
==============================  =====================  =====================
Setup WNS, func SS              +9.6 ps                -51.0 ps
Hold WNS, func FF               -22.4 ps               -4.5 ps
Hold misses, func FF            1,035, at input ports  3, in the queues
Port skew, SS                   not measured           26.8 ps
Port skew, FF                   not measured           20.7 ps
==============================  =====================  =====================

On the placed top the setup slack at func SS was the partition's own
worst path (``g_group[3].u_lms.select[69]`` to ``part_real[64]``), the
same +9.6 ps that the partition's sign-off gives. Every hold miss started
at a top input port before the top's hold repair (1,024 of them on
``eqN_data``), counted in a session at four threads.

4. Cause and fix
================

The layout tool can time the flat design in seconds, but its delay model
slows a gate whose inputs carry one signal and switch together. It did so
in the flat design but not in the partition alone, and on the first flat
run it put partition paths that sign-off passes 120 ps short. OpenSTA has
no such model, so the flat check runs in OpenSTA, as sign-off does, at
about four minutes a session. The worst setup slack of the partition paths at func SS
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

5. Sign-off outputs of both levels
==================================

The targets were run again on the sign-off outputs of the partition's run
21 (commit f00c5b2, ``SIGNOFF PASS``) and the top's run 35 (commit
4928bab, ``SIGNOFF OPEN``, IR drop only), with the scripts of the same
commit. The flat netlist and parasitics are those that each run wrote.
The results are listed in the following table.

================================  =====================================  ======
Check                             Result                                 State
================================  =====================================  ======
Flat setup, func, SS and FF       +16.0 ps, +197.1 ps                    PASS
Flat hold, func, SS and FF        +14.9 ps, +7.3 ps                      PASS
Flat setup, shift, SS and FF      +2,596 ps, +2,771 ps                   PASS
Flat hold, shift, SS and FF       +14.9 ps, +7.3 ps                      PASS
Port skew across levels, SS       40.0 ps in both modes (35.7 ps)        OPEN
Port skew across levels, FF       12.2 ps in both modes                  PASS
SLVT share                        13.5% partition, 11.3% top, 13.3% of   PASS
                                  the whole design (337,914 cells)
Partition utilization             56.2% (at most 66%)                    PASS
Channels                          9.936 to 9.990 um (at most 10 um)      PASS
IR drop, both levels summed       5.88% VDD, 5.50% VSS (3%)              OPEN
================================  =====================================  ======

The flat setup and hold misses of section 3, on the top's global routes,
are gone on the routed and repaired top. The port skew across levels
misses at SS: the partitions' port registers lie 40 ps ahead of the top's
mean of 696.9 ps on the sign-off parasitics (worst
``u_carrier1/u_result.result_soft[185]``), where the top's flow read the
partitions' registers within 21 ps of its mean. Their ``clk`` pins need
about 20 ps more delay at SS, and the top's grid is the cause of the IR
sum (Run Record: Top Sign-off, section 3). Both stay in the pending list.

6. Checks on bad inputs
=======================

``make targets-selftest`` passes only when each check fails on a bad
input, judged without the pending list. It passed on the builds of
section 2. The inputs and outcomes are
listed in the following table.

====================  ==========================================  =====================================
Check                 Bad input                                   Outcome
====================  ==========================================  =====================================
flat timing           partition netlist missing                   ERROR, no file
flat timing           partition SPEF cut after 20 MB              SPEF syntax error, no figures written
flat timing           top SDC with the clock at 600 ps            FAIL, setup -129.6 ps at func SS
SLVT share            every LVT cell of the partition made SLVT   FAIL at 100%
SLVT share            partition netlist missing                   FAIL, cannot run
utilization           partition DEF with 341 of its 682 rows      FAIL at 110.2%
utilization           DEF missing                                 FAIL, cannot run
utilization           the routed base DEF (56.2%), base item      FAIL outside 59 to 63%; 600 of its
                                                                  rows read 62.8% and pass
channels              top die 40 um wider                         FAIL, east channel 49.936 um
channels              floorplan check log missing                 FAIL, cannot run
IR drop               0.9% and 2.5% on VDD                        FAIL at 3.40%, VSS passes at 1.80%
IR drop               top report without an ir check              FAIL, cannot run
====================  ==========================================  =====================================

7. Sign-off outputs of commit 56c8ca9
=====================================

The targets were run again (``make -j4 targets``) on the sign-off outputs
of the partition's run 52 and the top's run 53, both ``SIGNOFF PASS`` at
commit 56c8ca9, with the top's new grid. The results are listed in the
following table.

================================  =====================================  ======
Check                             Result                                 State
================================  =====================================  ======
Flat setup, func, SS and FF       +2.9 ps, +192.2 ps                     PASS
Flat hold, func, SS and FF        +14.9 ps, +6.0 ps                      PASS
Flat setup, shift, SS and FF      +2,588.6 ps, +2,765.9 ps               PASS
Flat hold, shift, SS and FF       +14.9 ps, +6.0 ps                      PASS
Port skew across levels, SS       13.0 ps in both modes (35.7 ps)        PASS
Port skew across levels, FF       12.5 ps in both modes                  PASS
SLVT share                        13.5% partition, 13.1% top, 13.5% of   PASS
                                  the whole design (341,704 cells)
Partition utilization             56.2% (at most 66%)                    PASS
Channels                          9.936 to 9.990 um (at most 10 um)      PASS
IR drop, both levels summed       2.04% VDD, 2.00% VSS (3%)              PASS
================================  =====================================  ======

The first pass failed only on the pending row of the port skew across
levels, under which nothing failed any more; with the row removed, all 19
items passed. The new layout's tree brings the partitions' ``clk`` pins
within 9 ps of the top's mean at SS in the flow's own report, where the
4928bab layout had carriers 1 and 2 25 ps early, and the worst port
register across levels is now ``u_carrier3/u_window_east.exchange_dec[20]``,
13.0 ps late at SS.

8. The base revision against near 61%
=====================================

The utilization check of sections 5 and 7 judged the base revision's
routed partition only against the final revision's 66% and printed the
base revision's planned 61% as a note, so the base's 56.2% passed. The
specification asks the base revision to land near 61%, so the check now
has a second item, ``utilization/icic_carrier/base``, which passes from
59% to 63% (2 points either side). ``make target-utilization`` on the
routed partition DEF of commit 56c8ca9 (the layout of run 52) reads:

================================  =====================================  ======
Check                             Result                                 State
================================  =====================================  ======
Partition utilization             56.2% (at most 66%)                    PASS
Base revision near 61%            56.2% (59 to 63%)                      OPEN
================================  =====================================  ======

Without the pending list the base item fails, and ``make
target-utilization-selftest`` shows it (section 6). The miss stays in
``signoff/pending`` with its cause: the 64QAM revision adds 16.8% of
synthesized area where the plan assumed 8%, and the frozen outline,
sized so that the 64QAM revision stays at or below 66% (64.6% in its
routed trial), puts the base at 56.2%. The two figures cannot both hold
(Run Record: 64QAM Revision, Trial Synthesis and Benches, section 5).

9. Not measured
===============

Paths through the deskew and sample-buffer macros rest on their
typical-only view, as at sign-off, so their flat figures are estimates.
The hold figures moved by up to 0.4 ps between sessions at two and four
threads, so the make target pins two. The 64QAM revision's 64.6% comes
from its routed trial (Run Record: 64QAM Revision, Trial Synthesis and
Benches, section 5), not from ``make targets``.
