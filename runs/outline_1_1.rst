=====================================================================
Run Record: Outline of Release 1.1
=====================================================================

1. Why the narrow outline did not route
=======================================

The narrow trial outline (2048 sites by 659 rows) was rebuilt from the
current flow (``make top-global-route OUTLINE=2048x659`` with the partition
laid out first, run 87) and read against the global route of release 1.0
(run 53's layout) by ``make top-demand``. That target counts, at lines cut
across each channel, the nets whose route guides cross the line on each
layer, grouped by what they connect, against the free tracks of the layer
there, and sums the router's overflow report by region. The following
table gives the overflow by region.

==========================================  ===========  ===========  ===========
Region                                      Release 1.0  2048 x 659   2072 x 654
==========================================  ===========  ===========  ===========
Mouth 0 (south channel and channel 0)       126          963          201
Mouth 1                                     501          1,811        31
Mouths 2, 3 and 4                           157          283          265
Vertical channels 0 and 1, exchange band    20           478          14
Over the partitions                         94           1,268        86
North channel over u_carrier1 and 4         51           50           1
Whole die                                   1,050        4,610        756
==========================================  ===========  ===========  ===========

Regions overlap (a mouth includes 10 um of the south channel on each side),
so the rows do not add up to the total. The map of each layout follows
(overflowing gcells yellow to red over the partitions and the deskew
macros), and then a picture of the west half of the narrow trial's south
channel at global route.

.. image:: ../doc/images/outline_overflow_1_0.png
   :width: 100%

.. image:: ../doc/images/outline_overflow_2048.png
   :width: 100%

.. image:: ../doc/images/outline_overflow_2072.png
   :width: 100%

.. image:: ../doc/images/outline_south_2048.png
   :width: 100%

The narrow trial lost its routing at the west end of the die. The cuts show
which nets filled it. Across the south channel under mouth 0, where the
traffic runs east and west, the trial had 197, 189 and 97 nets on M2, M4 and
M6 against 222, 208 and 156 free tracks (release 1.0: 138, 129 and 71). The
deskew lower-write buses, which carry carrier 1's samples to the lower macro
at the die's west edge, rose there from 27 to 84 nets over the three
layers, and the deskew control from 38 to 73. Under mouth 1 the sample group
(input and handover registers with their repair buffers) rose from 113 to
185 nets, and at the mouth itself, on M5 and M7, it rose from 159 to 205 of
339 free tracks. The channels, the macros' places beside their partitions
and the free tracks at every cut are the same in both layouts, so the
difference is in where the placer put the logic that drives these buses,
not in the room the floorplan gives.

The nets over the partitions are another failure of the same layout. The
top has no horizontal layer over a partition beyond the 30 um strips of M6
along its west and east edges, and the router ran a few nets east to west
over the middle of ``u_carrier1`` to ``u_carrier4`` at a capacity of zero
(1,268 of overflow, 298 of it over ``u_carrier3`` from only 11 nets). In
release 1.0 the same regions took 94.

At each cut the release 1.0 layout already used most of its tracks. Across
the mouths the M7 nets were 108 to 129 of 131 to 133 free tracks and the
M5 nets 155 to 173 of 206, and the south channel's M2 under mouth 1 held 171
of 222. The 128 read nets of each partition's two upper macros cross the
middle of the partition on M7 (1,683 to 1,703 free tracks there), and with
the upper write buses, 15 to 55 nets, come down into the south channel at
the mouths. The vertical channels had no room to lose.

The north channel was not the cause in the rebuilt trial. At 18 um into
``u_carrier1`` its nets were 97, 155 and 111 on M2, M4 and M6 against 222,
207 and 156 free tracks (release 1.0: 104, 157 and 115), and it overflowed
by 50 over ``u_carrier1`` and ``u_carrier4`` together. The congestion there
in attempts c and d of the narrow outline came from changes to the queue
regions that are not kept.

The first build of run 87 gave 4,121, the figure of the old attempt a.
Stages 4 to 7 were run again from the same floorplan database after a
change to the seed step (which does not run without a seed) and gave 4,610.
Three later repeats of stage 4, on the same and on other CPUs, were
identical to the second build, and so were the routed layouts of attempt B
built twice. Why the first build differed was not found.

2. Review
=========

The floorplan change was reviewed from the requirements and the proposed
floorplan before its layout was judged (design review, findings F1 to F5
and G1, G2). The review found that the first proposal, a partition lowered
at the full width of release 1.0, gives the die an aspect of 2.593 to 2.622
at the row counts that put the revision in its band, outside the top's own
check of 2.5 : 1 within 0.05 (F1). The width therefore shrinks with the
height in attempt B. The review also found that a seed taken from the placed
top of release 1.0 would need a second partition flow in every clean build
(G1). Attempt B's base top routed without a seed, so none is used for the
base, and the revision's top is seeded from the new base's placed top, as
in release 1.0.

3. Sizing
=========

Each trial laid out the 64QAM revision's partition in a fresh floorplan by
the unchanged flow, and the project's utilization script measured the
routed DEF. The following table gives the trials in order.

====  ===========  ========  ===========  ========  =======  =====
Run   Outline      Core um2  Revision     Setup ps  Hold ps  Base
====  ===========  ========  ===========  ========  =======  =====
88    2096 x 644   19,680    66.3%        +7.4      +6.6
88    2096 x 640   19,558    66.5%, out
88    2096 x 648   19,803    65.7%        +16.5     +5.4
88    2096 x 646   19,742    66.0%        +17.5     +7.7     58.8%
88    2072 x 654   19,757    65.9%        +16.1     +6.8     58.1%
====  ===========  ========  ===========  ========  =======  =====

Setup and hold are the flow's own figures at SS and FF after the detailed
route. The revision lands within 0.1 point of the same figure in the ECO
from the new base's floorplan (run 92).

4. Attempts
===========

Each attempt was judged at global route and one detailed route, against
the 1,050 of overflow of release 1.0's top, whose detailed route closed.
The following table lists them.

=========  ===============================  ========  ==========  ==========================  ===========================
Attempt    Outline and change               Overflow  Router DRC  Slack after repair, ps      Result
=========  ===============================  ========  ==========  ==========================  ===========================
A (89)     2096 x 646, die width kept,      356       0           -71.3 setup, +10.2 hold     dropped: aspect 2.600
           die 511.056 x 196.560 um
B (90)     2072 x 654, die 505.872 x        756       0           +15.9 setup, +10.2 hold     taken
           198.720 um, pitch 287 steps
=========  ===============================  ========  ==========  ==========================  ===========================

Attempt A kept every channel, macro and pin of release 1.0 in x and lowered
the partition by 26 rows. It routed with the least overflow of all, but its
aspect of 2.600 fails the top's check (F1), and its routed repair lost 36 ps
of setup on the paths from the input registers to the packet queues in the
north channel, to the two buffers that the repair then always put ahead of
every input register's clock gate (see Run Record: Port Registers as the
Flow and Sign-off Read Them). Attempt B narrowed the partition by 24 sites,
so that the partition pitch stays a whole number of 0.432 um steps (287) and
every channel 9.936 um, and lowered it by 18 rows. Its base top routed
without a seed: 756 of overflow at global route, no violation after the
first detailed route, and +15.9 ps of setup and +10.2 ps of hold after the
routed repair (flow figures at SS and FF).

5. First sign-off, and the seed of the base top
===============================================

Attempt B's layouts were signed off at three configurations in this form
(runs 91, 98 and 99, all SIGNOFF PASS). The revision's top failed its whole
sign-off (run 100) on port skew alone: one of carrier 4's input registers
lay 37.6 ps ahead of the mean at SS (limit 35.7 ps), because the routed
repair then aimed each group of input registers 15 ps early and the
registers of a group spread about 8 ps around its mean. The routed repair
now aims the groups at the mean (Run Record: Port Registers as the Flow and
Sign-off Read Them). The partition's floorplan check then failed in
the new outline: timing repair had split the net of the ``scan_en`` port
among six rebuffers, where the check allows four loads at the port. The
partition's repair stage now gives the port its one buffer back. That small
change of the partition's views moved the unseeded base top from 756 to
2,479 of overflow at global route (run 101), with the same tree-stage
decisions as runs 93 to 95, which had also moved it by hundreds.

The base top is therefore seeded, as the revision's top already was: every
register and clock gate is held at its place in release 1.0's placed top,
mapped into the new outline (design review F5 and G1). The seed is built by
the flow itself in release 1.0's outline (``make build/seed/top/5_place.def``,
run by the base top's placement), so a clean checkout makes it. Of 7,635
registers, 7,047 were held, 1,118 of them moved along their row to clear a
neighbour or a tap, and the 588 exchange registers were left to the placer
in their fences. The seeded base top routed with 78 of overflow at global
route, no violation after the detailed route, and +5.2 ps of setup and
+10.1 ps of hold after the routed repair (run 102, flow figures at SS and
FF). The layouts of release 1.1 are built this way, and its release run
signed them off.

6. Release 1.1
==============

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 709c273
and rebuilt both revisions at both levels from RTL to GDS, the base top
with its seed. Of its 14 steps 12 passed: builds, equivalence of both
revisions, both partitions' release sign-offs (runs 103 and 104, SIGNOFF
PASS), the own checks, the targets of both revisions, the survivor proofs
and the frozen-layout check. Both tops passed every check but ``record``
(runs 105 and 106), whose figures were those of the first layouts of the
outline, and the hand-off refused the two tops for that reason. The tops'
figures were recorded from the same layouts (runs 107 and 108) and
committed, and the tops' release runs and the hand-off were repeated on
the same build (runs 109 and 110). The layouts of the release are those
of the routed repair in the following table, in the flow's figures at SS
and FF.

========  ========  ===========  ==========  ==========  ===========
Level     Overflow  Router DRC   Setup, ps   Hold, ps    Sign-off
========  ========  ===========  ==========  ==========  ===========
base top  78        0            +5.3        +9.5        runs 105, 109
64QAM     92        0            +13.4       +10.0       runs 106, 110
========  ========  ===========  ==========  ==========  ===========

Sign-off read the base top at +6.8 ps of setup (SS) and +1.2 ps of hold
(FF), the revision's top at +12.3 ps and +5.4 ps, and flat timing across
both levels gave the same worst figures (+6.8 and +1.2 ps for the base,
+12.3 and +5.4 ps for the revision). The base top's hold is thin. Its
routed repair read its worst hold at +9.5 ps, on another path, and read
the path that sign-off found (queue entry to handover stage) at +14.4 ps,
13.2 ps better than sign-off, all of it in the capture clock's trunk (Run
Record: Hold Path of Release 1.1; an earlier version of this paragraph
gave 8 ps on the same path). Port skew fell to 15.1 ps and
18.0 ps at the tops, against 32.0 ps and 32.9 ps in release 1.0.

7. Not done
===========

The smaller outline was not tried with the narrow partition width and the
seed together, since attempt B closed. The cause of the first build of
run 87 giving another overflow than its later builds was not found. The
base revision stays below its utilization band (58.4%).
