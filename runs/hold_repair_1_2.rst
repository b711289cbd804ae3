=====================================================================
Run Record: Hold Repair of Release 1.2
=====================================================================

1. Hold cells by stage
======================

Release 1.2's tops hold far more hold cells than release 1.1's, where Run
Record: Hold Path of Release 1.1, section 5, estimated 110 to 580 more for
the routed repair's clock wire derate. The cells were counted on each
release's routed database (``8_eco``) and put to the stage that inserted
them by comparing the databases of the clock tree, the global route and
the routed repair. Each cell is given to the ends that it drives through
other buffers, in equal shares. The following table gives the counts.

=====================  ========  ============  =============  ========
Top                    Tree      Global route  Routed repair  Total
=====================  ========  ============  =============  ========
Base, release 1.1      4,702     2,295         506            7,503
Base, release 1.2      4,882     8,536         5,087          18,505
64QAM, release 1.2     5,277     858           2,521          8,656
=====================  ========  ============  =============  ========

The base top's extra cells lie in two places.

- At the global route, 4,215 cells went to the packet queues' entries and
  2,683 to the handover registers, each on paths inside its own unit (queue
  entry to queue entry, handover stage to handover stage). Of the 8,536,
  7,693 came from the stage's last call, ``repair_timing -hold
  -hold_margin 10``, which found 208 ends under the margin, the worst at
  -0.035 ps. The router's hold repair also pads ends that meet its margin
  narrowly (its ``-hold_missed_only`` turns that off). In release 1.1 and
  in the 64QAM top the same call took 882 and 421 cells, because fewer ends
  sat near the margin after the setup repair's last resizing pass, which
  in the base top of release 1.2 resized 2,317 cells and recovered 0.42% of
  area.
- At the routed repair, 5,087 cells against 506. This is the clock wire
  derate. Section 3 gives its reading against sign-off's.

The 64QAM top took 2,521 cells at the routed repair for the same reason,
but its global route left fewer ends near the margin, so it was spared the
padding.

2. Cause of the split between the two extractions
=================================================

Sign-off extracts with OpenRCX, which builds one resistor for each
straight piece of wire and puts the whole piece's capacitance at its far
node. The router's own extraction cuts wires into pieces of about 50 ohm
and spreads the capacitance along them. On a long clock trunk the first
reads about R times C to the far end, the second about half of it. The
net ``clknet_0__12108_`` of the base top shows it. Both extractions give it
1,029 to 1,035 ohm and 14.8 to 15.9 fF, but sign-off's has one piece of
824 ohm with 13.2 fF at its end. The Elmore delay to its load is 12.6 ps
there and 7.5 ps in the router's.

Over the clock nets of the base top, the ratio of the two Elmore delays
runs from 0.34 to 1.72, with a median of 0.91. Leaf nets, with short
pieces, read faster at sign-off, and trunks slower. Release 1.1's record
found the totals of each net equal, and the delays up to 40% apart. That
is this. The via resistances agree: the router's session and sign-off both
give V1 to V3 17.2 ohm a cut.

3. Readings compared
====================

The base top of release 1.2 was read at FF (hold) and SS (setup) in four
ways, and each end within 40 ps of hold and 60 ps of setup was compared
with sign-off's own parasitics read into the same session (``read_spef
-corner`` for each corner, which gives sign-off's +7.93 ps on its worst
path). The following table gives the split, sign-off less the reading, in
ps.

===========================  ======================  ======================
Reading                      Hold: min, 1%, 99%      Setup: min, 1%, 99%
===========================  ======================  ======================
Router's extraction          -16.2, -10.6, +1.1      -21.2, -13.9, +21.9
Clock wires x1.21 (1.2)      -5.3, -1.8, +11.9       -12.2, -6.3, +29.2
Per-net derates, clock       -5.8, -2.5, +3.5        -16.8, -12.0, +16.1
Per-net derates, all nets    -9.4, -2.6, +3.5        -8.9, -2.2, +19.0
===========================  ======================  ======================

The clock wire derate of release 1.2 reads 99% of ends within 11.9 ps
worse than sign-off, so the routed repair, with a margin of 10 ps, padded
ends that sign-off reads at 15 to 26 ps. A derate for each net, the ratio
of its two Elmore delays, brings both sides within a few ps for 98% of
ends (``scripts/net_derate.py``).

4. Fix
======

With ``TOP_HOLD_RECOVERY=1`` the top's flow does three things.

1. Every hold repair mends only the ends under its margin
   (``-hold_missed_only``): the tree and global-route stages with 10 ps as
   before.
2. The detailed route is extracted by OpenRCX (``flow/rcx.tcl``), and the
   routed repair derates every net to that extraction, with a hold margin
   of 6 ps (the target of 3 ps and the split of 2.6 ps at 1% of ends). The
   clock wire derate is dropped.
3. The routed repair changes some late nets' layers, which the derates
   taken before it can't follow. The repaired layout is therefore
   extracted by OpenRCX again and read as it is. Ends under +3 ps of hold
   or +10 ps of setup are repaired on that reading and routed, up to three
   times. The reports of the stage take the last reading.
4. On that first reading, hold cells that the earlier stages laid for
   their estimates and that sign-off's reading leaves idle are taken out.
   From the cell with the most hold slack through it down, a cell goes
   where hold at SS and FF keeps 8 ps without the cell and its two wires.
   On a path under the setup margin, hold cells are taken off from its end
   while FF hold keeps the hold margin, before the setup repair.

5. Results
==========

The fix was first judged on release 1.2's base top from its detailed
route on (run 148), then on release 1.2's own placed tops from the tree
stage on (runs 149 and 150). The following table gives the hold cells and
the last reading on OpenRCX's extraction of the final layout.

=====================  ==========  ============  =============  =======  =========  ========
Top, placed database   Tree        Global route  Routed repair  Total    Setup, ps  Hold, ps
=====================  ==========  ============  =============  =======  =========  ========
Base, release 1.2      4,882       8,536         5,087          18,505   +22.4      +7.9
Base, recovery         4,720       1,387         225            6,332    +11.3      +5.3
64QAM, release 1.2     5,277       858           2,521          8,656    +22.2      +13.7
64QAM, recovery        --          --            40             5,089    +17.9      +5.5
=====================  ==========  ============  =============  =======  =========  ========

Release 1.2's figures are sign-off's (runs 118 and 119). The recovery's
are the stage's last reading on OpenRCX's extraction, which agrees with
sign-off's within 0.02 ps on the same layout, and they are estimates until
the layouts are signed off. The 64QAM top's tree and global-route cells
were not split (5,049 together). A clean build of the base top with
``LAYOUT_RELEASE=1.3`` (spare outputs kept reachable as well, run 151)
gave the same
database, 6,332 cells and the same readings, and its global route
overflowed on 53 tracks against 60. The router found no violation in
either top.

The routed repair itself ended the base top at -78.1 ps of setup on a
queue entry's data (``u_queue2.gen_entry[3]``) in all three rounds; the
last stage's plain ``repair_timing -setup`` on sign-off's reading mended
it in two rounds with 35 resized cells and 194 buffers.

Read as sign-off reads them, release 1.3's tops showed how much of the
remaining hold cells the earlier stages had laid for their estimates: of
the 64QAM top's 9,198 cells, 7,080 passed at least 20 ps of hold through
them, and of the base top's 6,310, 4,054. Item 4 took out 1,210 and 2,989
of them, with the results of Run Record: Release 1.3's Base Layers.

On release 1.2's detailed route (run 148), the routed repair with the
derates and the margin of 6 ps inserted 3,679 and then 2,563 hold cells
while it still padded ends that met the margin, and 112 once it mended
only those under it. The last stage then found 8 ends under +3 ps on
OpenRCX's extraction, the worst at +0.05 ps on a handover stage register
that the derates read 9.4 ps better, and mended them with 9 cells, ending
at +5.19 ps of hold and +20.89 ps of setup.

6. Not done
===========

- The fix was judged on its own reading of OpenRCX's extraction, which
  equals sign-off's SPEF on the same layout, and not by sign-off until the
  release 1.3 runs.
- The hold cells are counted by instance name, so a hold cell that a later
  repair resized stays counted, and one it removed does not.
- Base and 64QAM differ in the padding because of the setup repair's last
  resizing pass before the global route's hold call. Why that pass left so
  many more ends near the margin in the base top was not traced further.
- The derates are Elmore ratios. They do not take in the drivers' own
  delay, which the far-end capacitance also changes, and the residual split
  at the worst end is 9 ps, which the last stage covers.
- The partitions' own flow reads with the router's extraction, and its
  hold repair's padding is treated in Run Record: Area Recovery of the
  64QAM Partition.
