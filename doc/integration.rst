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
north edge, each group in carrier order. The die is 505.872 by 198.720 um
(Inter-Carrier Interference Canceller: Top Floorplan, section 2), and its
outline is frozen (Specification, section 12.3). Release 1.0 used a die
of 511.056 by 203.580 um, with partitions of 2096 sites by 672 rows
(115.344 x 183.600 um), and is rebuilt from its release commit 49047e2
(Run Record: Outline of Release 1.1).

The block comes in two revisions. The base revision handles QPSK and
16QAM, and the 64QAM revision adds modulation code 2. The revision is an
ECO inside the base's frozen floorplan at both levels, so it has the same
die, partition outline, pins, macro places and power grid, and either
revision can be dropped into the same place in the chip.

The block's behaviour at its ports is fixed by the Inter-Carrier
Interference Canceller: Specification and stated cycle by cycle in the
Inter-Carrier Interference Canceller: Interface. This document covers what
the chip must provide around the block.

2. Revisions
============

Both revisions have the same port names, widths, pins and latencies. The
64QAM revision uses the magnitude bit ``m[1]`` of every decision rail,
which the base revision never sets. A hard lane ``l`` is
``{I[2:0], Q[2:0]}`` at bits ``6l+5:6l`` of a decision word, so ``m[1]``
is bit ``6l+4`` (I) and bit ``6l+1`` (Q), for ``l`` from 0 to 15. The
differences seen at the ports are listed in the following table.

===================================  ============================  ============================
Item                                 Base revision                 64QAM revision
===================================  ============================  ============================
partition ``west_in_dec`` and        the 32 ``m[1]`` bits of each  read and registered
``east_in_dec``                      rail are not read
partition ``west_out_dec``,          ``m[1]`` bits always 0        ``m[1]`` is 1 for 64QAM
``east_out_dec``, ``result_hard``                                  levels 5 and 7
top ``fecN_hard``                    ``m[1]`` bits always 0        as ``result_hard``
modulation packet on ``eqN_*``,      discarded by the parser       accepted
code 2
partition ``config_data`` bits 4     not read                      not read
to 47 and 120 to 167
===================================  ============================  ============================

The 64 unread ``m[1]`` inputs of the base partition are exactly those that
its sign-off configuration allows as unread inputs, with the reason that
only 64QAM sets them. The revision's configuration no longer lists them.
The ``config_data`` bits are tap slots outside the span of three taps,
which both revisions ignore. The modulation rules are given in the
Interface, section 10 (The 64QAM revision).

At the top the ``m[1]`` bits of the exchange travel between neighbouring
partitions inside the block, so the chip sees the revision only at
``fecN_hard`` and in the packets that it accepts. A demapper built for the
base revision must read ``m[1]`` before it is used with the 64QAM
revision.

3. Hand-off
===========

3.1 Views
---------

The views handed to chip integration are listed in the following table.
Each level has its own set, so the partition can also be reused alone.
``DESIGN`` is ``icic_top`` or ``icic_carrier``.

=========  ==========================  ================================================
View       Files                       Content
=========  ==========================  ================================================
GDS        ``DESIGN.gds``              the top merged with the four partitions, or the
                                       partition alone
LEF        ``DESIGN.lef``              abstract with signal and supply pins
Liberty    ``DESIGN_CORNER.lib``       timing view of each corner, each written in a
                                       session of its own
Netlist    ``DESIGN.v``                the netlist that sign-off read, scan stitched,
                                       without fill, decap and tap cells
SPEF       ``DESIGN_CORNER.spef``      the parasitics that sign-off extracted
SDC        ``DESIGN_MODE.sdc``         constraints of ``func`` and ``shift``
                                       (section 4), written on the signed-off netlist
Manifest   ``manifest.sha256``         the layout and sign-off run the views come
                                       from, and the SHA-256 of every file
=========  ==========================  ================================================

The corners are listed in the following table. Sign-off names its
parasitics after the library corner (``SS.spef``, ``TT.spef`` and
``FF.spef``) and extracts them with the kit's one set of extraction rules,
so the three SPEF files of a level are the same.

=========  =================================
CORNER     Library
=========  =================================
slow       SS, 0.63 V, 100 C
typical    TT, 0.70 V, 25 C
fast       FF, 0.77 V, 0 C
=========  =================================

3.2 Building the views
----------------------

``make handoff`` writes each revision and level into a folder of its own,
``build/handoff/REVISION/DESIGN/``, where ``REVISION`` is ``base`` or
``qam64``. The sources of each folder are listed in the following table.

========  =========  =======================  ============================
Revision  Level      Layout                   Sign-off configuration
========  =========  =======================  ============================
base      partition  ``build/carrier``        ``icic_carrier.toml``
base      top        ``build/top``            ``icic_top.toml``
qam64     partition  ``build/qam64/carrier``  ``icic_carrier_qam64.toml``
qam64     top        ``build/qam64/top``      ``icic_top_qam64.toml``
========  =========  =======================  ============================

Each level's sign-off run is ``build/signoff/NAME``, where ``NAME`` is
the configuration's name.

The GDS is the layout's ``final.gds``, and the LEF and Liberty views are
those that the layout flow wrote into its ``views/`` folder. The netlist
and the SPEF are taken from the level's whole sign-off run
(``layout/final.v`` and ``parasitics/``), so they are the files that were
signed off. Each SDC is the mode's file in ``constraints/``, read in a
session on the handed-off netlist and parasitics with the three corners
loaded and written out again. The written file holds the reference
register of every port budget and needs neither the margins file nor the
budget helper. The top's session reads its own revision's partition
views.

Before anything is written the rule checks the following, and stops with
a message that names each fault:

* the sign-off run folder exists, with its report, netlist and the three
  SPEF files, and every layout view is present;
* the run's verdict is ``SIGNOFF PASS`` (``HANDOFF_VERDICTS``);
* the run read the layout's ``final.def`` and ``final.gds``, and these and
  every other file that the run read and that goes into the views (the
  mode constraints, and the partition views at the top) are unchanged
  since, by the SHA-256 that the report records;
* the configuration gives exactly the modes ``func`` and ``shift``, with
  ``constraints/DESIGN_func.sdc`` and ``constraints/DESIGN_shift.sdc``.
  Both revisions' configurations name the same files.

A missing view is a failure and never a skip. Every revision and level is
tried in one run, the target fails when any of them fails, and a failed
level leaves no folder behind. The views are written into
``DESIGN.partial`` and moved into place only when the manifest is
written. ``sha256sum -c manifest.sha256`` inside a folder checks a copy.

The folders, revisions, layout folders, verdicts and CPUs are make
variables (``HANDOFF_ROOT``, ``HANDOFF_SIGNOFF``, ``HANDOFF_REVISIONS``,
``HANDOFF_LAYOUT_REVISION_LEVEL``, ``HANDOFF_VERDICTS``, ``HANDOFF_CPUS``,
``HANDOFF_THREADS``). The layout folders must be those that the sign-off
configurations name, or the check of the layout fails.

A timing view written with several corners loaded takes the slow corner's
clock-to-output in the fast view too, which would hide hold misses at the
level that reads it. ``make check-views`` therefore fails unless each
output's clock-to-output, at the smallest slew and load, rises strictly
from the fast view through the typical to the slow one.

3.3 Differences between the revisions' views
--------------------------------------------

The views of the two revisions differ as listed in the following table,
for the routed views of the release 1.1 layout flows
(``build/carrier/views``, ``build/qam64/carrier/views``,
``build/top/views`` and ``build/qam64/top/views``).

=========  ==============================================================================
View       Difference
=========  ==============================================================================
GDS        both levels are laid out again inside the frozen floorplan, so every cell
           and wire may differ, while outline, pins, macros and grid are the base's
LEF        the abstracts of the ECO layouts are identical, byte for byte, to the
           base's at both levels
Liberty    the base partition's views leave 156 pins without timing arcs, and the
           revision's 92: the 64 ``m[1]`` inputs of section 2 are timed in the
           revision only, and the 92 unread ``config_data`` bits in neither.
           Every pin of the top is timed in both. The insertion delays differ
           (section 4.2)
Netlist    the revision's partition adds the tap multiples 5T and 7T and the 64QAM
           slicer, and its top the changed packet parser
SPEF       extracted from each revision's own routed layout
SDC        the same mode files, with the reference registers of each netlist
=========  ==============================================================================

4. Clocks and modes
===================

4.1 Clocks
----------

The block's clocks are the same in both revisions and are listed in the
following table. There are no asynchronous clocks, and ``test_mode`` is
static in every mode.

============  ========  ===========  =====================================
Clock         Period    Frequency    Use
============  ========  ===========  =====================================
``clk``       0.714 ns  1.4 GHz      every register in ``func``
``scan_clk``  5.0 ns    200 MHz      every register when ``test_mode`` is
                                     1, through the root multiplexer
============  ========  ===========  =====================================

The partition has one clock port, ``clk``, which carries ``scan_clk`` in
``shift``.

The chip must hold ``scan_clk`` low in ``func``, while ``test_mode`` is 0.
The root multiplexer is synthesized into a gate that takes ``clk`` on two
inputs, 46 ps apart at SS, so with ``test_mode`` at 0 its output follows
``scan_clk`` for part of every cycle, and a ``scan_clk`` edge there would
move or split the clock of every register and macro. The ``func``
constraints hold ``scan_clk`` at 0 for the same reason.

The modes are listed in the following table.

=====  =============  ===========  ============  ========================
Mode   ``test_mode``  ``scan_en``  Clock         SDC
=====  =============  ===========  ============  ========================
func   0              0            ``clk``       ``icic_top_func.sdc``
shift  1              1            ``scan_clk``  ``icic_top_shift.sdc``
=====  =============  ===========  ============  ========================

4.2 Insertion delays
--------------------

The chip's clock tree must balance the block's clock pins against the
insertion delay in the block's Liberty views, which give it as a least
and a greatest delay (``min_clock_tree_path`` and
``max_clock_tree_path``). The delays at a
rising clock with an input transition of 20 ps are listed in the
following table, in ps. They were read from the routed views that the
release 1.1 layout flows wrote for the base partition and the base top,
and for the ECO layouts of the revision's partition and top.

==================  ============  =============  =============  =============
Level, revision     Clock         slow           typical        fast
==================  ============  =============  =============  =============
partition, base     ``clk``       179 to 215     135 to 165     108 to 138
partition, 64QAM    ``clk``       176 to 215     134 to 163     109 to 138
top, base           ``clk``       580 to 789     427 to 594     338 to 481
top, base           ``scan_clk``  579 to 789     427 to 593     337 to 481
top, 64QAM          ``clk``       514 to 629     380 to 475     302 to 387
top, 64QAM          ``scan_clk``  495 to 603     367 to 455     290 to 371
==================  ============  =============  =============  =============

The partition's insertion delay also sets where the top's tree reaches
each partition's ``clk`` pin (Inter-Carrier Interference Canceller:
Timing Constraints, section 4.1). The revision's partition is within 3 ps
of the base's. Its top, which was built on the revision's own partition
views with the base's register placement but a tree of its own, has an
insertion delay 36 to 66 ps shorter at its least and 95 to 160 ps shorter
at its greatest on ``clk``. The chip's tree must therefore be balanced
with the views of the revision that is placed.

4.3 Port budgets
----------------

The delays outside the block that the top's constraints allow for are
listed in the following table. They count from the mean clock arrival at
the block's registers. Every port is taken as driven by
``BUFx4_ASAP7_75t_L`` and as driving 5 fF. Both revisions share them. The
derivation is in the Inter-Carrier Interference Canceller: Timing
Constraints, section 3 (Top port budgets).

==============  ======  ===================  ===================
Ports           Mode    Input delay          Output delay
==============  ======  ===================  ===================
``eqN_*``       func    285 ps
``fecN_*``      func                         357 ps
other ports     func    285 ps               357 ps
every port      shift   40% of the period    40% of the period
==============  ======  ===================  ===================

``scan_clk`` has no input delay in ``func``, where it is held low.

A partition used alone has the budgets of its sign-off configuration,
which are the same in both revisions and are listed in the following
table. Max and Min are the ``-max`` and ``-min`` values of the input and
output delays against which the partition is closed, in ps from the mean
clock arrival at the partition's registers, with the same driver and
load. The derivation is in Timing Constraints, section 4.3 (Budgets).

========================================  ======  ====  ====  =================
Ports                                     Dir     Max   Min   Mode
========================================  ======  ====  ====  =================
``result_*``, ``scan_out``                out     457   0     func
``west_out_*``, ``east_out_*``            out     350   -30   func
``rst``                                   in      250   0     func
every other input                         in      400   0     func
every port                                both    45%   0     shift
========================================  ======  ====  ====  =================

5. Reset
========

``rst_n`` is asserted low and is synchronized inside, so it can be driven
from any clean source, including one asynchronous to ``clk``. With the
clock running it must stay low for at least 3 cycles of ``clk`` from an
asynchronous source and at least 2 cycles from a register on ``clk``. A
one-cycle pulse from a register on ``clk`` is filtered out. From a
register on ``clk`` the first word is accepted in the third cycle after
the last low cycle of ``rst_n``, and the cycle of every effect is given
in the Interface, section 8 (Reset). An asynchronous source can add one
cycle to each. In ``shift`` mode ``test_mode`` holds the internal reset
inactive, so the block must be reset after a scan session before
functional use. After every reset the outputs stay invalid until the
equalizers send an alignment event (section 6). The reset is the same in
both revisions.

6. Equalizer obligations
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
skew between carriers            at most 56 words, where the skew of a   overflow, which returns all four
                                 word is the number of cycles between    carriers to unaligned, with their
                                 the first and the last carrier's        unreleased words lost, if release
                                 delivery of it, counted from the same   runs and the overflowing carrier
                                 event                                   alone if not, and the carriers
                                                                         realign at the next event
packets not yet handed over      at most 8 per carrier, each counted     a packet that finds 8 queued is
                                 until it is handed over (Interface,     discarded
                                 section 5.4), alignment packets not
                                 counted
spacing of packets               at least 8 cycles on one carrier,       queued while there is room
                                 alignment packets not counted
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

No port reports an overflow, so the equalizers keep sending through one.
The words sent meanwhile are handled by the rules of the Interface,
section 7.5 (Skew and overflow), and the carriers are aligned again at
the next alignment event that reaches all four.

7. FEC side
===========

``fecN_valid`` qualifies each result word, and there is no backpressure,
so the FEC demapper must take a word from every carrier in every cycle in
which ``fecN_valid`` is high. Word ``k`` of all four carriers leaves in
the same cycle, and the four ``fecN_valid`` are equal. ``fecN_soft`` and
``fecN_hard`` are zero while ``fecN_valid`` is low. The outputs come from
the partitions' result registers through buffers in the north channel,
with no register at the top.

``fecN_valid`` is low from reset until all four carriers are aligned and
release has started. After an overflow that stops release it falls once
the words released before the overflow took effect have left, and stays
low until the carriers are aligned again.

8. Scan
=======

The block has 36 scan chains, 8 in each partition and 4 in the top, each
on its own bit of ``scan_in`` and ``scan_out``. Bits ``8(N-1)+7`` to
``8(N-1)`` belong to carrier N and bits 35 to 32 to the top, and no chain
crosses a partition edge. Every scan port is placed on the south edge.
Shift runs at 200 MHz on ``scan_clk`` with ``test_mode`` and ``scan_en``
high. The clock gates pass the clock while ``scan_en`` is high. A chain
can invert from ``scan_in`` to ``scan_out``, because the kit's scan flop
has only an inverted output. In ``func`` each ``scan_out`` bit carries
the last flop of its chain, so its value is not specified.

The chains are stitched after placement, so their lengths come with each
routed netlist. The lengths in the chain reports of the release 1.1
layouts of both revisions are listed in the following table. The top's
chains are the longest in both revisions, so a pattern takes 2,571 shift
cycles (12.9 us).

=============  ====================  =====================
Chains         Base revision         64QAM revision
=============  ====================  =====================
partition      1,526 to 1,527 flops  1,567 to 1,568 flops
top            2,570 to 2,571 flops  2,570 to 2,571 flops
=============  ====================  =====================

9. Power
========

The block's supply nets are ``VDD`` and ``VSS`` in both revisions. The
supply pins are listed in the following table, from the abstracts.

=========  ==========  =========================================================
Level      Layer       Supply pins
=========  ==========  =========================================================
top        M9          49 straps of each net, 1.6 um wide, over the full die
                       height of 198.72 um
partition  M6          41 straps of each net, 0.288 um wide and 111.888 um long
=========  ==========  =========================================================

The top's M9 straps stand for a bump array, and the chip's bumps must
land on them. M8 and M9 carry only the block's power grid, and its
signals are routed on M1 to M7. Inside, M7 straps cross each partition's
M6 supply pins.

Static IR drop is at most 3% per rail from the M9 straps to any cell,
shared as 2% at the top and 1% in each partition. Every memory macro is
counted at 4 mW, and the top counts each partition at the power of the
partition's own sign-off run. The drop from the chip's supply to the M9
straps is not part of this budget. The shares and the drops are listed in
the following table.

==========  =====  ==========================  ==========================
Level       Share  Base revision               64QAM revision
==========  =====  ==========================  ==========================
partition   1%     0.79% VDD, 0.58% VSS        0.53% VDD, 0.58% VSS
                   at 128.5 mW                 at 137.3 mW
top         2%     1.38% VDD, 1.41% VSS        1.50% VDD, 1.41% VSS
                   at 731.1 mW                 at 766.4 mW
sum         3%     2.17% VDD, 1.99% VSS        2.03% VDD, 1.99% VSS
==========  =====  ==========================  ==========================

The figures come from the whole sign-off runs of the release 1.1 layouts
of both revisions and levels (runs 103 and 105 for the base, 104 and 106
for the 64QAM revision, in the run table). Each top counts its partitions
at the power of its own partition's run. Each run records its power and
drop as the figures ``power_mw`` and ``ir_drop_pct`` in its report
(``build/signoff/NAME/report.json``), the run that each hand-off manifest
names.

10. Latency
===========

The latencies are listed in the following table, for a word that the
last of the four carriers delivers in cycle ``L``. They are the same in
both revisions.

=============================================  ============  =====================
Path                                           Cycles        Limit
=============================================  ============  =====================
``eqN_data`` to ``sample_data`` (top input)    5             none
``eqN_data`` to ``fecN_soft``                  17            none
partition ``sample_data`` to ``result_soft``   12            13
=============================================  ============  =====================

A word can leave later than 17 cycles only when release starts with words
already waiting. The extra cycles are given in the Interface, section 2
(Latency). Packets never delay a word. Upstream carrier-phase recovery
takes the hard decisions, so the 13-cycle partition limit cannot grow.

11. Memory macros
=================

The 32 memory macros, 4 in each partition and 16 at the top, are
``fakeregfile_64x64``. The kit gives them a Liberty view at the typical
corner only and no layout, and both revisions use them alike. The
following rest on that view and are estimates:

* every timing figure through a macro at the slow and fast corners, which
  takes the typical view with a derate of 0.90 early and 1.10 late
  instead of the 0.95 and 1.05 of other cells;
* the setup and hold slack of every path that starts or ends at a macro,
  at both levels;
* power and static IR drop, which count every macro at 4 mW and not from
  its view.

The macros' cells in the GDS are empty and must be replaced by the real
memory at chip assembly, whose timing must then be checked against these
estimates. Design rule and layout-versus-schematic checks do not see
inside them.
