=====================================================================
Top: Congestion of the First Placement
=====================================================================

1. Result
=========

The placed top overflowed a trial global route by 128,656 tracks, almost
all on M2, M4 and M6. After the changes below the same route overflows by
51, and placed timing meets with +52.0 ps. Every figure comes from
``make top`` and ``make top-congestion`` at the slow corner with the flow
constraints, with the capacity of M2 to M7 reduced by 0.20. The macros
have a typical view only, so the timing figures are estimates.

2. Cause
========

The congested gcells lay along the north channel on M6, at the edge
channels and on the partition edges beside them. Their nets were the
write and read buses of the deskew macros and the buses to the
partitions' south pins. The cell area of the first placement is listed in
the following table by region.

================================  ===============  ===============
Region                            First placement  This placement
================================  ===============  ===============
South channels under partitions   2 um2            3,406 um2
Vertical channels and corners     4,883 um2        1,429 um2
North channel strip               0 um2            56 um2
================================  ===============  ===============

The south channels were empty for two reasons. The release guides of
stage 4 were placement regions over the whole south channel under each
partition, and the router closes a region to every cell outside its
group, whatever the region type. Their groups held only the two dozen
flops of each deskew control. The tap step had also cut the rows again
with its default halo of 2 um, which removed 4,764 um2 of rows: 2 um
beside every partition in the vertical channels, the top eight rows of
each south channel and every row above the macros. The lines of the
route report were these.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              396247        187985           47.44%             7 /  0 / 36398
  M4              411781        212751           51.67%             6 /  0 / 37319
  M6              367065        223358           60.85%             5 /  0 / 46418
  Total          4225429       1746690           41.34%            18 /  9 / 128656

Each carrier's logic stood in the vertical channels beside its partition,
so its 256-bit buses ran along the north channel, where M6 alone crosses
the macros (162 nets at one cut against 137 tracks), and down the
vertical channels to the south pins. The placed WNS of -323.9 ps was the
release decision across the die, which the RTL then pipelined
(commit 788df2d). On that netlist the old floorplan placed at -19.0 ps
and overflowed by 153,948.

3. Fix
======

The regions were removed and the tap halo was set to one row in y and
none in x. The input, sample and configuration registers of each carrier
(2,736 flops) are now placed by script under the partition pins that they
feed and fixed, so their buses to the macros cross the partition straight
on M7. Banks 2 and 3 of each carrier are mirrored (MYR90), which brings
their data pins nearer to the sample pins of their lanes, and the layer
adjustment is set in every stage so that global placement reads it. Design
repair keeps 20% of each slew and load limit in hand. The steps were judged
one by one at global route, as listed in the following table. The netlist
marked before is the synthesis of the RTL before commit 788df2d, and the
last three rows are on commit 7f4ce91, which changed the exchange reset.

=============================================  =======  ==========  =========
Step                                           Netlist  Placed WNS  Overflow
=============================================  =======  ==========  =========
Committed floorplan                            before   -323.9 ps   128,656
Regions removed                                before   -366.0 ps   48,572
and tap halo of one row                        before   -45.8 ps    1,071
the same, routability-driven placement         before   -39.2 ps    986
the same at density 0.60                       before   +15.9 ps    1,345
the same at density 0.80                       before   -145.1 ps   942
Committed floorplan                            788df2d  -19.0 ps    153,948
Regions removed, tap halo of one row           788df2d  +59.1 ps    1,694
and banks 2 and 3 mirrored                     788df2d  +54.3 ps    3,453
Regions removed, halo, registers fixed         788df2d  -119.8 ps   21
and banks 2 and 3 mirrored                     788df2d  +28.3 ps    51
and release regions 20 um wide                 788df2d  +73.8 ps    524
and release regions 30 um wide                 788df2d  +35.9 ps    530
and release regions 50 um wide                 788df2d  +41.4 ps    1,863
Fixed registers, mirrored banks, adjustment    788df2d  +43.1 ps    54
Committed floorplan                            7f4ce91  -63.3 ps    190,298
Final flow without repair margin               7f4ce91  +45.5 ps    53
Final flow                                     7f4ce91  +52.0 ps    51
=============================================  =======  ==========  =========

With the registers fixed but the banks upright, three more seeds of the
placer gave +52.4, +62.9 and -127.5 ps, since carrier 1's release copy
drifted to the centre and drove its macros from there. With the banks
mirrored as well, every draw met (+45.3, +37.5 and +33.3 ps), and the
routed demand fell by 2%. Regions for the release copies kept them home
but crowded the south channels, so they were dropped. Routability-driven
placement and other densities moved the overflow by a quarter at most and
were not kept.

Without the repair margin, seven macro address nets exceeded the slew
limit of 320 ps by up to 68 ps on the global routes, and the slack there
was +9.3 ps. A margin of 10% left one, and 20% left none in the default
draw. In three more draws of the final flow the placed slack was +70.9,
+11.4 and +32.7 ps, the overflow 41, 46 and 55, and three to five such
nets still exceeded the limit by up to 64 ps. A margin of 35% did not clear
them either, so they are left to the repair on global routes.

4. Before and after
===================

The figures of the committed floorplan and of the final one are listed in
the following table. The middle column is the committed floorplan on the
pipelined netlist.

=============================  ==============  ==============  ============
Figure                         First netlist   7f4ce91         Final
=============================  ==============  ==============  ============
Setup WNS, placed              -323.9 ps       -63.3 ps        +52.0 ps
Setup TNS, placed              -11,507 ps      -386 ps         0 ps
Setup WNS, on global routes    not taken       -113.0 ps       +12.3 ps
Setup TNS, on global routes    not taken       -3,866 ps       0 ps
Overflow M2                    36,398          55,815          0
Overflow M3                    3,141           3,480           0
Overflow M4                    37,319          56,700          0
Overflow M5                    2,902           3,199           0
Overflow M6                    46,418          67,744          6
Overflow M7                    2,478           3,360           45
Overflow, total                128,656         190,298         51
=============================  ==============  ==============  ============

The final lines of the route report were these.

::

  M6              365551         76258           20.86%             1 /  0 /  6
  M7             2075409        690341           33.26%             0 /  1 / 45
  Total          4185199       1092975           26.19%             1 /  1 / 51

The 45 on M7 are just under the north edge of the partitions, where the
buses of a macro converge on its data pins.

5. Not checked
==============

Detailed routing, the clock tree and hold were not run. The partition
entered as its abstract without a timing view, so the paths through its
pins are not timed. The macro address nets of section 3 still exceed the
slew limit on global routes in some draws of the placer. The release
copies of carriers 1 and 4 stand in the vertical channels toward the
centre of the die. ``make top-check``
passes, and ``make top-early`` gave SIGNOFF PARTIAL with its five checks
passed.
