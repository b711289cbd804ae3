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
cycle by cycle, and the state behind it. The arithmetic is that of the
Specification, section 7 (Arithmetic).

Every port is sampled and driven on the rising edge of ``clk``. Cycle
``c`` is the cycle in which a value is on a port. A register that takes a
value at the edge that ends cycle ``c`` shows it in cycle ``c+1``. A word
is a cycle in which its valid is high. Word formats are those of the
Specification, section 2 (Data formats).

2. Latency
==========

The fixed latencies between the ports are listed in the following table.
``L`` is the cycle in which the last of the four carriers delivered a
word on ``eqN_data``, and ``H`` the number of cycles by which packets
held its release (section 9.1).

+----------------------------------------------+----------+---------------+
| Path                                         | Cycles   | Specification |
|                                              |          | section       |
+==============================================+==========+===============+
| ``eqN_data`` to ``sample_data``, earliest    | 4        | 5.4           |
+----------------------------------------------+----------+---------------+
| ``sample_data`` to ``west_out_dec`` and      | 2        | 6.1           |
| ``east_out_dec``                             |          |               |
+----------------------------------------------+----------+---------------+
| ``west_out_dec`` of a partition to           | 1        | 6.2           |
| ``east_in_dec`` of its neighbour             |          |               |
+----------------------------------------------+----------+---------------+
| ``sample_data`` to ``result_soft``           | 12       | 6.1           |
+----------------------------------------------+----------+---------------+
| ``result_*`` to ``fecN_*``                   | 0        | 5.4           |
+----------------------------------------------+----------+---------------+
| ``eqN_data`` in cycle ``L`` to ``fecN_soft`` | ``16+H`` | 5.4           |
+----------------------------------------------+----------+---------------+

The cancellation latency limit of 13 cycles applies to ``sample_data`` to
``result_soft``.

3. Top ports
============

The top's ports are listed in the following table. N runs from 1 to 4,
and each group is placed in carrier order from west to east. Cycles
``a`` to ``b`` are those in which ``rst_n`` is low (section 8).

=================  ===  =====  ====  ========================================  ==================
Port               Dir  Width  Edge  Timing                                    Value in reset
=================  ===  =====  ====  ========================================  ==================
``clk``            in   1      S     0.714 ns period
``scan_clk``       in   1      S     5.0 ns period, used when ``test_mode``
                                     is 1
``rst_n``          in   1      S     low for at least 2 cycles of ``clk``
``test_mode``      in   1      S     static, 0 in ``func``, 1 in ``shift``
``scan_en``        in   1      S     static 0 in ``func``, 1 in ``shift``
``scan_in``        in   36     S     shifted on ``scan_clk``
``scan_out``       out  36     N     shifted on ``scan_clk``                   0 in the RTL
``eqN_valid``      in   1      S     sampled at the edge ending cycle ``c``,    ignored
                                     285 ps input delay
``eqN_packet``     in   1      S     as ``eqN_valid``                          ignored
``eqN_data``       in   256    S     as ``eqN_valid``                          ignored
``fecN_valid``     out  1      N     word in cycle ``L+16+H``, 357 ps          0 from cycle ``a+5``
                                     output delay
``fecN_soft``      out  320    N     as ``fecN_valid``, 0 when it is low       0 from cycle ``a+5``
``fecN_hard``      out  96     N     as ``fecN_valid``, 0 when it is low       0 from cycle ``a+5``
=================  ===  =====  ====  ========================================  ==================

Bits ``8(N-1)+7`` to ``8(N-1)`` of ``scan_in`` and ``scan_out`` belong to
carrier N and bits 35 to 32 to the top. Input and output delays count
from the mean clock arrival at the registers. There is no backpressure on
either side.

``eqN_packet`` and ``eqN_data`` are read only when ``eqN_valid`` is high.
A word with ``eqN_packet`` low is a sample word and one with
``eqN_packet`` high is a configuration packet (section 5). The words of
one carrier are counted from its alignment event (section 7).

All four ``fecN_valid`` rise and fall together, because the deskew
releases word ``k`` of every carrier in one cycle (Specification,
section 5.1).

4. Partition ports
==================

The partition's ports are listed in the following table. ``t`` is the
cycle in which a word is on ``sample_data``. Every input is registered
inside the partition and every output comes from a register.

=====================  ===  =====  ====  ========================================  ===================
Port                   Dir  Width  Edge  Timing                                    Value in reset
=====================  ===  =====  ====  ========================================  ===================
``clk``                in   1      S     0.714 ns in ``func``, 5.0 ns in
                                         ``shift``
``rst``                in   1      S     synchronous, asserted high
``scan_en``            in   1      S     static 0 in ``func``, 1 in ``shift``
``scan_in``            in   8      S     shifted on the clock
``scan_out``           out  8      S     shifted on the clock                      0 in the RTL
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
``west_in_valid``      in   1      W     west neighbour's word of cycle ``t``
                                         in cycle ``t+3``
``west_in_dec``        in   96     W     with ``west_in_valid``
``east_out_valid``     out  1      E     as ``west_out_valid``                     0
``east_out_dec``       out  96     E     as ``west_out_dec``                       0
``east_in_valid``      in   1      E     east neighbour's word of cycle ``t``
                                         in cycle ``t+3``
``east_in_dec``        in   96     E     with ``east_in_valid``
=====================  ===  =====  ====  ========================================  ===================

The outputs take their reset value from the cycle after the first edge at
which ``rst`` is high. An exchange word whose valid is low counts as
invalid decisions, which are zero in the FIR and skipped in the LMS.

In the top, ``east_out_*`` of carrier N reaches ``west_in_*`` of carrier
N+1 through one register in the channel, and ``west_out_*`` of carrier
N+1 reaches ``east_in_*`` of carrier N the same way. ``west_in_valid`` of
carrier 1 and ``east_in_valid`` of carrier 4 are held low, with zero
decisions.

For the word in cycle ``t``, each neighbour's decision window holds its
current word (exchange input in cycle ``t+3``), its next word (cycle
``t+4`` if valid, else cycle ``t+5`` if valid, else invalid) and its
previous word (the last valid exchange input before cycle ``t+3``, or
invalid after reset). The window and its valid bits travel with the word
to the LMS (Specification, sections 6.3 and 7.4).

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
Modulation   4     bits 9:8, 0 QPSK, 1 16QAM
Alignment    5     bits 15:8, alignment event number
===========  ====  ================================================================

Tap slot ``i`` holds the tap for neighbour symbol offset ``i-3``. With
``TAPS`` below 7, slots outside ``-SPAN`` to ``+SPAN`` are ignored. The
parser discards a packet of any other code and a modulation packet with
code 2 or 3.

5.2 Configuration writes
------------------------

Each kept packet other than alignment becomes one configuration write on
its carrier's ``config_*``, as listed in the following table.

===========  ==================  ==============================================
Type         ``config_address``  ``config_data``
===========  ==================  ==============================================
Tap preload  ``eqN_data[5:4]``   ``eqN_data[183:16]``
Step size    4                   bits 3:0 from ``eqN_data[11:8]``
Freeze       5                   bit 0 from ``eqN_data[8]``
Modulation   6                   bits 1:0 from ``eqN_data[9:8]``
Alignment    none                arms the deskew (section 7)
===========  ==================  ==============================================

A configuration packet applies from the next sample word of its own
carrier. Its write is on ``config_*`` in the cycle in which that word is
on ``sample_data``, or earlier when the release is held (section 9.1),
so a change takes effect at the same symbol on every skew.

5.3 Parser queue
----------------

Each carrier has a queue of configuration packets in arrival order. Its
contents are listed in the following table.

=================  ========  ========  ==================================================
Item               Range     Reset     Rule
=================  ========  ========  ==================================================
entries            0 to 8    0         one pushed per kept packet, at the end of cycle
                                       ``c+1`` for a packet on ``eqN_data`` in cycle ``c``
entry write        address,  none      the configuration write of section 5.2
                   data
entry tag          word      none      index of the carrier's next sample word at
                   index               arrival, 0 for a packet received while unaligned
head handover      one a     none      in a cycle in which the word that the head is
                   cycle               tagged with is released or held
=================  ========  ========  ==================================================

The queue keeps its entries through an overflow, and every entry is
retagged to word 0 when its carrier is armed. Reset empties it. Alignment
packets are not queued.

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
every word in cycle ``t`` or later and to none before. Step exponent,
freeze and modulation are taken at edge 1 and travel with the word, so
both slicers and the LMS of one word use one setting. A tap preload is
written to the tap registers at the end of cycle ``t+4``, so the word in
cycle ``t`` is the first whose FIR uses it. An LMS update from the word in
cycle ``t`` is written at the end of cycle ``t+14`` and is first used by
the FIR of the word in cycle ``t+10``.

The partition's other state is listed in the following table.

=====================  ================================  =========================
State                  Contents                          Reset
=====================  ================================  =========================
tap registers          4 groups of ``TAPS`` complex      all 0
                       taps, 12-bit real and imaginary
decision history       per neighbour, last valid word    invalid
                       with its valid bits
pipeline valid bits    one per stage and word            0
datapath registers     samples, sums, windows            none
=====================  ================================  =========================

7. Deskew and alignment
=======================

7.1 Carrier states
------------------

Each carrier of the deskew is in one of three states. The states and
what each input does in them are listed in the following table.

==============  =========================  ==========================  ====================
State           Sample word                Alignment packet ``E``      Configuration packet
==============  =========================  ==========================  ====================
unaligned       dropped                    armed with ``E``            queued, tag 0
armed ``E``     written, count advances    armed with the new          queued with the
                                           number, words written so    word count
                                           far discarded
running         written, count advances    ignored                     queued with the
                                                                       word count
==============  =========================  ==========================  ====================

Reset puts every carrier in the unaligned state. When all four carriers
are armed with the same event number, all four become running and
release starts at word 0. An overflow returns all four carriers to the
unaligned state from either armed or running (section 9.1). Arming
restarts the carrier's word count at 0 with its next sample word and
retags its queue to word 0.

7.2 Counts and pointers
-----------------------

The deskew's counts and pointers are listed in the following table.

====================  ===========  ============  =================================================
Item                  Scope        Reset         Rule
====================  ===========  ============  =================================================
state                 carrier      unaligned     section 7.1
event number          carrier      none          0 to 255, held while armed
word count            carrier      0             index of the next sample word, counted from
                                                 the alignment event
write address         carrier      0             word count mod 64
release index         shared       0             next word to release, read address is
                                                 release index mod 64
occupancy             carrier      0             word count minus release index, 0 to 64
====================  ===========  ============  =================================================

Word ``k`` of a carrier on ``eqN_data`` in cycle ``c`` is written at the
end of cycle ``c+1``. While running, word ``k`` is released in the first
cycle after the last carrier wrote it in which no carrier holds two or
more packets tagged with it. In that cycle its read address goes to the
macros and each carrier's queue head tagged with ``k`` is handed over.
Word and write are on ``sample_data`` and ``config_*`` two cycles later.

The deskew absorbs 56 words of skew between carriers, counted from the
same alignment event and including the cycle that each packet takes on its
carrier. A word counts as unreleased up to and including the cycle of its
release, so the macros never read and write one address in one cycle.

8. Reset
========

``rst_n`` is synchronized and filtered at the top. The cycles of each
effect, for ``rst_n`` low in cycles ``a`` to ``b``, are listed in the
following table.

=================================  ==============
Event                              Cycles
=================================  ==============
top reset active                   ``a+3`` to ``b+2``
partition ``rst`` high             ``a+4`` to ``b+3``
``fecN_valid`` low from            ``a+5``
first word accepted on ``eqN_*``   ``b+3``
first word accepted by partition   ``b+4``
=================================  ==============

The minimum length is 2 cycles of ``clk`` with the clock running, and a
low pulse of one cycle has no effect. A reset clears every valid bit,
count, pointer, queue and configuration register in one edge. Datapath
registers have no reset. In ``shift`` mode ``test_mode`` holds the reset
inactive. A reset of one partition alone clears that partition's valid
bits, history and configuration registers, and its exchange outputs
carry invalid decisions to its neighbours.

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
| Two or more packets of one     | Release of that word is held on all four carriers for one  | 4.2, 5.4      |
| carrier tagged with one word   | cycle per extra packet. One packet a cycle is handed over, |               |
|                                | in arrival order, and all apply from that word. For one    |               |
|                                | register the packet received last wins.                    |               |
+--------------------------------+------------------------------------------------------------+---------------+
| One packet on each of several  | No hold. Each partition takes its own write with the word. | 4.2           |
| carriers tagged with one word  |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Fewer packets on one carrier   | Order free. That carrier hands its packets over in any of  | 4.2, 7.5      |
| than on another, all tagged    | the held cycles or in the release cycle, with the same     |               |
| with one held word             | outcome, because no word lies between them.                |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet while all four carriers | The packet takes a cycle of its own and delays the rest of | 4.2, 5.3      |
| send a word every cycle        | its carrier's words by one cycle. No word is lost, and the |               |
|                                | lag counts in the 56-word skew.                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet at a full queue         | The packet is discarded and still takes its cycle.         | 4.2           |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet in the cycle in which a | Not fixed by the specification. The case lies outside the  | 4.2           |
| full queue hands over its head | limit of 8 packets not yet applied.                        |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packets less than 8 cycles     | Queued while there is room. They lie outside the           | 4.2           |
| apart                          | equalizers' limit.                                         |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Deskew read and write of one   | Never in one cycle. A word is read at the earliest in the  | 5.1, 5.4      |
| address                        | cycle after its write, and word ``k+64`` overflows while   |               |
|                                | word ``k`` is unreleased.                                  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Overflow: a sample word on a   | The word is not written and all four carriers become       | 5.3           |
| carrier that holds 64          | unaligned. Unreleased words are lost, release stops and    |               |
| unreleased words               | queued packets are kept. Released words finish, and        |               |
|                                | ``fecN_valid`` falls after the last of them.               |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Word released in the cycle of  | Not fixed by the specification.                            | 5.3           |
| an overflow                    |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet on one        | Not fixed by the specification.                            | 5.2, 5.3      |
| carrier in the cycle of an     |                                                            |               |
| overflow on another            |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet while running | Ignored. It takes its cycle.                               | 5.2           |
+--------------------------------+------------------------------------------------------------+---------------+
| Alignment packet while armed   | Armed again with the new number. Words written so far are  | 5.2           |
|                                | discarded, the count restarts and the queue is retagged to |               |
|                                | word 0.                                                    |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Carriers armed with different  | No release. Each carrier stays armed until its next        | 5.2, 5.3      |
| numbers                        | alignment packet. A carrier that fills its FIFO meanwhile  |               |
|                                | overflows and returns all four to unaligned.               |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Last carrier armed with the    | All four become running. Word 0 is released once every     | 5.2, 4.2      |
| common number                  | carrier has written it, with the packets kept from before  |               |
|                                | alignment.                                                 |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Packet or word during reset    | Lost. The first word accepted is in cycle ``b+3``.         | 8             |
+--------------------------------+------------------------------------------------------------+---------------+
| Traffic in cycle ``b+3``, the  | Accepted. A sample word is dropped because its carrier is  | 5.2, 8        |
| first after reset              | unaligned, an alignment packet arms, and a configuration   |               |
|                                | packet is queued for word 0.                               |               |
+--------------------------------+------------------------------------------------------------+---------------+
| ``rst_n`` low for one cycle    | No effect.                                                 | 8             |
+--------------------------------+------------------------------------------------------------+---------------+
| ``eqN_packet`` high with       | No word. Nothing happens.                                  | 3.1           |
| ``eqN_valid`` low              |                                                            |               |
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
| Two writes to one register in  | The word uses the later write.                             | 4.2, 6.4      |
| consecutive cycles before one  |                                                            |               |
| word                           |                                                            |               |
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
| Modulation write with code 2   | Not fixed by the specification. The parser never sends it. | 4.1, 4.3      |
| or 3 in the base revision      |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Write or sample word with      | Ignored.                                                   | 6.4, 8        |
| ``rst`` high                   |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Sample word in the first cycle | Accepted, with an invalid previous word in its window.     | 6.3, 8        |
| after ``rst``                  |                                                            |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Sample buffer read and write   | Never one address. The read address is a fixed offset      | 10            |
|                                | behind the write address.                                  |               |
+--------------------------------+------------------------------------------------------------+---------------+
| Exchange input with valid low  | Invalid decisions, zero in the FIR and skipped in the LMS. | 3.2, 6.3      |
+--------------------------------+------------------------------------------------------------+---------------+
