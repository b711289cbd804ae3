=====================================================================
Inter-Carrier Interference Canceller: Spare Cells
=====================================================================

1. Design
=========

From release 1.2 the base layers of both levels hold spare cells, so that
a late change of function can be made in metal only. The spares are
placed in clusters spread over the partition's logic and along the top's
channels. Each cluster is a fixed set of small gates, two scan flops and
one tie cell that holds every spare input low. A change reconnects spare
inputs from the tie net to the design's nets and a spare output to the
loads that it takes over, and reroutes only those nets. The cells, their
places and the fill stay as they are.

The spares are added by the flow's spare stage (``SPARES=1``) in the base
and in the 64QAM revision's ECO flow alike, at the same places, so a
change drawn for one revision finds the same cells in the other.

2. Cluster
==========

The cells of one cluster are listed in the following table. Every cell is
from the LVT library, at drive x1 or more, since the flow keeps the
weaker xp sizes out of the design. The kit's libraries have no two-input multiplexer, so a
multiplexer is built from an AOI22 and an inverter.

==============  =====  ===========  ==========================================
Cell            Count  Width (um)   Use
==============  =====  ===========  ==========================================
INVx2           2      0.216        inversions, the select of a multiplexer
BUFx4           1      0.378        a net that a change extends by 20 um
NAND2x1         2      0.324        AND and OR terms
NOR2x1          2      0.324        AND and OR terms
NAND3x1         1      0.594        three-input terms, decodes
NOR3x1          1      0.594        three-input terms, decodes
AOI21x1         1      0.432        a term added to an existing enable
OAI21x1         1      0.432        a term removed from an existing enable
AOI22x1         1      0.540        a multiplexer with an inverter
OAI22x1         1      0.540        two OR terms
XOR2x1          1      0.648        a compare bit, a polarity change
SDFHx1          2      1.350        a new state bit or a delayed copy
TIELOx1         1      0.162        the cluster's tie net
==============  =====  ===========  ==========================================

A cluster holds 14 gates, 2 flops and a tie cell, 17 cells over 8.748 um
of row (2.362 um2). The two flops take the level's functional clock at
its root, ahead of the clock gates, so the tree builder balances them
with the registers around them and a change that uses one changes no
clock wire. Their D, SI and SE inputs are tied low, so they stay out of
the scan chains. A flop that a change uses is therefore not scan-tested,
and the change's record says so. The clock at the root is the net of the
``clk`` port in the partition. At the top it is the output net of the
clock multiplexer, which the flow finds as the one cell that both clock
ports drive.

Every gate input and every flop input but the clock is on the cluster's
tie net. Outputs are left open. The gates are marked dont_touch, so that
timing repair neither sizes nor removes them. The flops are not marked,
because the tree builder refuses a dont_touch sink. The tie cell and the
tie net are marked as well. Without the mark on the net, the top's
repair, which holds every net to a fanout of 24, moved the flops' inputs
behind a buffer of the tie net. The database refuses to connect or
disconnect a pin of a dont_touch cell or net, so a change lifts the mark
from the spares and the tie net that it rewires before it rewires them.

3. Sizing
=========

The spares are sized from the late changes that this block can need, not
from its utilization. Such a change is a rule of the specification at one
place in the logic: a configuration rule in the parser, the queue, the
configuration unit or the settings pipeline, a flag in the deskew or
release control, or a bit of the slicer, window or LMS control. Each
takes one decode or compare of up to four bits, an AND or OR term into an
existing enable or next-state input, an inversion or a multiplexer, and
at most one new state bit, that is 3 to 8 gates and 0 to 1 flop at one
place. A cluster holds two such changes. A change that spans a unit
(such as one rule in all four queues of the top) takes one cluster beside
each copy.

The clusters are spread so that most cells of the level's logic lie within
about 20 um of one. At the slow corner a spare gate of the cluster that
drives 20 um of M2 to M4 and two loads adds about 25 to 35 ps to a path,
which the changed paths must find in their slack. The reach on the base
layouts of release 1.2 (``scripts/spare_reach.py`` on each final DEF) is
listed in the following table. The top's farthest cells stand in the
vertical channels beside the deskew macros, away from the exchange band.

==========  =======  ==========  ==========  ==========  ===============
Level       Cells    Median      90%         Farthest    Beyond 20 um
==========  =======  ==========  ==========  ==========  ===============
Partition   73,619   12.9 um     20.5 um     26.7 um     11.6%
Top         49,445   11.2 um     20.1 um     60.5 um     10.2%
==========  =======  ==========  ==========  ==========  ===============

4. Placement
============

The clusters are listed in the following table, by level.

==========  ========  =====================================================
Level       Clusters  Places
==========  ========  =====================================================
Partition   28        a grid of 4 columns by 7 rows over the core, the
                      columns at 1/8, 3/8, 5/8 and 7/8 of the width, so
                      no cluster stands in the macro column on the axis
Top         40        16 in the south channel (4 under each partition,
                      beside the input registers, parsers, queues and
                      handover registers), 16 in the north channel (4
                      over each partition, beside the queue entries and
                      the handover's stage), 2 in the exchange band of
                      each inner vertical channel and 1 in each edge
                      channel
==========  ========  =====================================================

The top's points are taken from the partitions' boxes. The south and
north points lie at the middle of the channel's height, and the vertical
channels' points at the middle of the channel's width, in the band of the
partitions' exchange pins (59.33 to 119.45 um of their height). Clusters
are numbered row by row from the south-west in the partition, and at the
top from 00 to 15 in the south channel, 16 to 31 in the north channel and
32 to 39 in the vertical channels, each group from west to east.

Each cluster is placed around its point after global placement, in three
rows, and the detailed placer legalizes it with the rest. The spare cells
are then placed like any other cell and keep their places through the
tree, routing and repair. The stage that legalizes them writes
``reports/spares.rpt`` in the level's build folder, with each cluster's
point and the distance of its farthest cell. On release 1.1's databases
the distances were those in the following table, for the base and the
64QAM revision of release 1.2. The edge channels' bands also hold the tie
cells of the outer partitions' unused exchange inputs, so their clusters
spread over up to 9 um of height.

==========  ================  ===================
Level       Farthest cell     Mean of clusters
==========  ================  ===================
Partition   2.4 / 3.0 um      2.1 / 2.3 um
Top         9.0 / 7.6 um      2.6 / 2.6 um
==========  ================  ===================

Distances are taken in x plus y, from the point to each cell's centre.

The share of the spares is listed in the following table.

==========  =====  ==========  ===========  ===========================
Level       Cells  Area (um2)  Cell share   Area share
==========  =====  ==========  ===========  ===========================
Partition   476    66.1        0.65% of     0.33% of the core
                               73,619       (19,757 um2)
Top         680    94.5        1.38% of     0.69% of the row area
                               49,445       (13,677 um2)
==========  =====  ==========  ===========  ===========================

The cell shares are of the logic cells of release 1.2's routed base
layouts, without taps, fill and spares.

5. Finding and counting the spares
==================================

Spare instances are named ``spare_<cluster>_<kind>_<index>``, for example
``spare_07_nand2x1_0``. The tie cell is ``spare_<cluster>_tielox1_0`` and
drives the net ``spare_<cluster>_tie``. The cell does not take the net's
name, because a Verilog netlist cannot hold an instance and a net of one
name. A script finds the spares by that pattern and takes a spare as
unused while every one of its inputs but a flop's clock is on its
cluster's tie net. It picks the unused spare of the kind it needs that is
nearest to the logic that the change joins.

The utilization check counts the spares as standard cells, like any other
cell, and reports their count and area on a line of their own, so that
the utilization with and without them can be read. The 64QAM partition
must stay within 65.5 to 66.5% with its spares counted.

The scan checks take a flop named ``spare_*`` whose SE is driven by a tie
cell as a spare and leave it off the chains. Any other flop off a chain
still fails them.

6. Pin access
=============

A spare is of use only while a later change can still reach its pins. The
base route does not know which outputs a change will take, and it can run
other nets over every way into an open output. In release 1.2 this shut in
``spare_13_nor2x1_1/Y`` on the 64QAM revision's top, where change C1 is
made. The router found no access point for it (DRT-0073), and the change
avoids that spare (``C1_AVOID_top``).

6.1 Check
---------

``make check-spare-pins`` reads the routed database of both levels of both
revisions and fails, naming each pin, when a spare pin cannot be reached.
A pin is reachable when at least one of the access points that the
router's own ``pin_access`` finds for it is open. An access point is open
when both of the following hold:

- the router's access via at the point (VIA12 for every spare) stands
  clear of every shape of another net by the minimum spacing of each of
  its layers, and
- the via's M2 pad can leave, either by one track pitch of M2 to the east
  or west or by a stacked VIA23, clear in the same way.

The shapes of other nets are their routed and special wires, the pins and
obstructions of other cells, and blockages. The spare's own cell is left to
``pin_access``, which judges its access points against it. The check
covers every input and output of every spare but the tie cell, that is 55
pins a cluster. A flop's clock, and any pin that a change has already
wired, keep their nets and are not checked. Because ``pin_access`` passes
over a pin without a net, each open output is given a net of its own in
the check's session, which is never saved.

Every gate input, and a flop's D, SI and SE, is on the cluster's tie net,
whose own wire reaches the pin through one of its access points. The tie
net's shapes are not counted as a blockage for any pin of the cluster. A
change that takes a spare moves at least one of its inputs off the tie
net, and the metal-only stage then removes the tie net's wires and routes
it again, so the access point that the tie wire held is free for the
change. The router keeps every other net clear of the tie wire, so that
access point stays open, and no input was found shut in on any layout.

The layouts are named by the make variables in the following table, each
under ``SPARE_PINS_ROOT`` (default ``build``), which can point at another
build.

============================  ====================================
Variable                      Default
============================  ====================================
``SPARE_PINS_carrier``        ``$(SPARE_PINS_ROOT)/carrier/8_route.odb``
``SPARE_PINS_top``            ``$(SPARE_PINS_ROOT)/top/8_eco.odb``
``SPARE_PINS_qam64_carrier``  ``$(SPARE_PINS_ROOT)/qam64/carrier/8_route.odb``
``SPARE_PINS_qam64_top``      ``$(SPARE_PINS_ROOT)/qam64/top/8_eco.odb``
============================  ====================================

Each layout's report, with every pin, its access points, the open ones and
the nets that block the rest, is written to ``build/checks/spare_pins/``.
``make check-spare-pins-selftest`` covers one spare output of the base
partition with a new net's wire on every M2 track across the cell, and
gives a missing database. Both must fail. ``make check-spare-pins-route``
asks the router itself about one output (``SPARE_PINS_DB``,
``SPARE_PINS_OUTPUT``, ``SPARE_PINS_INPUT``): it routes a net from that
output to an input of another spare, with every other net held as the
metal-only stage holds them, and fails where the router finds no access
point.

6.2 Opening shut outputs
------------------------

With ``SPARE_PIN_ACCESS=1`` the flow opens every spare output that the
level's last route shut in, after the partition's detailed route and after
the top's routed repair. It applies a simpler form of the rule above to
the routed wires alone. An output counts as open while one of its access
points has the via's cut and pad clear of other nets' wires, and one M2
track pitch clear to the east or the west. For each shut output the flow
takes the access point whose blockers are all routed signal nets, the
fewest of them and then the one nearest the pin's middle. It puts a
keep-out on M2 over the via's pad and one pitch to each side (72 by 18 nm),
removes the wires of those nets and routes them again around it. This is
repeated up to three times, and the keep-outs then come off. Every other
wire, every cell and the fill stay as routed, so a level with no shut
output keeps exactly the layout of the default flow. The inputs need no
repair, for the reason given above. The spares keep their number, kinds
and cluster points, and their places from the spare stage on. The routed
repair of the top legalizes around the cells that it adds and moves some
spares by a few sites, with the option or without it.

A first form of the option put the same keep-out over one access point of
every open output before the route, 448 in the partition and 640 at the
top. It kept every output open too, but changed the routing of the whole
partition and, through its timing views, the top's placement, and the
64QAM top then missed setup by 15.1 ps (Run Record: Spare Pin Access).

The check's figures on release 1.2's layouts, and on the layouts routed
with ``SPARE_PIN_ACCESS=1``, are listed in the following table. Each level
holds 448 (partition) or 640 (top) open outputs.

================  =================  ===========  ===========  ================  =========================================
Layout            Routing            Pins         Open points  One open point    Shut in
================  =================  ===========  ===========  ================  =========================================
Base partition    release 1.2        1,540        11,438       12                none
Base top          release 1.2        2,200        16,214       18                ``spare_03_xor2x1_0/Y``, ``spare_14_xor2x1_0/Y``
64QAM partition   release 1.2        1,540        10,642       19                ``spare_15_xor2x1_0/Y``
64QAM top         release 1.2        2,200        16,209       19                ``spare_11_xor2x1_0/Y``, ``spare_13_nor2x1_1/Y``
Base partition    outputs opened     1,540        11,438       12                none
Base top          outputs opened     2,200        16,234       20                none
64QAM partition   outputs opened     1,540        10,645       20                none
64QAM top         outputs opened     2,200        16,268       13                none
================  =================  ===========  ===========  ================  =========================================

The base partition had no shut output and keeps release 1.2's layout. The
base top opened its two outputs by routing one net each again, and the
64QAM partition its one. The 64QAM top had none shut after its own route.

The router agrees with the check. A net from each of the five outputs
found shut in on release 1.2's layouts to an input of the same cluster,
routed with every other net held as the metal-only stage holds them,
stopped with DRT-0073 on that output. The same net from
``spare_13_nor2x1_1/Y`` on the base top, where the check finds that output
open, was routed, and so were nets from three outputs with a single open
point and from the three outputs that the option opened. The record of
these runs is Run Record: Spare Pin Access.
