=====================================================================
Run Record: Base Layers With Spare Cells, Release 1.2
=====================================================================

1. Layouts
==========

Both revisions were laid out again in release 1.1's outline, pins, macro
places and grid, with the spare stage of the flow (``SPARES=1``) and the
routed repair's clock wire derate of 1.21 at the top
(``TOP_CLOCK_WIRE_DERATE=1.21``, Run Record: Hold Path of Release 1.1).
The netlists are release 1.1's: synthesis reads the same RTL and
constraints and writes the same files. The partition holds 28 clusters
(476 cells, 66.1 um2) and the top 40 (680 cells, 94.5 um2), as Spare Cells,
sections 2 to 4, lists them. The flow's figures of the final layouts
(runs 111 to 114) are listed in the following table, with release 1.1's
beside them.

==================  ==========  ==========  ===========  ==========  =========
Layout              WNS ps      Hold ps     Overflow     Violations  Util.
==================  ==========  ==========  ===========  ==========  =========
Base partition      +9.1        +6.2        0            0           58.5%
64QAM partition     +6.2        +6.3        0            0           66.6%
Base top            +15.6       +11.7       60 (78)      0           --
64QAM top           +19.0       +13.7       91 (92)      0           --
==================  ==========  ==========  ===========  ==========  =========

Slack is the flow's own reading on its extraction, at SS for setup and FF
for hold. Overflow is the top's global route, with release 1.1's in
parentheses.

2. What the first layouts found
===============================

The first layouts with spares (run 111, not signed off) met timing and
routed clean, but three things had to change.

- The 64QAM partition's whole sign-off failed ``electrical``: the enable
  of the window's stage-5 clock gates in both halves
  (``u_window_west.u_stage5_gate``, ``u_window_east.u_stage5_gate``) read
  0.496 ns of slew against 0.32 ns at SS, and its driver ``_090393_``
  25.46 fF against 23.04 fF. The partition flow had no repair of slew and
  load after the tree. ``8_route`` now runs ``repair_design`` on the
  global routes' estimate, which resized 10 cells and added one buffer
  in the revision and changed nothing in the base.
- A partition input budget of 250 ps for ``config_*`` (review finding
  H5) made synthesis write another netlist. Its layout took about 1,220
  more hold buffers, and the 64QAM partition rose to 66.6% without spares
  (run 112) and 67.0% with them. The budget went back to 400 ps, and
  change C1's partition part was mapped onto the existing write decode
  instead, where it needs no extra time.
- The top's clusters left 30% of its cells more than 20 um from a spare
  (review finding H8). The north channel now holds four clusters over each
  partition, as the south does.

3. Cost of the clock wire derate
================================

The routed repair of the top now reads late clock wires 1.21 times slower.
The repair then inserted 8,343 hold buffers in the base top's first
layout, where the record of the hold path had estimated 110 to 580. The
hold cells of the final layouts are listed in the following table.

=============  ===========  ===========
Top            Release 1.1  Release 1.2
=============  ===========  ===========
Base           7,503        18,505
64QAM          6,737        8,656
=============  ===========  ===========

4. Utilization
==============

The 64QAM partition reads 66.6% routed with its spares and 66.3% without,
against 65.5 to 66.5%, and stands in the pending list with that cause. The
spares are sized from the late changes that the block can need, so they
were not cut to meet the band. The first layout without the slew pass read
66.5%.
