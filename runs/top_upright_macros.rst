======================================================================
Run Record: Top, Upright Deskew Macros and Routing over the Partitions
======================================================================

1. Cause
========

The top's detailed route of run 16 left 12,722 violations, 12,616 of them
at the pins of the 16 deskew macros, which were turned in the north
channel. A turned macro has its M4 pins in one row along the layer,
0.096 um apart, and a via onto such a pin with the minimum area of M4
needs 0.108 um. The fault lies in the macro's orientation, so the macros
now stand upright in the vertical channels with their pins toward the
partition, the second arrangement of the plan. The partition's exchange
pins were moved into a band between the macros to make room for them.

2. Trials
=========

Each trial was judged on the global route of the top, on the same
netlist, with the partition's abstract of the time. The runs are listed
in the following table, in the order in which they were made. Setup is at
SS with the flow's constraints, placed and on the global routes.

====  ==============================================  =========  =========  ==========
Run   Change                                          Placed ps  Routes ps  Overflow
====  ==============================================  =========  =========  ==========
a     upright macros, two below and two above the     --         -231.5     31,643
      exchange band, band open to all logic
b     band fenced for the exchange registers,         -194.3     -391.6     82,299
      edge bands blocked
c     outer macros at the die edges                   -160.9     -398.5     12,961
d     as b, macros within the partition's height      -7.0       -451.7     18,024
e     partition leaves M6 to the top everywhere       +50.0      -256.2     4
      (partition signals on M2 to M5)
f     partition leaves M6 to the top on 15 um strips  -154.5     -169.4     9,483
g     strips of 30 um                                 -87.9      -67.3      31
====  ==============================================  =========  =========  ==========

In trial a the overflow stood at the cuts across the vertical channels
beside the macros, up to 450% of the tracks. Each lower or upper pair of
macros sends about 280 data, address and clock nets through a channel of
9.936 um, where M5 and M7 over a macro and M3 in the 1.5 um beside it
give about 300 tracks at the layer adjustment, so any other logic in the
band between the pairs overflowed them. Fencing the band for the exchange
registers (trial b) moved the rest of the top's logic into the north
channel, whose nets to the south channel could cross the partitions only
on M7, and the overflow rose. With the outer macros at the die edges
(trial c), the macros' buses and the south channel's own wires had only
M6 over the macros in the channel corners. Trial d kept the macros within
the partition's height and the band fenced, and placed well, but the
cuts beside the macros still overflowed.

The vertical channels cannot carry the macros' buses alone, and the
partitions block M1 to M6. In trial e the partition's signals were held
to M2 to M5 and its abstract blocked M6 nowhere but at its straps, so the
top could leave the channels sideways on M6 over the partition and turn
onto M7. The global route then overflowed by 4 tracks, but the
partition's routed setup fell to -19.3 ps without M6. The partition
therefore keeps its signals off M6 only within 30 um of its west and east
edges (trial g), where the top needs it, and its routed setup stays at
+12.0 ps.

3. Placement and clock tree
===========================

With the macros in the vertical channels, the south channel cannot hold
the top's logic. The address and data entries of each packet queue, with
the one-hot head select and the head multiplexer, are placed in the north
channel over their partition, and every other register of the queue and
the carrier's deskew control in the south channel under it. Two RTL
changes followed from the reports of these runs, each with the same
function:

* Each queue entry's tag got a clock gate of its own. The tags stand with
  the queue's control, and with one gate per entry they hung on a branch
  across the partition; the pop then missed by 91 ps on the global routes.
* The head multiplexer is driven by a one-hot copy of the read pointer
  (``head_select``). Synthesis had shared the pointer's decoder between
  the tag compare in the south channel and the multiplexer in the north
  channel, and the pop path crossed the partition twice (-114.7 ps
  placed).

The deskew macros get one clock buffer for each half of a channel, at the
end of the exchange band beside them. The tree builder may copy clock
gates, and after the tree each gate whose enable misses gets buffers ahead
of its clock pin until the check passes or its registers would fall 40 ps
behind the mean arrival. The tree otherwise clocks a gate ahead of its
registers by its own branch, up to 210 ps, and the gating checks of the
handover and queue gates missed by up to 134 ps.

The release copies were first held under the whole of their partition.
They then crowded the south channel's corner between carriers 1 and 2
with the buses that the copies exchange, and detailed routing left 1,482
violations there (656 end-of-line keep-outs and 319 shorts, on M2 and
M4). Left free, a release copy was placed under another partition and
the pop missed by 380.8 ps. They are now held under the middle three
fifths of their partition.

4. Result
=========

The layout of commit 019d705 routed with no violation, and the routed
repair stage closed its timing. Its first whole sign-off run then failed
the top's IR drop (12.4% VDD, 26.5% VSS), the port skew at one chain's
last register, one slew 1.5 ps over its limit, and the func timing of
the scan ports, which the flow's constraints had timed on ``scan_clk``
alone. The grid, the rows, the chain ends and the constraints were
changed for them (commit 1804cb7), and that layout is the one of the
table below; its sign-off is recorded in the Run Record: Top Sign-off. The figures against the first routed top
(run 16) are listed in the following table, with the flow's constraints
at SS for setup and FF for hold.

==============================  ====================  ====================
Figure                          Turned macros         Upright macros
==============================  ====================  ====================
Die                             513.000 x 206.280 um  511.056 x 203.580 um
Router violations               12,722                0
Setup WNS, routed               -40.1 ps              -41.1 ps
Setup WNS, after routed repair  not run               +1.40 ps
Hold WNS, after routed repair   not run               +10.1 ps
Partition setup, routed         +6.8 ps               +12.0 ps
==============================  ====================  ====================

5. Not checked
==============

The trials of section 2 ran on the netlist and abstract of their time and
were stopped at the global route, so their figures compare floorplans, not
final timing. The 0.10 capacity reserve of the global route was left as it
was. Whether the top would also route with the partition's M6 strips
narrower than 30 um was not tried beyond the 15 um of trial f.
