=====================================================================
Inter-Carrier Interference Canceller: Integration
=====================================================================

1. Design
=========

The canceller is one hard block, ``icic_top``, placed between the four
per-carrier equalizers and the FEC demapper. It contains four copies of the
hardened partition ``icic_carrier`` in one row, carriers 1 to 4 from west
to east, with the top's logic and 16 memory macros in the channels between
them. Samples and packets enter on the south edge and results leave on the
north edge, each group in carrier order. The die is 511.056 by 203.580 um
(Inter-Carrier Interference Canceller: Top Floorplan, section 2), and its
outline is frozen (Specification, section 12.3). The base revision (QPSK and 16QAM) and the 64QAM
revision share the outline, the pins and the power grid, so either can be
dropped into the same place in the chip.

The block's behaviour at its ports is fixed by the Inter-Carrier
Interference Canceller: Specification and stated cycle by cycle in the
Inter-Carrier Interference Canceller: Interface. This document covers what
the chip must provide around the block.

2. Hand-off
===========

2.1 Views
---------

The views handed to chip integration are listed in the following table.
Each level has its own set, so the partition can also be reused alone.

=========  ==========================================  ===========================================
View       Files                                       Content
=========  ==========================================  ===========================================
GDS        ``icic_top.gds``, ``icic_carrier.gds``      the top merged with the four partitions,
                                                       and the partition alone
LEF        ``icic_top.lef``, ``icic_carrier.lef``      abstracts with signal and supply pins
Liberty    ``icic_top_CORNER.lib``,                    timing views, one per corner, each written
           ``icic_carrier_CORNER.lib``                 in a session of its own
Netlist    ``icic_top.v``, ``icic_carrier.v``          routed netlists with scan stitched, without
                                                       fill, decap and tap cells
SPEF       ``icic_top_CORNER.spef``,                   extracted parasitics per corner
           ``icic_carrier_CORNER.spef``
SDC        ``icic_top_MODE.sdc``,                      constraints of ``func`` and ``shift``
           ``icic_carrier_MODE.sdc``                   (section 3), written on the routed layout
=========  ==========================================  ===========================================

2.2 Building the views
----------------------

``make handoff`` collects both levels into ``build/handoff/base/``
(``HANDOFF_DIR``). For each level it first checks that the layout flow
has left its final DEF and GDS, its abstract and its three timing views,
and the top also needs the partition's abstract and timing views. It then
copies the GDS, the abstract and the timing views, and writes the netlist,
the parasitics and the constraints of each mode from the final DEF. Each
written SDC holds the reference register of every port budget and needs
neither the margins file nor the budget helper. The views are taken as the
flow left them and are not rebuilt, so ``make carrier carrier-views`` and
``make top`` must run first.

Both levels are tried in one run, and the target fails while any view is
missing, after naming every missing file.

A timing view written with several corners loaded takes the slow corner's
clock-to-output in the fast view too, which would hide hold misses at the
level that reads it. ``make check-views`` therefore fails unless each
output's clock-to-output, at the smallest slew and load, rises strictly
from the fast view through the typical to the slow one. On the views of
the 56c8ca9 layouts it passed on all 619 timed outputs of the partition
(``result_valid`` 169.0, 210.3 and 282.6 ps) and all 1,704 of the top,
and it fails when the slow view is copied as the fast one. The last run, on the layouts
of commit 56c8ca9 (the partition's unchanged since f00c5b2), wrote the
full set of both levels.

2.3 The 64QAM revision
----------------------

The 64QAM revision is built as a patched copy of the frozen base, whose
RTL and scripts stay unchanged. Its targets are listed in the following
table.

=================  =====================================================================
Target             Action
=================  =====================================================================
``qam64-src``      copies the RTL, testbenches, models and design files into
                   ``build/qam64/src/`` and applies the RTL and testbench patches of
                   ``eco/qam64/``
``qam64-bench``    validates the revision's sign-off configurations of both levels and
                   runs their design, testbench and mutant checks on the copy
``qam64-synth``    synthesizes both levels of the copy into ``build/qam64/synth/``
=================  =====================================================================

The revision's sign-off configurations include the same locked limits as
the base. Its partition was laid out by the base's partition flow inside
the base outline as a trial (Run Record: 64QAM Revision, Trial Synthesis
and Benches, section 5). The revision has no layout target of its own yet,
so its layout, its sign-off and its hand-off views are still to come.
``HANDOFF_DIR`` and the layout folders are make variables, so the
revision's views can be collected beside the base's under the same file
names.

The corners are listed in the following table. Parasitics are extracted
with the platform's one set of extraction rules at every corner.

=========  =================================
CORNER     Library
=========  =================================
slow       SS, 0.63 V, 100 C
typical    TT, 0.70 V, 25 C
fast       FF, 0.77 V, 0 C
=========  =================================

The 32 memory macros are ``fakeregfile_64x64``, whose kit view has a
Liberty for the typical corner only and no layout. Their cells in the GDS
are empty and must be replaced by the real memory at chip assembly. Every
timing figure through a macro carries a 10% derate on that typical view
and is an estimate.

3. Clocks and modes
===================

The block's clocks are listed in the following table. There are no
asynchronous clocks, and ``test_mode`` is static in every mode.

============  ========  ===========  =====================================
Clock         Period    Frequency    Use
============  ========  ===========  =====================================
``clk``       0.714 ns  1.4 GHz      every register in ``func``
``scan_clk``  5.0 ns    200 MHz      every register when ``test_mode`` is
                                     1, through the root multiplexer
============  ========  ===========  =====================================

The modes are listed in the following table.

=====  =============  ===========  ============  ========================
Mode   ``test_mode``  ``scan_en``  Clock         SDC
=====  =============  ===========  ============  ========================
func   0              0            ``clk``       ``icic_top_func.sdc``
shift  1              1            ``scan_clk``  ``icic_top_shift.sdc``
=====  =============  ===========  ============  ========================

The delays outside the block that its constraints allow for are listed in
the following table. They count from the mean clock arrival at the
block's registers, and the block's own insertion delay is in its Liberty
views. Every port is taken as driven by ``BUFx4_ASAP7_75t_L`` and as
driving 5 fF. The derivation is in the Inter-Carrier Interference
Canceller: Timing Constraints, section 3 (Top port budgets).

==============  ======  ===================  ===================
Ports           Mode    Input delay          Output delay
==============  ======  ===================  ===================
``eqN_*``       func    285 ps
``fecN_*``      func                         357 ps
other ports     func    285 ps               357 ps
every port      shift   40% of the period    40% of the period
==============  ======  ===================  ===================

4. Reset
========

``rst_n`` is asserted low and is synchronized inside, so it can be driven
from any clean source. It must stay low for at least 2 cycles of ``clk``
with the clock running. A one-cycle pulse is filtered out. The first word
is accepted in the third cycle after the last low cycle of ``rst_n``, and
the cycle of every effect is given in the Interface, section 8 (Reset). In
``shift`` mode ``test_mode`` holds the internal reset inactive, so the
block must be reset after a scan session before functional use. After
every reset the outputs stay invalid until the equalizers send an
alignment event (section 5).

5. Equalizer obligations
========================

The equalizers drive ``eqN_valid``, ``eqN_packet`` and ``eqN_data`` of
their carrier with no backpressure. A configuration packet takes a cycle
of its own and never replaces a sample word. The rules that the
equalizers must keep are listed in the following table, with what happens
when one is broken.

===============================  ======================================  ======================================
Rule                             Limit                                   When broken
===============================  ======================================  ======================================
alignment events                 on all four carriers before the same    no release until all four carriers
                                 symbol, with a new event number each    are armed with one number
                                 time (modulo 256)
repetition of alignment events   at least once every 4096 words          a carrier armed with an older event
                                                                         waits for the next one
spacing of alignment events      at least 64 words                       not stated by the specification
skew between carriers            at most 56 words from the same event,   overflow, unreleased words are lost
                                 one cycle per packet included           and the carriers realign at the next
                                                                         event
packets not yet applied          at most 8 per carrier                   a packet that finds 8 queued is
                                                                         discarded
spacing of packets               at least 8 cycles on one carrier        queued while there is room
modulation code                  0 or 1, and also 2 in the 64QAM         the packet is discarded
                                 revision
===============================  ======================================  ======================================

A packet applies from the next sample word of its own carrier, and the
block applies it at that symbol whatever the skew. Packets sent with no
sample word between them apply from consecutive words, in the order sent.
A packet sent while the carrier is not aligned applies before the first
word that leaves after the next alignment, and release waits until every
such packet has been handed over. The packet format and the tagging rule
are given in the Interface, section 5 (Configuration packets).

6. FEC side
===========

``fecN_valid`` qualifies each result word, and there is no backpressure,
so the FEC demapper must take a word from every carrier in every cycle in
which ``fecN_valid`` is high. Word ``k`` of all four carriers leaves in
the same cycle, and the four ``fecN_valid`` are equal. ``fecN_soft`` and
``fecN_hard`` are zero while ``fecN_valid`` is low. The outputs come from
the partitions' result registers through buffers in the north channel,
with no register at the top.

``fecN_valid`` is low from reset until all four carriers are aligned and
release has started. After an overflow it falls once the words released
before the overflow took effect have left, and stays low until the
carriers are aligned again.

7. Scan
=======

The block has 36 scan chains, 8 in each partition and 4 in the top, each
on its own bit of ``scan_in`` and ``scan_out``. Bits ``8(N-1)+7`` to
``8(N-1)`` belong to carrier N and bits 35 to 32 to the top, and no chain
crosses a partition edge. Every scan port is placed on the south edge.
Shift runs at 200 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en``
high. The clock gates pass the clock while ``scan_en`` is high. A chain
can invert from ``scan_in`` to ``scan_out``, because the kit's scan flop
has only an inverted output. The chains are stitched after placement, so
their lengths come with the routed netlist. In ``func`` each ``scan_out``
bit carries the last flop of its chain, so its value is not specified.

8. Power
========

The block's supply nets are ``VDD`` and ``VSS``. Its supply pins are the
top's M9 straps over their full length, which stand for a bump array, and
the chip's bumps must land on them. M8 and M9 carry only the block's
power grid, and its signals are routed on M1 to M7. Inside, M7 straps
cross each partition's M6 supply pins.

Static IR drop is at most 3% per rail from the M9 straps to any cell,
shared as 2% at the top and 1% in each partition. Every memory macro is
counted at 4 mW, and the top counts each partition at the power of the
partition's own sign-off run. The drop from the chip's supply to the M9
straps is not part of this budget. The partition's sign-off run measured
128.7 mW in the testbench's workload, with a static drop of 0.58% of the
supply. The top's power and drop have not been measured yet.

9. Latency
==========

The latencies are listed in the following table, for a word that the
last of the four carriers delivers in cycle ``L``.

=============================================  ============  =====================
Path                                           Cycles        Limit
=============================================  ============  =====================
``eqN_data`` to ``sample_data`` (top input)    5             none
``eqN_data`` to ``fecN_soft``                  17            none
partition ``sample_data`` to ``result_soft``   12            13
=============================================  ============  =====================

A word can leave later than 17 cycles only when release starts with words
already waiting. Words are then released one a cycle, and each waits
behind the one before it until a cycle in which no carrier delivers a
word. Packets never delay a word. Upstream carrier-phase recovery takes the
hard decisions, so the 13-cycle partition limit cannot grow.
