=====================================================================
Inter-Carrier Interference Canceller: Partition Floorplan
=====================================================================

1. Design
=========

The hardened partition ``icic_carrier`` is a rectangle of 115.344 by
183.600 um, placed four times in one row at the top. Its layout is a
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

======================  =====================  ========================
Figure                  Value                  Derivation
======================  =====================  ========================
Site, row height        0.054 um, 0.270 um     ASAP7 ``asap7sc7p5t``
Core                    113.184 x 181.440 um   2096 sites by 672 rows
Core margin             1.080 um               4 rows, on every side
Die                     115.344 x 183.600 um   core plus margins
Core area               20,536 um2
Macro area              936 um2                4 x 8.36 x 28 um
Cell budget at 66%      12,618 um2             64QAM revision
======================  =====================  ========================

The cell budget is the core area at the stated utilization less the
macros. Utilization counts standard cells, taps and macros over the core
area. The outline is sized so that the routed 64QAM revision stays under
66% (section 8). The margin keeps the M5 and M6 supply straps, which end at the
core, clear of the signal pins on the die edge.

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
corner (0.25 and 0.27 um apart). The exchange pins are spread over the
band from 59.16 um to 124.44 um of the west and east edges (0.34 um
apart). Below and above this band the top's deskew macros stand upright
in the vertical channels, two on each side, each 28.08 um high, with their
pins toward the partition, so the band starts 3 um above the second
macro. Each exchange output is at exactly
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
``u_sample_buffer0``  0 to 3       R0      53.514, 36.720    west
``u_sample_buffer2``  8 to 11      MY      53.514, 64.800    east
``u_sample_buffer1``  4 to 7       R0      53.514, 92.880    west
``u_sample_buffer3``  12 to 15     MY      53.514, 120.960   east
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
macros' pins on M4 tracks, with 35.6 um of rows below it and 33.6 um
above it. The input register is placed below it and the subtractor, final
slicer and result registers above it. Placement guides hold the registers
behind ``sample_*`` in a 12 um band along the south edge and those behind
``result_*`` in one along the north edge, because the placer alone left
them about 60 um inside, near the macros and the FIR. Rows are cut
3.0 um from each macro side (pin access on M4) and 1.08 um from the top
and bottom of the column. Every row piece beside the column is about
50 um long, so none is too short for a tap.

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

The layout of the base revision (``TAPS`` = 3, 62,698 cells and 12,212
flops from synthesis) is listed in the following table. Timing is the
worst of the slow and fast corners in the flow's constraints, with
placement wires estimated before routing and extracted after it. The
macros have a typical view only, so every figure that involves them is an
estimate.

===================  ===========  ========  ========  =========  ===
Stage                Utilization  WNS (ps)  TNS (ps)  Hold (ps)  DRC
===================  ===========  ========  ========  =========  ===
Placed and repaired  52.7%        +10.9     0         n/a        n/a
Clock tree and hold  55.6%        +16.1     0         +10.0      n/a
Routed               56.2%        +12.0     0         +7.3       0
===================  ===========  ========  ========  =========  ===

Hold repair adds about 5,900 buffers, more than half of them on the scan
paths between neighbouring flops. Every port is buffered, so no port
meets logic directly.

The outline was sized from the 64QAM revision's routed layout, as the
Specification (section 10) requires. In the first outline (115.992 by
186.300 um) the base revision routed at 55.2% and the 64QAM revision at
63.4%, and in a trial outline of 2072 sites by 670 rows the 64QAM revision
routed at 66.4%, over the limit. The outline of section 2 is 1.5% larger
than that trial, which puts the 64QAM revision near 65.6% and the base
revision at 56.2%. The plan's 61% for the base revision assumed that the
64QAM revision adds 8% of area, and it adds 16.8% of synthesized area,
so the two figures cannot both hold. The 66% limit of the final revision
decides the outline.

The revision's tap products were later redesigned, and it now adds 13.4%
of synthesized area (Run Record: 64QAM Revision, Area of the Tap
Products). It routes at 63.3% in this outline, below the final revision's
band of 65.5% to 66.5%. An outline of 2048 sites by 659 rows puts it at
66.4% and the base at 58.7%, but the top was not closed in that outline,
so this outline stays frozen (Run Record: Partition Outline From the
64QAM Revision).
