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
