=====================================================================
Inter-Carrier Interference Canceller: Interface
=====================================================================

1. Design
=========

The canceller is seen at two boundaries. The top, ``icic_top``, takes
four sample streams from the equalizers and gives four result streams to
the FEC demapper. Each of its four partitions, ``icic_carrier``
(``u_carrier1`` to ``u_carrier4``, west to east), takes one released
stream with its configuration writes and trades tentative decisions with
its neighbours. This document states what is seen at both boundaries,
cycle by cycle, and the state behind it. The behaviour is fixed by the
Inter-Carrier Interference Canceller: Specification, cited below as the
Specification. Its arithmetic (section 7, Arithmetic) and word formats
(section 2, Data formats) are not repeated here.

Every port is sampled and driven on the rising edge of ``clk``. Cycle
``c`` is the cycle in which a value is on a port. A register that takes a
value at the edge that ends cycle ``c`` shows it in cycle ``c+1``. A word
is a cycle in which its valid is high.

2. Latency
==========

The fixed latencies between the ports are listed in the following table.
``L`` is the cycle in which the last of the four carriers delivered a
word on ``eqN_data``, and ``W`` the number of cycles by which the word's
release comes after its earliest release in cycle ``L+3`` (section 7.4).

+-----------------------------------------------+------------+---------------+
| Path                                          | Cycles     | Specification |
|                                               |            | section       |
+===============================================+============+===============+
| ``eqN_data`` to ``sample_data``, earliest     | 5          | 5.4           |
+-----------------------------------------------+------------+---------------+
| ``sample_data`` to ``west_out_dec`` and       | 2          | 6.1           |
| ``east_out_dec``                              |            |               |
+-----------------------------------------------+------------+---------------+
| ``west_out_dec`` of a partition to            | 1          | 3.2, 6.2      |
| ``east_in_dec`` of its neighbour              |            |               |
+-----------------------------------------------+------------+---------------+
| ``sample_data`` to ``result_soft``            | 12         | 6.1           |
+-----------------------------------------------+------------+---------------+
| ``result_*`` to ``fecN_*``                    | 0          | 5.4           |
+-----------------------------------------------+------------+---------------+
| ``eqN_data`` in cycle ``L`` to ``fecN_soft``  | ``17+W``   | 5.4           |
+-----------------------------------------------+------------+---------------+

The cancellation latency limit of 13 cycles applies to ``sample_data`` to
``result_soft``. ``W`` of the first word released after release starts is
the number of cycles by which the start comes after that word's cycle
``L+3``, or 0 when it comes no later. ``W`` of every later word is ``W``
of the word before it less the number of cycles strictly between the two
words' cycles ``L``, and never below 0. ``W`` is therefore 0 except after
release starts with words already waiting. For example, a word whose
cycle ``L`` comes two cycles after that of the word before it, which had
``W`` of 8, has ``W`` of 7. A cycle without a word on a carrier other
than the one that delivers last changes nothing, because only the cycles
``L`` count.

3. Top ports
============

The top's ports are listed in the following table. N runs from 1 to 4,
and the ``eqN`` and ``fecN`` groups are placed in carrier order from west
to east. Cycles ``a`` to ``b`` are those in which ``rst_n`` is low
(section 8).

=================  ===  =====  ====  ========================================  ==================
Port               Dir  Width  Edge  Timing                                    Value in reset
=================  ===  =====  ====  ========================================  ==================
``clk``            in   1      S     0.714 ns period
``scan_clk``       in   1      S     5.0 ns period, used when ``test_mode``
                                     is 1, held low while ``test_mode`` is 0
``rst_n``          in   1      S     low for at least 2 cycles of ``clk``
                                     from a register on ``clk``, 3 from a
                                     source asynchronous to ``clk``
``test_mode``      in   1      S     static, 0 in ``func``, 1 in ``shift``
``scan_en``        in   1      S     static, 0 in ``func``, 1 in ``shift``
``scan_in``        in   36     S     shifted on ``scan_clk``
``scan_out``       out  36     S     shifted on ``scan_clk``, not specified    not specified
                                     in ``func``
``eqN_valid``      in   1      S     sampled at the edge ending cycle ``c``,    ignored
                                     285 ps input delay
``eqN_packet``     in   1      S     as ``eqN_valid``                          ignored
``eqN_data``       in   256    S     as ``eqN_valid``                          ignored
``fecN_valid``     out  1      N     word in cycle ``L+17+W``, 357 ps          0 from cycle ``a+5``
                                     output delay
``fecN_soft``      out  320    N     as ``fecN_valid``, 0 when it is low       0 from cycle ``a+5``
``fecN_hard``      out  96     N     as ``fecN_valid``, 0 when it is low       0 from cycle ``a+5``
=================  ===  =====  ====  ========================================  ==================

Bits ``8(N-1)+7`` to ``8(N-1)`` of ``scan_in`` and ``scan_out`` belong to
carrier N and bits 35 to 32 to the top. In ``func`` each ``scan_out`` bit
carries the last flop of its chain, so its value is not specified there
and a testbench must not compare it. Input and output delays count
from the mean clock arrival at the registers. There is no backpressure on
either side.

``eqN_packet`` and ``eqN_data`` are read only when ``eqN_valid`` is high.
A word with ``eqN_packet`` low is a sample word and one with
``eqN_packet`` high is a configuration packet (section 5). The words of
one carrier are counted from its alignment event (section 7).

All four ``fecN_valid`` rise and fall together, because the deskew
releases word ``k`` of every carrier in one cycle (Specification,
section 5.1, Normal operation).

4. Partition ports
==================

The partition's ports are listed in the following table. ``t`` is the
cycle in which a word is on ``sample_data``.

=====================  ===  =====  ====  ========================================  ===================
Port                   Dir  Width  Edge  Timing                                    Value in reset
=====================  ===  =====  ====  ========================================  ===================
``clk``                in   1      S     0.714 ns in ``func``, 5.0 ns in
                                         ``shift``
``rst``                in   1      S     synchronous, asserted high
``scan_en``            in   1      S     static, 0 in ``func``, 1 in ``shift``
``scan_in``            in   8      S     shifted on the clock
``scan_out``           out  8      S     shifted on the clock, not specified in    not specified
                                         ``func``
``sample_valid``       in   1      S     word in cycle ``t``                       ignored
``sample_data``        in   256    S     with ``sample_valid``                     ignored
``config_valid``       in   1      S     write in cycle ``t`` applies from the     ignored
                                         word in cycle ``t`` on
``config_address``     in   4      S     with ``config_valid``                     ignored
``config_data``        in   168    S     with ``config_valid``                     ignored
``result_valid``       out  1      N     cycle ``t+12``                            0
``result_soft``        out  320    N     cycle ``t+12``, 0 when not valid          0
``result_hard``        out  96     N     cycle ``t+12``, 0 when not valid          0
``west_out_valid``     out  1      W     cycle ``t+2``                             0
``west_out_dec``       out  96     W     cycle ``t+2``, 0 when not valid           0
``west_in_valid``      in   1      W     west neighbour's word of cycle ``t``      ignored
                                         in cycle ``t+3``
``west_in_dec``        in   96     W     with ``west_in_valid``                    ignored
``east_out_valid``     out  1      E     as ``west_out_valid``                     0
``east_out_dec``       out  96     E     as ``west_out_dec``                       0
``east_in_valid``      in   1      E     east neighbour's word of cycle ``t``      ignored
                                         in cycle ``t+3``
``east_in_dec``        in   96     E     with ``east_in_valid``                    ignored
=====================  ===  =====  ====  ========================================  ===================

Every input is registered inside the partition and every output comes
from a register. ``rst`` is the exception, because it also drives the
enables of the clock gates over registers with reset values. It comes
from a register of its own at the top (``carrierN_rst``), placed beside
the partition, and its tighter budget is derived in the Inter-Carrier
Interference Canceller: Timing Constraints, section 4.3 (Budgets). The
outputs take their reset value from the cycle after the first edge at
which ``rst`` is high.

In the top, ``east_out_*`` of carrier N reaches ``west_in_*`` of carrier
N+1 through one register in the channel, and ``west_out_*`` of carrier
N+1 reaches ``east_in_*`` of carrier N the same way. ``west_in_valid`` of
carrier 1 and ``east_in_valid`` of carrier 4 are held low, with zero
decisions. The channel register keeps its last decisions while its valid
is low, so ``west_in_dec`` and ``east_in_dec`` need not be zero then. An
exchange word whose valid is low counts as invalid decisions, which are
zero in the FIR and skipped in the LMS.

For the word in cycle ``t``, each neighbour's decision window holds its
current word (exchange input in cycle ``t+3``), its next word (cycle
``t+4`` if valid, else cycle ``t+5`` if valid, else invalid) and its
previous word (the last valid exchange input before cycle ``t+3``, or
invalid after reset). The window follows the exchange valid bits alone,
whatever ``sample_valid`` is, and travels with its valid bits to the LMS
(Specification, sections 6.3, Decision window, and 7.4, Sign-data delayed
LMS).

5. Configuration packets
========================

5.1 Format
----------

The packet type is in bits 3:0 of ``eqN_data``. The types and their
fields are listed in the following table. Bits not listed are ignored.

===========  ====  ================================================================
Type         Code  Fields of ``eqN_data``
===========  ====  ================================================================
Tap preload  1     bit 4 neighbour (0 west, 1 east), bit 5 polarization (0 X, 1 Y),
                   tap slot ``i`` (0 to 6) real part at ``16+24i+11:16+24i``,
                   imaginary part at ``16+24i+23:16+24i+12``
Step size    2     bits 11:8, step exponent ``mu`` (0 to 15)
Freeze       3     bit 8, 1 stops adaptation and 0 resumes it
Modulation   4     bits 9:8, 0 QPSK, 1 16QAM, 2 64QAM in the 64QAM revision
Alignment    5     bits 15:8, alignment event number
===========  ====  ================================================================

Tap slot ``i`` holds the tap for neighbour symbol offset ``i-3``. With
``TAPS`` below 7, slots outside ``-SPAN`` to ``+SPAN`` are ignored. The
parser discards a packet of any other code and a modulation packet with
code 3, and in the base revision also one with code 2 (section 10).

5.2 Configuration writes
------------------------

Each kept packet other than alignment becomes one configuration write on
its carrier's ``config_*``, as listed in the following table. The bits of
``config_data`` not listed are zero.

===========  ==================  ==============================================
Type         ``config_address``  ``config_data``
===========  ==================  ==============================================
Tap preload  ``eqN_data[5:4]``   ``eqN_data[183:16]``
Step size    4                   bits 3:0 from ``eqN_data[11:8]``
Freeze       5                   bit 0 from ``eqN_data[8]``
Modulation   6                   bits 1:0 from ``eqN_data[9:8]``
Alignment    none                arms the deskew (section 7)
===========  ==================  ==============================================

A configuration packet applies from the sample word of its own carrier
whose index is its tag (section 5.3). Its write reaches ``config_*``
after the word before that one and no later than the word itself. It
comes in the same cycle as the word when the word is released in the
cycle of the handover, and earlier when the word still waits for another
carrier. The partition applies a write to the first word at or after it,
so a change takes effect at the same symbol whatever the skew. An early
packet (section 5.3) is written while release is stopped, so it applies
before the first word released after the alignment.

5.3 Tags
--------

A packet queued while its carrier is armed is tagged with the index of
the carrier's next sample word. When the latest tag is already that index
or a later one, the packet is tagged with the latest tag plus one
instead. The latest tag is that of the last packet queued since the
carrier was armed, whether or not it has been handed over, and a
discarded packet does not count. Every word therefore carries at most one
packet, and packets with no sample word between them apply from
consecutive words in the order received.

For example, packets A, B and C that arrive one after the other just
before word 10 are tagged 10, 11 and 12. A packet D that follows word 10
is tagged 13, not 11.

A packet received while its carrier is unaligned is not tagged. It is
queued as an early packet, as is every packet still queued when its
carrier is armed or when an overflow returns it to unaligned
(section 7.5).

5.4 Parser queue
----------------

Each carrier has a queue (``u_queueN``) of configuration packets in
arrival order. Its contents are listed in the following table.

=================  ========  ========  ==================================================
Item               Range     Reset     Rule
=================  ========  ========  ==================================================
entries            0 to 8    0         one pushed per kept packet, at the end of cycle
                                       ``c+1`` for a packet on ``eqN_data`` in cycle ``c``
entry write        address,  none      the configuration write of section 5.2
                   data
entry tag          word      none      section 5.3
                   index
entry early flag   0 or 1    none      set as the packet is queued while unaligned, and
                                       on every entry when the carrier is armed or an
                                       overflow returns it to unaligned (section 7.5)
latest tag         word      none      section 5.3, cleared when the carrier is armed
                   index
head handover      one a     none      an early head in every cycle while release is
                   cycle               stopped, a tagged head in every cycle in which
                                       release has started and its tag equals the
                                       index of the next word to release
=================  ========  ========  ==================================================

A queue that holds 8 entries at the start of a cycle discards the packet
in its input register in that cycle, even if the head is handed over in
that cycle. Early entries always lie at the head of the queue. Reset
empties the queue. Alignment packets are never queued, so a full queue
never discards one.

6. Partition configuration registers
====================================

The partition's configuration registers are listed in the following
table.

=======  ===================  =========================================  ==========
Address  Register             ``config_data`` fields                     Reset
=======  ===================  =========================================  ==========
0        taps, west, X        tap slot ``i`` real part at                all 0
                              ``24i+11:24i``, imaginary part at
                              ``24i+23:24i+12``
1        taps, east, X        as address 0                               all 0
2        taps, west, Y        as address 0                               all 0
3        taps, east, Y        as address 0                               all 0
4        step exponent        bits 3:0                                   8
5        freeze               bit 0                                      0
6        modulation           bits 1:0                                   0 (QPSK)
7-15     none                 the write is ignored
=======  ===================  =========================================  ==========

A write in cycle ``t`` (``config_valid`` high, ``rst`` low) applies to
every word in cycle ``t`` or later and to none before. Writes need no
spacing. Writes in consecutive cycles apply in order, and a later write to
one register wins. Tap slots outside ``-SPAN`` to ``+SPAN`` are ignored.
A modulation write with code 2 or 3 is stored and slices as QPSK in the
base revision.

Step exponent, freeze and modulation are taken at edge 1 and travel with
the word, so both slicers and the LMS of one word use one setting. A tap
preload is written to the tap registers at the end of cycle ``t+4``, so
the word in cycle ``t`` is the first whose FIR uses it. An LMS update from
the word in cycle ``t`` is written at the end of cycle ``t+14`` and is
first used by the FIR of the word in cycle ``t+10``.

The partition's other state is listed in the following table.

=====================  ================================  ===========================
State                  Contents                          Reset
=====================  ================================  ===========================
tap registers          4 groups of ``TAPS`` complex      all 0
                       taps, 12-bit real and imaginary
preload in flight      a write on its way to the tap     dropped
                       registers
LMS updates            updates not yet written           dropped
decision history       per neighbour, last valid word    invalid
                       with its valid bits
pipeline valid bits    one per stage and word            0
datapath registers     samples, sums, windows            none
=====================  ================================  ===========================

7. Deskew and alignment
=======================

7.1 Structure
-------------

Each carrier has its own slice of the deskew, placed beside its
partition. The instances of carrier N are listed in the following table.

=============================================  ==============================================
Instance                                       Contents
=============================================  ==============================================
``u_inputN``                                   input register, packet parser and alignment
                                               status
``u_queueN``                                   packet queue of section 5.4
``u_deskew_controlN``                          write side, status registers, and one copy
                                               of the release decision (``u_release``)
``u_deskewN_bank0`` to ``u_deskewN_bank3``     FIFO macros, lanes 0 to 3 in bank 0 up to
                                               lanes 12 to 15 in bank 3
``u_handoverN``                                read data, ``sample_*`` and ``config_*``
                                               registers
``carrierN_rst``                               register that drives the partition's ``rst``
=============================================  ==============================================

The four release copies take the same inputs and make the same decision
in every cycle. Each carrier registers its status beside it, and each
copy registers the status of all four carriers again, so every status
crosses the die in a cycle of its own (Specification, section 5.1, Normal
operation). The exchange registers are ``u_exchange12``, ``u_exchange21``,
``u_exchange23``, ``u_exchange32``, ``u_exchange34`` and ``u_exchange43``,
each named after the carrier it comes from and the carrier it feeds.

7.2 Carrier states
------------------

Each carrier of the deskew is unaligned or armed with an event number,
and release is shared by all four. The states and what each input does
in them are listed in the following table.

==============================  =========================  ==========================  ======================
State                           Sample word                Alignment packet ``E``      Configuration packet
==============================  =========================  ==========================  ======================
unaligned                       dropped                    armed with ``E``            queued as early
armed ``A``, release stopped    written, count advances    armed with ``E``, words     queued with a tag
                                                           written so far discarded
armed ``A``, release started    written, count advances    ignored, but armed with     queued with a tag
                                                           ``E`` in the cycle in
                                                           which an overflow stops
                                                           release
==============================  =========================  ==========================  ======================

Reset makes every carrier unaligned with release stopped. Arming
restarts the carrier's word count at 0 with its next sample word, and
turns its queued packets into early packets. Release starts in cycle
``d`` when, at the end of cycle ``d-2``, every carrier was armed with the
same event number and held no early packet, no carrier holds an alignment
packet in its input register in cycle ``d-1``, and ``d`` is not cycle
``o+2`` or ``o+3`` of an overflow (section 7.5). Word 0 is then the first
word to release. An alignment packet in an input register therefore
holds the start for one cycle, until the start status shows its arm, and
no carrier is armed in the cycle before release starts. An overflow while
release runs returns every carrier to unaligned and stops release, and
an overflow while release is stopped returns only its own carrier
(section 7.5).

7.3 Counts and pointers
-----------------------

The deskew's counts and pointers are listed in the following table.

====================  ===========  ============  =================================================
Item                  Scope        Reset         Rule
====================  ===========  ============  =================================================
armed, event number   carrier      unaligned     section 7.2, event number 0 to 255
word count            carrier      0             index of the next sample word, counted from
                                                 the alignment event
write address         carrier      0             word count mod 64
status                carrier      0             word count, armed, event number, early packet
                                                 held and overflow, registered beside the
                                                 carrier and again at every release copy
alignment status      carrier      0             an alignment packet in the input register,
                                                 registered in ``u_inputN`` in parallel with
                                                 the input register and again at every
                                                 release copy
release index         shared       0             next word to release, one identical copy in
                                                 each release copy, read address is release
                                                 index mod 64
occupancy             carrier      0             word count minus release index, 0 to 64
====================  ===========  ============  =================================================

7.4 Release
-----------

A sample word on ``eqN_data`` in cycle ``c`` is written at the end of
cycle ``c+1``. Words are released in order, one per cycle. Word ``k`` is
released in the first cycle ``d``, after the release of word ``k-1``, in
which release has started and every carrier wrote word ``k`` at or before
the end of cycle ``d-2``. In that cycle its read address goes to the
macros, and the word is on ``sample_data`` in cycle ``d+2``. The earliest
release is therefore in cycle ``c+3``.

In every cycle in which release has started, each carrier's queue head is
handed over if its tag equals the index of the next word to release,
whether or not that word is released in the cycle. The write is on
``config_*`` two cycles later, in the same cycle as a word released in
the cycle of the handover. While release is stopped, each carrier hands
over one early packet a cycle instead. Once release has started, packets
never delay a word.

7.5 Skew and overflow
---------------------

The deskew absorbs 56 words of skew between carriers. The skew of a word
is the number of cycles between the first and the last carrier's
delivery of it, with the words of every carrier counted from the same
alignment event, so the cycle that each packet takes on its carrier
counts in it. A word counts as unreleased up to and including the cycle
of its release, so the macros never read and write one address in one
cycle.

An overflow happens when a sample word is in a carrier's input register
in cycle ``o`` while its FIFO holds 64 unreleased words. Release is
running in cycle ``o+2`` when it started before ``o+2`` and no earlier
overflow has stopped it. The cycles that follow are listed in the
following table.

=======  ================================================================
Cycle    Effect
=======  ================================================================
``o``    the overflowing word is not written, other input registers are
         handled as usual and release goes on
``o+1``  input registers handled as usual, release goes on
``o+2``  as ``o+1``, release cannot start, and an alignment packet in an
         input register arms its carrier even while release runs; at the
         end of the cycle carriers return to unaligned as listed below
``o+3``  release cannot start, because the start status still shows the
         returned carriers armed from before the overflow
=======  ================================================================

The carriers that return at the end of ``o+2``, apart from any carrier
armed in ``o+1`` or ``o+2``, are listed in the following table.

=====================  ========================  ==================================================
Release in ``o+2``     Carriers that return      Effect
=====================  ========================  ==================================================
running                all four                  release stops, unreleased words are lost and
                                                 every queued packet becomes early
not running            the overflowing carrier   its words are dropped until its next alignment
                                                 packet and its queued packets become early, and
                                                 the other carriers keep their arms, event
                                                 numbers, written words and tags
=====================  ========================  ==================================================

A return never undoes a newer arm. A carrier armed by an alignment packet
in its input register in cycle ``o+1`` or ``o+2`` does not return, and
stays armed with that event. Its packets queued before the arm became
early at the arm, and those queued after it keep their tags. A sample
word in cycle ``o+1`` or ``o+2`` that again finds its FIFO full is an
overflow of its own, with its cycles counted from its own ``o`` and its
return decided by the same test in its own cycle ``o+2``.

A word released up to cycle ``o+2`` finishes normally. When release
stops, ``fecN_valid`` falls after the last of them.

8. Reset
========

``rst_n`` is synchronized and filtered at the top. The cycles of each
effect, for ``rst_n`` driven from a register on ``clk`` and low in cycles
``a`` to ``b``, are listed in the following table. A source asynchronous
to ``clk`` can add one cycle to each.

=================================  ======================
Event                              Cycles
=================================  ======================
top reset active                   ``a+3`` to ``b+2``
partition ``rst`` high             ``a+4`` to ``b+3``
exchange registers in reset        ``a+4`` to ``b+3``
``fecN_valid`` low from            ``a+5``
first word accepted on ``eqN_*``   ``b+3``
first word accepted by partition   ``b+4``
=================================  ======================

With the clock running, the minimum length is 2 cycles of ``clk`` from a
register on ``clk`` and 3 cycles from a source asynchronous to ``clk``. A
low pulse of one cycle from a register on ``clk`` has no effect. A reset
clears every valid bit, count, pointer, queue and configuration register
in one edge. Datapath registers have no reset. In ``shift`` mode
``test_mode`` holds the reset inactive.

Each exchange register is reset by the reset register of its source
partition (``carrierN_rst``), so it leaves reset in the same cycle as both partitions that it
joins. A partition that leaves reset therefore never receives a valid bit
that its neighbour held before the reset, whatever the length of the
reset.

A reset of one partition alone (``rst`` high) clears that partition's
valid bits, history and configuration registers, drops its preload in
flight and its pending LMS updates, and ignores its exchange inputs. Its
exchange outputs carry invalid decisions to its neighbours. After the
reset the previous word of its decision window is invalid until the first
valid exchange word.

9. Requests that meet
=====================

9.1 Top
-------

The outcomes where requests meet at the top are listed in the following
table.

+--------------------------------+------------------------------------------------------------+---------------+
| Case                           | Outcome                                                    | Specification |
|                                |                                                            | section       |
+================================+============================================================+===============+
| Two or more packets on one     | Tagged with consecutive words, and applied from them in    | 4.2           |
| carrier with no sample word    | the order received. No release waits.                      |               |
| between them                   |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet after a word whose      | Tagged with the latest tag plus one.                       | 4.2           |
| index an earlier packet        |                                                            |               |
| already holds                  |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| One packet on each of several  | Each partition takes its own write with that word.         | 4.2           |
| carriers tagged with one word  |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Head tagged with the next word | Handed over at once. The write reaches ``config_*`` before | 4.2, 5.4, 6.4 |
| while that word waits for      | its word, which still uses it, and after the word before.  |               |
| another carrier                |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet while all four carriers | The packet takes a cycle of its own and delays the rest of | 4.2, 5.3      |
| send a word every cycle        | its carrier's words by one cycle. No word is lost, and the |               |
|                                | lag counts in the 56-word skew.                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet at a queue that holds 8 | Discarded, even if the head is handed over in that cycle.  | 4.2           |
| entries at the start of the    | It still takes its cycle and does not count as the latest  |               |
| cycle                          | tag.                                                       |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packets less than 8 cycles     | Queued while there is room. They lie outside the           | 4.2           |
| apart                          | equalizers' rule.                                          |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet while its carrier is    | Queued as early and handed over, one a cycle in arrival    | 4.2           |
| unaligned                      | order, while release is stopped. It applies before word 0. |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packets still queued when      | They become early packets and are handed over before       | 4.2, 5.2      |
| their carrier is armed         | release starts.                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Every carrier armed with one   | Release starts in cycle ``x+2``, where ``x`` is the first  | 4.2, 5.2      |
| number while a carrier still   | cycle at whose end no carrier holds an early packet,       |               |
| holds early packets            | unless an alignment packet or an overflow holds the start  |               |
|                                | then (section 7.2). Words wait meanwhile and are then      |               |
|                                | released one a cycle.                                      |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Last carrier armed with the    | An alignment packet on ``eqN_data`` in cycle ``c`` arms at | 5.2, 5.4      |
| common number                  | the end of ``c+1``. With no early packet left, no          |               |
|                                | alignment packet in an input register in ``c+2`` and no    |               |
|                                | overflow that holds the start, release starts in ``c+3``,  |               |
|                                | and word 0 is released once every carrier has written it.  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet in an input   | Release does not start in ``d``. The packet arms its       | 5.2           |
| register in cycle ``d-1``,     | carrier at the end of ``d-1``, and the start in ``d+1`` is |               |
| before a start due in cycle    | decided on status that shows the arm.                      |               |
| ``d``                          |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Carriers armed with different  | No release. Each carrier stays armed until its next        | 5.2, 5.3      |
| numbers                        | alignment packet. A carrier that fills its FIFO meanwhile  |               |
|                                | overflows and returns to unaligned alone, and the other    |               |
|                                | carriers keep their arms.                                  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet while release | Ignored, except in cycle ``o+2`` of an overflow that stops | 5.2, 5.3      |
| has started                    | release. It takes its cycle.                               |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet while armed   | Armed again with the new number. Words written so far are  | 5.2           |
| and release is stopped         | discarded, the count restarts and queued packets become    |               |
|                                | early.                                                     |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Deskew read and write of one   | Never in one cycle. A word is read at the earliest two     | 5.1, 5.3, 5.4 |
| address                        | cycles after its write, and word ``k+64`` overflows while  |               |
|                                | word ``k`` is unreleased.                                  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Word released in cycles ``o``  | Finishes normally.                                         | 5.3           |
| to ``o+2`` of an overflow      |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Configuration packet in an     | Queued as usual. It becomes early at the end of ``o+2`` if | 5.3           |
| input register in cycles       | its carrier returns then, or at an arm of its carrier in   |               |
| ``o+1`` or ``o+2``             | ``o+2``, and keeps its tag otherwise.                      |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet in an input   | Arms its carrier, even while release still runs in that    | 5.3           |
| register in cycle ``o+2``      | cycle, and the carrier stays armed at the end of ``o+2``.  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet in an input   | Handled as usual, and an arm taken then is kept at the end | 5.2, 5.3      |
| register in cycle ``o`` or     | of ``o+2``. In ``o+1`` this holds for the overflowing      |               |
| ``o+1``                        | carrier too. In ``o`` only another carrier can be armed,   |               |
|                                | and release is then not running in ``o+2``, so that        |               |
|                                | carrier keeps its arm.                                     |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Second sample word on a full   | An overflow of its own, with its cycles counted from its   | 5.3           |
| FIFO in cycle ``o+1`` or       | own ``o``. Its return at the end of its own ``o+2`` takes  |               |
| ``o+2``                        | all four carriers if release still runs then and its own   |               |
|                                | carrier alone if not, and it keeps an arm taken in the two |               |
|                                | cycles after the word.                                     |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Release start due in cycle     | Not taken. Release cannot start in those cycles.           | 5.2, 5.3      |
| ``o+2`` or ``o+3``             |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet or word during reset    | Lost. The first word accepted is in cycle ``b+3``.         | 8             |
+--------------------------------+------------------------------------------------------------+---------------+
| Traffic in cycle ``b+3``, the  | Accepted. A sample word is dropped because its carrier is  | 5.2, 8        |
| first after reset              | unaligned, an alignment packet arms, and a configuration   |               |
|                                | packet is queued as early.                                 |               |
+--------------------------------+------------------------------------------------------------+---------------+
| ``rst_n`` low for one cycle,   | No effect.                                                 | 8             |
| from a register on ``clk``     |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| ``eqN_packet`` high with       | No word. Nothing happens.                                  | 3.1           |
| ``eqN_valid`` low              |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet of an unknown type, or  | Discarded by the parser. It still takes its cycle. The     | 4.1, 11       |
| modulation code 2 or 3         | 64QAM revision queues code 2 (section 10).                 |               |
+--------------------------------+------------------------------------------------------------+---------------+

9.2 Partition
-------------

The outcomes where requests meet in the partition are listed in the
following table.

+--------------------------------+------------------------------------------------------------+---------------+
| Case                           | Outcome                                                    | Specification |
|                                |                                                            | section       |
+================================+============================================================+===============+
| Configuration write and sample | The word uses the new setting.                             | 6.4           |
| word in one cycle              |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Writes in consecutive cycles   | Applied in order. A later write to one register wins.      | 6.4           |
+--------------------------------+------------------------------------------------------------+---------------+
| Tap preload and LMS update of  | The preload wins and the update is dropped.                | 7.5           |
| one tap in one cycle           |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Tap preload in cycle ``t`` and | Updates of that group from the words in cycles ``t-10`` to | 7.5           |
| updates of its group from      | ``t-1`` are discarded. Other groups are not affected, and  |               |
| older words                    | the update from the word in cycle ``t`` applies.           |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Two preloads of one group      | Written in order, each at the end of its own cycle         | 6.4           |
| within 5 cycles                | ``t+4``.                                                   |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Tap preload while frozen       | The taps are written, because freeze stops only LMS        | 7.4           |
|                                | updates.                                                   |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Write to addresses 7 to 15     | Ignored.                                                   | 4.3           |
+--------------------------------+------------------------------------------------------------+---------------+
| Tap slot outside ``-SPAN`` to  | Ignored.                                                   | 4.1, 6.4      |
| ``+SPAN``                      |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Modulation write with code 2   | Stored, and slices as QPSK. The parser never sends it.     | 6.4           |
| or 3 in the base revision      |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Write, sample word or exchange | Ignored.                                                   | 6.4, 8        |
| input with ``rst`` high        |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| ``rst`` with a preload in      | Both are dropped.                                          | 8             |
| flight or LMS updates pending  |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Sample word in the first cycle | Accepted, with an invalid previous word in its window      | 6.3, 8        |
| after ``rst``                  | until the first valid exchange word.                       |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Valid exchange input in a      | Enters the decision history as usual.                      | 6.4           |
| cycle without a sample word    |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Sample buffer read and write   | Never one address. The read address is a fixed offset      | 10            |
|                                | behind the write address.                                  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Exchange input with valid low  | Invalid decisions, zero in the FIR and skipped in the LMS. | 3.2, 6.3      |
+--------------------------------+------------------------------------------------------------+---------------+

10. The 64QAM revision
======================

The 64QAM revision has the same ports, pins, latencies, packet format,
addresses and rules as the base, except for modulation code 2
(Specification, section 11, The 64QAM revision). The differences that are
seen at the ports and registers are listed in the following table.

==============================  =======================  ============================
Item                            Base revision            64QAM revision
==============================  =======================  ============================
modulation packet, code 2       discarded by the parser  queued, written to address 6
modulation packet, code 3       discarded by the parser  discarded by the parser
modulation register holds 2     slices as QPSK           slices as 64QAM
modulation register holds 3     slices as QPSK           slices as QPSK
decision magnitude ``m``        0 or 1                   0 to 3
==============================  =======================  ============================

The decision magnitude is that of every rail on ``west_out_dec``,
``east_out_dec``, ``result_hard`` and ``fecN_hard``. The slicer thresholds
and the LMS reference level of code 2 are given in the Specification,
section 11.

A partition always cancels with the neighbour's full decision, whatever
its own modulation, so a carrier in QPSK or 16QAM next to a 64QAM carrier
takes levels 5 and 7 from it. The 64QAM levels lie at half the spacing of
the other codes, so the taps that cancel a given leakage halve after a
change to or from 64QAM and adapt again unless they are preloaded.

11. Change C1
=============

Change C1 is made on the 64QAM revision and keeps its ports, pins,
latencies, packet format and addresses (Specification, section 14, Change
C1). A step-size packet of 15 stops adaptation as a freeze packet of 1
does and leaves the exponent in force, and a step-size packet of 0 to 14
also resumes adaptation. The differences that are seen at the ports and
registers are listed in the following table.

==================================  ==========================  ==========================
Item                                64QAM revision              Change C1
==================================  ==========================  ==========================
write on ``config_*`` for a step-   address 4,                  address 5,
size packet of 15                   ``config_data`` = 15        ``config_data`` = 15
write to address 4                  sets the step exponent      sets the step exponent
                                                                and clears freeze
write to address 4 with data 15     stored                      stored, and clears freeze
made directly on a partition
freeze register after freeze 1,     1                           0
then step size ``k``
step exponent after step size       15                          ``k``
``k``, step size 15, freeze 0
==================================  ==========================  ==========================

11.1 Top
--------

A head handed over in cycle ``d`` is held in the handover's stage register
in cycle ``d+1`` and is on ``config_*`` in cycle ``d+2``, as in the 64QAM
revision. The configuration register takes address 5 in place of 4 when
the stage holds address 4 with data bits 3:0 equal to 15. The steps of a
step-size packet of 15 are listed in the following table.

=========  =================================================================
Cycle      Event
=========  =================================================================
``d``      head (step size 15, tag ``k``) handed over
``d+1``    stage register holds address 4, data 15
``d+2``    ``config_valid`` high, ``config_address`` = 5, ``config_data`` = 15
=========  =================================================================

An early packet takes the same steps while release is stopped, so a
step-size packet of 15 queued before an arm is written as a freeze write
before the first word after alignment. No other write is changed, and the
tags, queue and release are those of the 64QAM revision.

11.2 Partition
--------------

A write to address 4 in cycle ``t`` stores bits 3:0 in the step exponent
register and clears the freeze register at the end of cycle ``t``. The word
in cycle ``t`` takes freeze 0 and the new exponent at edge 1, as section 6
gives for a write and a word in one cycle. A write to address 5 is
unchanged, so a freeze write wins only by coming later.

For a freeze write of 1 in cycle ``t1`` and a step-size write of 5 in
cycle ``t2 > t1``, the outcomes are listed in the following table.

==================================  ==============================================
Cycle                               Event
==================================  ==============================================
``t1`` to ``t2-1``                  words frozen, their updates not written
``t2``                              word adapts with exponent 5
``t2+10``                           first word whose FIR uses that update, which
                                    shows on ``result_*`` and ``fecN_*``
``t2+14``                           the update written to the tap registers
==================================  ==============================================

After a freeze write of 1 that the top made from a step-size packet of 15,
a freeze write of 0 resumes adaptation with the exponent stored before,
because the step exponent register was not written. In the 64QAM revision
that exponent is 15, whose updates are 0 (Specification, section 14.3),
so the two differ in ``fecN_*`` from the word ten cycles after the freeze
write of 0. Reset of the top or of the partition leaves exponent 8 and
freeze 0, as before.
