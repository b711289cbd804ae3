=====================================================================
Run Record: First Whole Sign-off of the Partition
=====================================================================

1. Result
=========

The partition ``icic_carrier`` passed a whole sign-off run
(``signoff run signoff/icic_carrier.toml -j 6 --record``) on the routed
layout of the base revision, first at commit 61a118f and again in the
frozen outline at commit f00c5b2 (115.344 by 183.600 um, with M6 left to
the top along the west and east edges). Both verdict lines were
``SIGNOFF PASS icic_carrier: 28 passed``. The check lines of the later run
are kept in ``reports/icic_carrier_signoff.txt``, and its recorded figures
in ``signoff.csv``. The main figures are listed in the following table.

=========================  ==========  ============  ===============================
Figure                     61a118f     f00c5b2       Limit or note
=========================  ==========  ============  ===============================
Setup slack, SS, func      +9.6 ps     +16.0 ps      0.714 ns clock, 5% OCV
Hold slack, FF             +6.8 ps     +7.3 ps       both modes
Setup slack, SS, shift     +2,365 ps   +2,344 ps     5.0 ns scan clock
Clock skew                 26.3 ps     24.4 ps
Port-register skew         13.2 ps     11.9 ps       35.7 ps
Clock-pin slew, typical    44.1 ps     41.8 ps       60 ps
Utilization                55.2%       56.2%         base near 61%, final 66%
Cells (synthesis)          62,729      62,729        136,000 planned ceiling
Power, workload            128.7 mW    128.6 mW      SRAMs 46.9 mW of it
Static IR drop             0.58%       0.58%         1% partition share
Router and DRC violations  0           0
Lines, branches covered    100%, 100%  100%, 100%    90%
Mutants caught             96.7%       96.7%         85% (control 100%, 70%)
Latency                    12 cycles   12 cycles     13
=========================  ==========  ============  ===============================

2. What the first run found
===========================

The run before it, on the same layout, failed four checks. Every
gate-level run of the final netlist failed at cycle 1, because both
testbenches compared ``scan_out`` with zero, which the RTL drives but the
stitched netlist does not. The testbenches no longer compare ``scan_out``,
and the specification says so. The workload's failure also stopped the
``power`` and ``ir`` checks. The ``structure`` check failed on 156 unread
inputs, which are the tap slots outside the span of ``TAPS`` = 3 and the
``m[1]`` bit of each neighbour decision rail that only 64QAM sets. They are
listed with their reasons under ``[[allow]]``. The results are listed in
the following table.

=============  =========================  ==========
Check          First run                  Second run
=============  =========================  ==========
gatesim        FAIL, 10 of 20             PASS
structure      FAIL, unread inputs        PASS
power, ir      ERROR, workload failed     PASS
record         ERROR, no row              recorded
=============  =========================  ==========

3. Notes
========

The macros have a typical timing view only, so paths through them are
estimates with a 10% derate, and their power is the 4 mW per macro that
the limits state. DRC ran on 46 of 228 windows of the die, as the command
draws them, and the kit has no LVS deck, so LVS traced metal and vias to
the cell pins without extracting devices. The ``rtl`` check proved all but
26 of 37,823 points, which rest on 20,000 random cycles. One mutant
survives (``icic_carrier_lms.sv`` line 78), and is believed to change no
output.

Run 52
======

The partition's whole run was repeated at commit 56c8ca9 on a replacement
machine, whose rebuild from the committed files gave the same layout as
run 21. It ended with ``SIGNOFF PASS icic_carrier: 29 passed`` (setup
+16.0 ps, hold +7.3 ps, drop 0.56% VDD and 0.58% VSS, 128.6 mW); its
excerpt is ``runs/reports/icic_carrier_signoff.txt``. The top's ``levels``
check reads this run.
