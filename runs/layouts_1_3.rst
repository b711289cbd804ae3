=====================================================================
Run Record: Release 1.3's Base Layers
=====================================================================

1. Build
========

``make signoff-build-carrier signoff-build-top signoff-build-qam64
signoff-build-c1 LAYOUT_RELEASE=1.3`` laid out both revisions at both
levels and change C1 in a build folder of its own, with the flow files of
commit d7f3745 for the partitions and of commit d05bb80, which adds the
taking out of idle hold cells, for the tops and C1. The partitions' flow
files are the same at both commits. The four recoveries are the top's
hold recovery (Run Record: Hold Repair of Release 1.2), the partition's
area recovery (Run
Record: Area Recovery of the 64QAM Partition), spare outputs kept
reachable (Run Record: Spare Pin Access) and C1 cutting only the branch of
a lost pin (Run Record: Change C1, section 5). The RTL of both revisions
and of C1, the outline, every pin, the macro and partition places, the
grid and the spare plan are release 1.2's.

2. Layouts
==========

The layouts' own figures are listed in the following table. Setup and
hold of the partitions are the route stage's reports on the router's own
extraction. Those of the tops are the last reading of the routed repair on
OpenRCX's extraction, which equals sign-off's, and C1's top was read the
same way from its own stage's database. All of them are estimates until
sign-off. The tops were laid out twice, before and after the routed
repair took out idle hold cells, and the table gives the second build.

===============  ====  ==============  ============  =========  ==========  ==============
Level            Run   Setup, hold ps  Hold cells    Overflow   Router      Spare pins
===============  ====  ==============  ============  =========  ==========  ==============
Base partition   153   +8.3, +6.2      5,658 bufs.   0          0           none shut in
64QAM partition  154   +10.9, +5.7     6,894 bufs.   0          0           none shut in
Base top         155   +25.5, +4.1     5,103         76         0           none shut in
64QAM top        156   +14.4, +5.3     6,216         108        0           none shut in
C1 partition     157   +4.1, +5.7      --            --         0           --
C1 top           158   +13.9, +2.6     --            --         0           --
===============  ====  ==============  ============  =========  ==========  ==============

- The 64QAM partition routes at 66.2% with its 476 spares, inside 65.5 to
  66.5%, and the base at 58.1%. ``make qam64-utilization`` passes the band
  on it, and so names the pending row of release 1.2 as stale.
- ``make check-spare-pins`` passes on all four base layouts, with 8, 6,
  27 and 12 pins that have one open access point.
- C1 rewired 5 nets in the partition and 60 at the top, and ``make c1-diff``
  passed at both levels with no layer above M4 changed.
- ``make equiv qam64-equiv c1-equiv-carrier c1-equiv-top`` proved every
  level of both revisions and of C1 equivalent to its RTL on these
  layouts, the tops after the idle hold cells were taken out.
- C1's own stage reads the router's extraction, on which the top gave
  +0.1 ps of setup and +0.9 ps of hold, against +13.9 ps and +2.6 ps on
  OpenRCX's.
- The first build of the tops, before idle hold cells were taken out,
  held 6,310 and 9,198 hold cells, and the 64QAM top ended at +7.3 ps of
  setup on ``u_reset_sync.stage1_n``, whose path from its input port
  carried four hold cells and 38.6 ps of hold at FF.

3. Sign-off
===========

The two partitions and C1's partition were signed off with ``--record``
on these layouts, and each gave SIGNOFF PASS
(``runs/reports/layouts_1_3_signoff.txt``). Their figures are listed in
the following table.

=================  ====  ===========  ==========  =======  ========  =====  ==========
Partition          Run   Setup SS     Hold FF     Util.    Power     Drop   Port skew
=================  ====  ===========  ==========  =======  ========  =====  ==========
Base               153   +13.8 ps     +5.1 ps     58.1%    127.9 mW  0.58%  15.2 ps
64QAM              154   +15.0 ps     +5.5 ps     66.2%    137.4 mW  0.58%  11.5 ps
C1                 157   +12.3 ps     +5.5 ps     66.2%    137.4 mW  0.58%  11.5 ps
=================  ====  ===========  ==========  =======  ========  =====  ==========

The 64QAM partition's ``frozen`` check against the base passed, and C1's
against the revision (``base_layers``, pins, pin order, outline). All
three kept coverage at 100/100 and mutants at 96.7% and 100%. Two earlier runs
of the 64QAM partition were stopped by the kernel when memory ran out
beside release 1.2's release run. The tops and C1's top were not signed
off, since a whole top run takes about 45 minutes and could not run
beside the release run. Main keeps release 1.2's figures in
``runs/signoff.csv`` and builds release 1.2's layouts by default.

4. Targets on these layouts
===========================

On OpenRCX's reading, both tops now meet setup of +10 ps at SS and hold
of +3 ps at FF, and hold fewer hold cells than the bars (5,103 against
8,250 and 6,216 against 7,410). The 64QAM partition is inside its band.
One figure is short, and one was short on the router's reading only.

- C1's top reads +2.6 ps of hold at FF, 0.4 ps under the target of +3 ps.
  A metal-only change adds no hold cell, and the revision's top under it
  reads +5.3 ps. This is one attempt.
- C1's partition reads +4.1 ps of setup at SS on the router's extraction,
  and +12.3 ps at sign-off (run 157).
