=====================================================================
Inter-Carrier Interference Canceller: Partition Floorplan
=====================================================================

1. Design
=========

The hardened partition ``icic_carrier`` is a rectangle of 114.048 by
178.740 um, placed four times in one row at the top. Its layout is a
mirror image about the north-south axis. The west leakage FIR and its LMS
are placed in the west half and the east ones in the east half, and the
four sample-buffer macros stand in one column on the axis between them.
Samples enter on the south edge, results leave on the north edge and the
decision exchange crosses the west and east edges, so data flows from
south to north and the exchange reaches each half from its own side.

.. image:: images/icic_carrier_placed.png
   :width: 300

2. Outline
==========

The outline is a whole number of placement sites and rows inside a
margin. The figures are listed in the following table.

======================  =====================  ==============================
Figure                  Value                  Derivation
======================  =====================  ==============================
Site, row height        0.054 um, 0.270 um     ASAP7 ``asap7sc7p5t``
Core                    111.888 x 176.580 um   2072 x 0.054 by 654 x 0.270 um
Core margin             1.080 um               4 rows, on every side
Die                     114.048 x 178.740 um   core plus 2 x 1.080 um
Core area               19,757 um2
Macro area              936 um2                4 x 8.36 x 28 um
Cell budget at 66%      12,104 um2             64QAM revision
======================  =====================  ==============================

The cell budget is the core area at the stated utilization less the
macros. Utilization counts standard cells, taps and macros over the core
area. The row count is chosen so that the routed 64QAM revision lands in
its band of 65.5% to 66.5% (section 8). The width of 114.048 um is exactly
264 steps of 0.432 um, where sites and the top's M5 tracks meet, so the
top keeps channels of 9.936 um at a partition pitch of 287 steps and a die
of 2.546 : 1 (Top Floorplan, section 2). The margin keeps the M5 and M6
supply straps, which end at the core, clear of the signal pins on the die
edge.

3. Pins
=======

Every pin is placed by script on a routing track at the die edge, in the
order of the data so that the top's wires run straight into the
partition. The pin plan is listed in the following table.

=====  =====  ====  ==================================================
Edge   Layer  Pins  Order (west to east, or south to north)
=====  =====  ====  ==================================================
South  M5     449   ``sample_data[127:0]``, ``config_valid``,
                    ``config_address``, ``config_data[83:0]``,
                    ``scan_in[3:0]``, ``scan_out[3:0]``,
                    ``sample_valid``, ``rst``, ``clk``, ``scan_en``,
                    ``scan_in[7:4]``, ``scan_out[7:4]``,
                    ``config_data[167:84]``, ``sample_data[255:128]``
North  M5     417   lane by lane, ``result_soft[20l+19:20l]`` then
                    ``result_hard[6l+5:6l]``, with ``result_valid``
                    between lanes 7 and 8
West   M4     194   ``west_out_valid``, ``west_in_valid``, then
                    ``west_out_dec[b]`` and ``west_in_dec[b]`` for
                    ``b`` = 0 to 95
East   M4     194   ``east_in_valid``, ``east_out_valid``, then
                    ``east_in_dec[b]`` and ``east_out_dec[b]``
=====  =====  ====  ==================================================

South and north pins are spread evenly over the edge less 2 um at each
corner (0.25 and 0.26 um apart). Below and above the exchange pins the
top's deskew macros stand upright in the vertical channels, two on each
side, 28.080 um apart, with their pins toward the partition, and the
exchange pins keep 3.0 um from the second macro. Their band therefore runs
from 59.16 um to 119.58 um of the west and east edges, the partition
height less 2 x (2 x 28.080 + 3.0) um, which leaves 60.42 um for 194
pins. The pins stand six or seven M4 tracks apart (0.288 or 0.336 um),
0.31 um on average. Each exchange output is at exactly
the height of the matching input on the opposite edge, so
``east_out_dec[b]`` of carrier N faces ``west_in_dec[b]`` of carrier N+1
across the channel and the top's exchange register sits on a straight
wire. The top reaches M4 and M5 from its own M1 to M7.

4. Macros
=========

The four ``fakeregfile_64x64`` macros (8.36 by 28 um, pins on the west
edge in M4) are placed in one column centred on the north-south axis.
Their placement is listed in the following table, from south to north.

====================  ===========  ======  ================  =========
Instance              Lanes        Orient  Origin (um)       Pins face
====================  ===========  ======  ================  =========
``u_sample_buffer0``  0 to 3       R0      52.866, 32.400    west
``u_sample_buffer2``  8 to 11      MY      52.866, 60.480    east
``u_sample_buffer1``  4 to 7       R0      52.866, 88.560    west
``u_sample_buffer3``  12 to 15     MY      52.866, 116.640   east
====================  ===========  ======  ================  =========

Lanes 0 to 7 enter on the west half of the south edge and leave on the
west half of the north edge, so their buffers face west, and lanes 8 to 15
face east. The sides alternate up the column so that each half's address
and data wires spread over the whole column height. The macro height is
not a multiple of the M4 pitch (0.048 um), and their M4 obstructions
need the wide-metal spacing of 0.072 um between them, so the macros are
stacked 28.080 um (585 pitches) apart. Every pin is then on an M4 track.
The 0.080 um gaps hold no rows.

The column stands on the row nearest the vertical centre that puts the
macros' pins on M4 tracks, with 31.3 um of rows below it and 33.0 um
above it. The input register is placed below it and the subtractor, final
slicer and result registers above it. Placement guides hold the registers
behind ``sample_*`` in a 12 um band along the south edge and those behind
``result_*`` in one along the north edge, because the placer alone left
them about 60 um inside, near the macros and the FIR. Rows are cut
3.0 um from each macro side (pin access on M4) and 1.08 um from the top
and bottom of the column. Every row piece beside the column is about
49 um long, so none is too short for a tap.

5. Power grid
=============

The grid is made of M1 and M2 rails under the cells and of M5 and M6
straps across the core. The partition's supply pins are its M6 straps,
which the top's M7 straps cross. The layers are listed in the following
table.

=====  ==========  ==========  ==========  ==================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==================================
M1     along rows  0.018       0.54        rails, on every row boundary
M2     along rows  0.018       0.54        rails, over M1
M5     vertical    0.120       2.16        straps, offset 1.50 um
M5     vertical    0.120       1.08        over the macros, onto their M4 bars
M6     horizontal  0.288       4.32        straps and supply pins
=====  ==========  ==========  ==========  ==================================

The pitch is that of one net, with VDD and VSS alternating. The macros'
supply pins are M4 bars across their width, reached by the denser M5
straps of a macro grid that joins the core's M6 straps. The core's M5
straps end 3.0 um beside the macros, so that the macros' signal pins stay
free. The static IR-drop share of the partition is 1% of the supply.

6. Taps and layers
==================

Well taps (``TAPCELL_ASAP7_75t_L``) are placed at both ends of every row
piece and every 25 um along it, inside the 30 um that the kit allows. A
row piece that gets no tap from the stock insertion gets one at each end
by script.

Signal nets route on M2 to M6, with M1 for cell pins only. Nothing of the
partition lies above M6, so the top can route M7 over it. Within 30 um of
the west and east edges the partition's signals keep off M6, which holds
only the supply straps there, and the abstract blocks M6 only between
these strips. The top routes the buses of its deskew macros over the
strips, between the straps, out of the vertical channels (Top
Floorplan, section 5). A routing blockage in the layout enforces the
strips, and the flow's check fails on any partition wire on M6 inside
them.

7. Scan
=======

After the floorplan every ``DFFHQNx1`` to ``x3`` is replaced by
``SDFHx1`` to ``x3`` of the same threshold voltage, keeping its ``CLK``,
``D`` and ``QN`` nets. ``SE`` is tied to ``scan_en``, which repair gives a
buffer tree. After the first global placement the flops are cut into eight
vertical strips of equal count, west to east, one chain each. A chain
climbs the west half of its strip and returns down the east half, so it
starts at ``scan_in[k]`` and ends at ``scan_out[k]`` on the south edge.
Chain lengths differ by one flop at most.

``SDFH`` has only ``QN``, so each flop inverts the bit it shifts. A bit
that leaves ``scan_out[k]`` has been inverted once per flop of the chain.
The chains, with their lengths and the order of their flops, are written
to ``scan_chains.txt`` in the build folder for the scan shift simulation.
There is no synchronizer in the partition, so no chain can end on one.

8. Utilization
==============

The release 1.1 layout of the base revision (``TAPS`` = 3, 62,698 cells
and 12,212 flops from synthesis) is listed in the following table, from
the reports of its stages (``6_repair``, ``7_cts`` and ``8_route``).
Timing is the worst of the slow and fast corners in the flow's
constraints, with placement wires estimated before routing and extracted
after it. The macros have a typical view only, so every figure that
involves them is an estimate.

===================  ===========  ========  ========  =========  ===
Stage                Utilization  WNS (ps)  TNS (ps)  Hold (ps)  DRC
===================  ===========  ========  ========  =========  ===
Placed and repaired  54.8%        +12.3     0         n/a        n/a
Clock tree and hold  57.8%        +9.2      0         +10.0      n/a
Routed               58.4%        +8.9      0         +5.2       0
===================  ===========  ========  ========  =========  ===

Hold repair adds 5,823 buffers after the clock tree and 1,430 after
routing. Of the 7,250 in the routed layout, about two thirds lie on the
scan paths between neighbouring flops. Every port is buffered, so no port
meets logic directly.

The outline is sized from the 64QAM revision's routed layout, which must
land in the band of 65.5% to 66.5% (Specification, section 12.3). After
its tap products were redesigned the revision adds 13.4% of synthesized
area to the base (Run Record: 64QAM Revision, Area of the Tap Products),
where the plan assumed 8%, so an outline that puts the revision in its
band puts the base below its 59% to 63%. The routed trials behind the
choice are listed in the Run Record: Outline of Release 1.1, section 3.
In the outline of section 2 the routed 64QAM revision of release 1.1
reads 65.9% and the routed base 58.4% by the project's utilization script
(``scripts/targets.py utilization`` on each ``final.def``), and the base's
miss is listed as pending. With release 1.2's spare cells (28 clusters,
66.1 um2) they read 66.6% and 58.5% (Run Record: Base Layers With Spare
Cells, Release 1.2).

Release 1.0 used 2096 sites by 672 rows (die 115.344 x 183.600 um), where
the base routed at 56.2% and the revision at 63.3%, and it is rebuilt from
its release commit 49047e2 (Run Record: Outline of Release 1.1).
