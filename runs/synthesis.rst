=====================================================================
Synthesis: First Cell Counts
=====================================================================

1. Result
=========

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with
LVT as the primary Vt and SLVT allowed, against each level's flow
constraints. The partition is counted alone, and the top without its four
partitions. The counts at the RTL of commit 40b8783 are listed in the
following table.

================  ======================  ====  =======  =========  ========  ====  ============
Level             Command                 TAPS  Cells    Registers  Area um2  SLVT  Setup slack
================  ======================  ====  =======  =========  ========  ====  ============
``icic_carrier``  ``make synth-carrier``  3     64,058   12,212     9,547     6.2%  +1 ps
``icic_top``      ``make synth-top``      3     20,362   9,949      7,314     0.1%  +6 ps
================  ======================  ====  =======  =========  ========  ====  ============

The plan is 68,000 cells for a partition and 28,000 for the top's own
logic. The partition lands 6% under its plan, and the top 27% under its
plan.

2. Sizing parameter
===================

The partition was synthesized at each accepted value of ``TAPS`` on the RTL
of commit d39343f, before the SLVT price of section 3. The counts are
listed in the following table.

====  =======  =========  ========  =====  ==============
TAPS  Cells    Registers  Area um2  SLVT   From 68,000
====  =======  =========  ========  =====  ==============
7     124,526  14,854     16,774    28.3%  +83%
5     94,628   12,214     12,978    30.1%  +39%
3     62,074   9,574      9,046     33.8%  -9%
====  =======  =========  ========  =====  ==============

``TAPS`` = 3 comes nearest the plan, and the package was set to 3. At 7
the partition would also exceed the 110,000 cells that sign-off fits on the
build machine.

3. Vt mix
=========

At the default price of SLVT cells the partition took 28 to 34% SLVT,
over the limit of 25% before any layout repair. SLVT cells are now priced
at 1.2 times their LVT twins. The effect is listed in the following table,
on the same RTL as section 2.

====  =====================  =====================
TAPS  Cells, SLVT before     Cells, SLVT after
====  =====================  =====================
7     124,526, 28.3%         127,457, 10.8%
3     62,074, 33.8%          62,369, 7.7%
====  =====================  =====================

The price costs about 1% of cells and leaves 15 or more points of the SLVT
limit for repair in layout.

4. Timing
=========

The setup slack in section 1 is the synthesis estimate of the layout, with
wires, an estimated clock tree and the port buffers that layout adds. The
same netlists timed with ideal clocks and with the high-fanout nets still
unbuffered read -63 ps (partition) and -276 ps (top). In the top's worst
path of that kind, ``u_deskew_control4.word_count[0]`` drives 22 fF through
an ``INVxp67`` into the release decision of carrier 3, a path that crosses
the die and must be watched after placement.

The port budgets were also timed at the top against a Liberty view of the
partition, written from an early placement with ideal clocks. Every path
into and out of ``u_carrier2`` met its budget by over 240 ps.

5. Not checked
==============

Hold was not timed, since synthesis does not time it. Equivalence of the
netlists with the RTL was not run. The counts include no scan flops, tree
buffers or repair buffers.
