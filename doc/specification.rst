=====================================================================
Inter-Carrier Interference Canceller: Specification
=====================================================================

1. Design
=========

The canceller removes the leakage of each carrier of a four-carrier
coherent superchannel into its neighbours. It sits between the four
per-carrier equalizers and the FEC demapper, on one core clock of
1.4 GHz (0.714 ns). Every cycle each carrier can deliver one word of 16
complex lanes (8 dual-polarization symbols) and receives one word of
cleaned 10-bit soft samples with 3-bit hard decisions per rail.

The design has two levels. The top, ``icic_top``, holds the input
registers, the configuration packet parsers, the deskew buffers, the
decision exchange registers, the reset synchronizer, the test clock
multiplexer and the port buffers. Four copies of the hardened partition
``icic_carrier`` (instances ``u_carrier1`` to ``u_carrier4``, west to
east) each hold the tentative slicer, two leakage FIRs (one per
neighbour), the subtractor and final slicer, the sign-data delayed LMS,
the sample buffer and the configuration registers.

This document describes the base revision (QPSK and 16QAM). The 64QAM
revision is described in section 11, and change C1, which is made on that
revision, in section 14.

2. Data formats
===============

2.1 Sample word
---------------

A sample word has 16 lanes of 16 bits. Lane ``l`` (0 to 15) occupies bits
``16l+15:16l``, with I in the upper byte and Q in the lower byte, both in
two's complement. Lanes 0 to 7 carry polarization X and lanes 8 to 15
polarization Y, each in symbol order with lane 0 (or 8) the earliest.
Symbol ``j`` of a polarization in word ``k`` is symbol ``8k+j`` of that
polarization's stream.

2.2 Decisions
-------------

A decision rail is sign and magnitude, ``{sign, m[1:0]}``, for the level
``+(2m+1)`` when sign is 0 and ``-(2m+1)`` when sign is 1. A hard lane is
``{I[2:0], Q[2:0]}`` at bits ``6l+5:6l`` of a 96-bit decision word. In the
base revision ``m`` is 0 or 1.

2.3 Soft word
-------------

A soft lane is ``{I[9:0], Q[9:0]}`` at bits ``20l+19:20l`` of the 320-bit
soft word, in two's complement. One soft LSB is half an input LSB.

3. Ports
========

3.1 Top
-------

The top's ports are listed in the following table. Inputs are placed on the
south edge and outputs on the north edge, each in carrier order from west
to east, except ``scan_out``, which is placed on the south edge with the
other test ports.

===================  =====  =====  ==============================================
Port                 Dir    Width  Function
===================  =====  =====  ==============================================
``clk``              in     1      core clock, 1.4 GHz
``scan_clk``         in     1      test clock, 200 MHz
``rst_n``            in     1      reset, asserted low, synchronized inside
``test_mode``        in     1      selects ``scan_clk``, 0 in functional use
``scan_en``          in     1      scan shift enable, 0 in functional use
``scan_in``          in     36     chain inputs, 8(N-1)+7:8(N-1) for carrier N,
                                   35:32 for the top
``scan_out``         out    36     chain outputs, same bit assignment
``eqN_valid``        in     1      word qualifier, no backpressure
``eqN_packet``       in     1      the word is a configuration packet
``eqN_data``         in     256    sample word or packet
``fecN_valid``       out    1      result qualifier
``fecN_soft``        out    320    soft word
``fecN_hard``        out    96     decision word
===================  =====  =====  ==============================================

N runs from 1 to 4. ``fecN_soft`` and ``fecN_hard`` are all zeros in a
cycle in which ``fecN_valid`` is low. In functional mode ``scan_out``
carries the last flop of each chain, so its value is not specified. A packet is a word with both
``eqN_valid`` and ``eqN_packet`` high, and ``eqN_packet`` and ``eqN_data``
are ignored while ``eqN_valid`` is low. The test ports (``scan_clk``,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``) are placed on the
south edge with the other control inputs.

3.2 Partition
-------------

The partition's ports are listed in the following table with the edge on
which each group is placed. Every input is registered inside the
partition, and every output is driven by a register. The exceptions are
``scan_en``, which drives the scan enables of the flops and the test
enables of the clock gates, and ``rst``, which also drives the enables of
the clock gates over registers with reset values. It comes from a register of its own at the top, placed
beside the partition, and has a tighter budget for that reason. The port
budgets and their derivation are given in the constraints document
(Inter-Carrier Interference Canceller: Timing Constraints, section 4).

=====================  =====  =====  ====  ======================================
Port                   Dir    Width  Edge  Function
=====================  =====  =====  ====  ======================================
``clk``                in     1      S     clock
``rst``                in     1      S     synchronous reset, asserted high
``scan_en``            in     1      S     scan shift enable
``scan_in``            in     8      S     chain inputs
``scan_out``           out    8      S     chain outputs
``sample_valid``       in     1      S     sample word qualifier
``sample_data``        in     256    S     sample word
``config_valid``       in     1      S     configuration write qualifier
``config_address``     in     4      S     configuration address (section 6.1)
``config_data``        in     168    S     configuration data (section 6.1)
``result_valid``       out    1      N     result qualifier
``result_soft``        out    320    N     soft word, zero when not valid
``result_hard``        out    96     N     decision word, zero when not valid
``west_out_valid``     out    1      W     tentative decisions valid
``west_out_dec``       out    96     W     tentative decisions, zero when not valid
``west_in_valid``      in     1      W     west neighbour's decisions valid
``west_in_dec``        in     96     W     west neighbour's tentative decisions
``east_out_valid``     out    1      E     same as ``west_out_valid``
``east_out_dec``       out    96     E     same as ``west_out_dec``
``east_in_valid``      in     1      E     east neighbour's decisions valid
``east_in_dec``        in     96     E     east neighbour's tentative decisions
=====================  =====  =====  ====  ======================================

An exchange word whose valid is low counts as all-zero, invalid
decisions. The decision code has no zero level, so the valid bit carries
it. At the top, ``east_out_*`` of carrier N drives ``west_in_*`` of carrier
N+1 through one register, and ``west_out_*`` of carrier N+1 drives
``east_in_*`` of carrier N the same way. ``west_in_valid`` of carrier 1
and ``east_in_valid`` of carrier 4 are tied low with zero decisions. The
RTL ties ``scan_out`` low; the chains are stitched after
placement.

4. Configuration packets
========================

4.1 Packet format
-----------------

A word with ``eqN_packet`` high is a configuration packet. The packet type
is in bits 3:0 of ``eqN_data``. The fields of each type are listed in the
following table. Bits not listed are ignored.

===========  ====  ==================================================
Type         Code  Fields
===========  ====  ==================================================
Tap preload  1     bit 4 neighbour (0 west, 1 east), bit 5 polarization
                   (0 X, 1 Y), tap slot ``i`` (0 to 6) real part at
                   ``16+24i+11:16+24i``, imaginary part at
                   ``16+24i+23:16+24i+12``
Step size    2     bits 11:8, the step exponent ``mu`` (0 to 15)
Freeze       3     bit 8, 1 stops adaptation, 0 resumes it
Modulation   4     bits 9:8, 0 QPSK, 1 16QAM (2 and 3 discarded)
Alignment    5     bits 15:8, the alignment event number
===========  ====  ==================================================

Tap slot ``i`` holds the tap for neighbour symbol offset ``i-3``. With
``TAPS`` below 7, slots outside ``-SPAN`` to ``+SPAN`` (``SPAN =
(TAPS-1)/2``) are ignored. A packet of another type, and a modulation
packet with code 2 or 3, is discarded by the parser.

4.2 When a packet takes effect
------------------------------

A packet never replaces a sample word: it occupies a cycle of its own on
its carrier, and the sample stream resumes after it. Tap preload, step
size, freeze and modulation packets apply from the next sample word of
their own carrier. The parser tags each such packet with the index of that
word and queues it. The packet is handed to the partition on
``config_*`` when the deskew is about to release that word (section 5.4),
and the partition applies a configuration write to the first sample word
at or after the cycle of the write. A change therefore takes effect at the
same symbol whatever the skew between carriers.

Every word carries at most one packet. When an earlier packet on the
carrier, queued since its alignment, already holds the index of the next
sample word or a later one, the new packet is tagged with the index after
the latest tag instead. The latest tag is that of the last packet queued
since the carrier was armed, whether or not it has been handed over, and a
packet discarded by a full queue does not count. Two packets with no
sample word between them therefore apply from two consecutive words, in
the order received.

Packets that are received while their carrier is not aligned, and packets
still queued when the carrier is armed or an overflow returns it to the
unaligned state (section 5.3), are kept as early packets. Early packets are handed to the partition, one per
cycle and in the order received, while release is stopped, the first of
them in the cycle after it is queued, and release
does not start until every carrier has handed over its early packets. They
therefore apply before the first word released after the alignment.

The parser maps packets to partition writes as follows. A tap preload is
written to address ``eqN_data[5:4]`` with ``config_data = eqN_data[183:16]``.
Step size, freeze and modulation go to addresses 4, 5 and 6, with their
fields from bit 8 of the packet moved to bit 0 of ``config_data`` and the
other bits of ``config_data`` zero. Alignment packets are not queued, so a
full queue never discards one.

The parser queue holds 8 packets per carrier. A queue that holds 8
packets at the start of a cycle discards a packet arriving in that cycle,
even if its head is handed over in that cycle. The equalizers must send no
more than 8 packets on a carrier that have not yet been handed over, and
packets on one carrier must be at least 8 cycles apart. A packet counts
from the cycle in which it is sent until it is handed over
(Inter-Carrier Interference Canceller: Interface, section 5.4), and
alignment packets count in neither rule.

4.3 Partition configuration writes
----------------------------------

The partition's configuration addresses are listed in the following table.

=======  ===================  ====================================================
Address  Register             ``config_data`` fields
=======  ===================  ====================================================
0        taps, west, X        tap slot ``i`` real part at ``24i+11:24i``,
                              imaginary part at ``24i+23:24i+12``
1        taps, east, X        as address 0
2        taps, west, Y        as address 0
3        taps, east, Y        as address 0
4        step exponent        bits 3:0
5        freeze               bit 0
6        modulation           bits 1:0
7-15     none                 the write is ignored
=======  ===================  ====================================================

The reset values are: all taps 0, step exponent 8, freeze 0, modulation
QPSK.

5. Deskew and alignment
=======================

5.1 Normal operation
--------------------

Each carrier has a deskew FIFO of 64 words of 256 bits in four 64x64
macros. Word ``k`` of a carrier (counted from its alignment event) is
written at address ``k mod 64``, so aligned words share an address and the
four FIFOs use one read pointer. The deskew releases word ``k`` of all four
carriers in the same cycle, once every carrier has written it, so words
then travel through the partitions in lockstep and a cycle without a word
is common to all four. A read never addresses a word in the cycle it is
written.

The release decision is made in four identical copies, one beside each
carrier, from status that each carrier registers and sends to every copy
through a second register. Every status crosses the die in a cycle of its
own, and every copy sees it in the same cycle, so the copies always agree.
The cycle numbers below follow from these two registers.

5.2 Alignment events
--------------------

After reset all carriers are unaligned, and each carrier's sample words
are dropped. An alignment packet with event number ``E`` arms its carrier:
the carrier's word count restarts at 0 with the next sample word, and its
queued packets become early packets (section 4.2). An armed carrier that
receives another alignment packet before release starts is armed again
with the new number, and its words written so far are discarded.

Release starts in cycle ``d`` when all of the following hold:

* at the end of cycle ``d-2`` every carrier was armed with the same event
  number and held no early packet;
* no carrier holds an alignment packet in its input register in cycle
  ``d-1``;
* ``d`` is not cycle ``o+2`` or ``o+3`` of an overflow on any carrier
  (section 5.3).

Word 0 is then the first word to release. Each carrier registers a flag
for an alignment packet in its input register, in parallel with that
register, and sends it to every release copy through a second register,
so the copies see the packet in the cycle after it. An alignment packet
therefore holds the start for one cycle, until the start status shows
the arm that it makes, and no carrier can be armed in the cycle before
release starts. Once release has started, alignment packets are ignored,
except in the cycle in which an overflow stops release (section 5.3).

The equalizers must send an alignment packet on all four carriers before
the same symbol, with a new event number each time (modulo 256), and
repeat such events periodically, at least once every 4096 words and at
least 64 words apart. A carrier can therefore be armed with an older event
than the others only until the next event reaches it.

5.3 Skew and overflow
---------------------

The deskew absorbs a skew of up to 56 words between carriers. The skew of
a word is the number of cycles between the first and the last carrier's
delivery of it, with the words of every carrier counted from the same
alignment event, so the cycle that each packet takes on its carrier
counts in it. The equalizers must keep the skew of every word within 56.
An overflow happens when a sample word is in a carrier's input register
(cycle ``o``) while its FIFO holds 64 unreleased words. A word counts as
unreleased up to and including the cycle in which it is released, so the
deskew never reads and writes one address in one cycle.

The overflowing word is not written. Words in the input registers in
cycles ``o+1`` and ``o+2`` are handled as usual, and release goes on in
those cycles, so a word released up to cycle ``o+2`` finishes normally.
What happens at the end of cycle ``o+2`` depends on whether release is
running in that cycle, that is, whether it started before ``o+2`` and no
earlier overflow has stopped it.

* If release is running in cycle ``o+2``, all four carriers return to the
  unaligned state at its end. Release stops, unreleased words are lost,
  and every carrier's queued packets become early packets, including a
  packet queued from the input register in cycle ``o+2``.
* If release is not running in cycle ``o+2``, only the overflowing carrier
  returns to the unaligned state at its end. Its words are dropped until
  its next alignment packet, and its queued packets become early packets.
  The other carriers keep their arms, event numbers, written words and
  tags.

A return never undoes a newer arm. A carrier armed by an alignment packet
in its input register in cycle ``o+1`` or ``o+2`` stays armed with that
event at the end of ``o+2``. Its packets queued before the arm became
early at the arm, and those queued after it are tagged for the new event.
An alignment packet in cycle ``o+2`` arms its carrier even while release
runs in that cycle, because release stops at its end.

Release cannot start in cycle ``o+2``, at whose end the return is made,
or in cycle ``o+3``, whose start status still shows the returned carriers
armed from before the overflow. A word in an input register in cycle
``o+1`` or ``o+2`` that again finds its FIFO full is a new overflow, with
its own return at the end of its own cycle ``o+2``, decided by the same
test in that cycle. No port reports an overflow, and words sent meanwhile
are handled by the rules of this section.

5.4 Top latency
---------------

The top's pipeline from its ports to the partition is listed in the
following table, for a word on ``eqN_data`` in cycle ``c``.

=======  ===========================================================
Cycle    Stage
=======  ===========================================================
c        word on ``eqN_valid``, ``eqN_packet``, ``eqN_data``
c+1      input register: a sample word is written to the deskew and
         the carrier's count advances; a packet is queued or arms
c+2      the carrier's written status registered beside it
c+3      status registered at every release copy; earliest release
         decision, with read address to the macros
c+4      macro read data, configuration handover register
c+5      earliest cycle on ``sample_data`` and ``config_*``
=======  ===========================================================

Words are released in order, one per cycle. Word ``k`` is released in the
first cycle ``d``, after the release of word ``k-1``, in which release has
started and every carrier wrote word ``k`` at or before the end of cycle
``d-2``. In every cycle in which release has started, each carrier's
queue head is handed over if its tag equals the index of the next word to
release, whether or not that word is released in the cycle. The
handover is registered at the end of the cycle, so the write reaches
``config_*`` in the same cycle as a word released in the same decision
cycle.

The top's stated input latency is therefore 5 cycles. The top does not
register results, so ``fecN_*`` follows ``result_*`` in the same cycle.
The port-to-port latency of a word is 17 cycles counted from the cycle in
which the last of the four carriers delivered it, except after release
starts with words already waiting, when the release of the word before it
can delay it further (Inter-Carrier Interference Canceller: Interface,
section 2).

6. Partition pipeline
=====================

6.1 Stages
----------

The partition pipeline advances every cycle and carries the valid bit and
the word's settings (modulation, freeze, step exponent) with each word, so
the latency in cycles is fixed. For a word on ``sample_data`` in cycle
``t``, the stages are listed in the following table. "Edge ``i``" is the
rising edge that ends cycle ``t+i-1``, after which the stage's register
holds the word.

====  ===================================================================
Edge  Stage
====  ===================================================================
1     input register, settings taken for the word
2     tentative slicer, registered on ``west_out_dec`` and ``east_out_dec``;
      sample written to the sample buffer
3     exchange register in the top channel
4     neighbour decisions registered from ``west_in_dec`` and ``east_in_dec``
5     the neighbour's next word registered
6     decision window formed, tap multiples registered
7-10  FIR, four stages, both neighbours summed at the end
11    subtraction of the FIR sum from the buffered sample
12    final slicer, registered on ``result_*``
13    LMS error correlation, first stage
14    LMS error correlation, sums per tap
15    tap update
====  ===================================================================

The cancellation latency, from the cycle a word is on ``sample_data`` to
the cycle its result is on ``result_soft``, is 12 cycles, one less than
the limit of 13.

6.2 Exchange timing
-------------------

In the assembled design the neighbour's tentative decisions of the word in
cycle ``t`` are on ``west_in_dec`` or ``east_in_dec`` in cycle ``t+3``. The
partition testbench drives the exchange inputs with this timing.

6.3 Decision window
-------------------

For the word in cycle ``t`` and each neighbour, the window holds three
words of that neighbour's decisions, each with its valid bit:

* the current word: the exchange input in cycle ``t+3``;
* the next word: the exchange input in cycle ``t+4`` if valid, else the
  exchange input in cycle ``t+5`` if valid, else none (all invalid);
* the previous word: the last valid exchange input in a cycle before
  ``t+3``, or none after reset.

A one-cycle gap after a word therefore still finds its successor, and a
gap of two cycles or more gives invalid decisions after it. The history
advances on valid words only, so the symbols before a gap stay in the
window. For own lane ``l`` (polarization ``p = l / 8``, position
``j = l mod 8``) and offset ``k`` (``-SPAN`` to ``+SPAN``), the neighbour
symbol is position ``j+k`` of the current word's polarization ``p`` when
``0 <= j+k <= 7``, position ``j+k+8`` of the previous word when ``j+k < 0``,
and position ``j+k-8`` of the next word when ``j+k > 7``. An invalid symbol
is counted as zero in the FIR and skipped in the LMS.

6.4 Configuration writes and settings
-------------------------------------

A configuration write in cycle ``t`` (``config_valid`` high, ``rst`` low)
applies to every word in a cycle at or after ``t``, and to none before.
The partition needs no spacing between writes. Writes in consecutive
cycles apply in order, and a later write to one register wins. Tap slots
outside ``-SPAN`` to ``+SPAN`` are ignored, and a modulation write with
code 2 or 3 is stored but slices as QPSK in the base revision (the parser
never sends one). The decision window follows the exchange valid bits
alone, whatever ``sample_valid`` is.
Modulation, freeze and step exponent are taken at edge 1 and travel with
the word. A tap preload is carried down the pipeline and written to the
tap registers at the end of cycle ``t+4``, so the word in cycle ``t`` is
the first whose FIR uses it.

7. Arithmetic
=============

7.1 Tentative slicer
--------------------

Each rail ``y`` of the input sample is sliced with the word's modulation:
the sign is 1 when ``y < 0``; ``m`` is 0 for QPSK, and for 16QAM ``m`` is 1
when ``|y| >= 64`` and 0 otherwise.

7.2 Leakage FIR
---------------

Taps are complex, with 12-bit two's-complement real and imaginary parts.
Tap ``T(n,p,k)`` belongs to neighbour ``n`` (west, east), polarization
``p`` and offset ``k``. The neighbour decision ``D = Dr + j Di`` takes the
levels of section 2.2. For own lane ``l``:

``c = sum over n and k of T(n,p,k) * D(n,l,k)``  (complex, exact)

An invalid decision contributes zero. Tap multiples (``T`` and ``3T``)
are formed once per tap and shared by the 8 lanes of a polarization; a
lane selects and signs them.

7.3 Subtraction and final slicer
--------------------------------

For each rail, with ``y`` the input sample of that rail and ``c`` the rail
of the FIR sum:

``z = sat10(2*y - ((c + 8) >>> 4))``

where ``>>>`` is an arithmetic shift and ``sat10`` saturates to -512 to
511. ``z`` is the soft output. The final slicer uses the word's modulation
with thresholds twice those of section 7.1: for 16QAM ``m`` is 1 when
``|z| >= 128``.

7.4 Sign-data delayed LMS
-------------------------

The error of a rail is ``e = z - R``, where ``R`` is the reference level of
the final decision, ``(2m+1) * 64`` with the decision's sign. For tap
``T(n,p,k)`` the correlation of a valid word is the sum over the 8 lanes
of polarization ``p`` whose decision ``D(n,l,k)`` is valid:

``gr = sum (eI * sI + eQ * sQ)``, ``gi = sum (eQ * sI - eI * sQ)``

where ``sI`` and ``sQ`` are +1 for a decision sign of 0 and -1 for 1. The
update of the tap is

``T = sat12(T + round(g / 2^mu))``, ``round(g / 2^mu) = (g + 2^(mu-1)) >>> mu`` for ``mu >= 1``, and ``g`` for ``mu = 0``,

with ``mu`` the word's step exponent. A word that is not valid, or whose
freeze bit is 1, updates no tap. The LMS of a word uses exactly the
decision window, with its valid bits, that the word's own FIR used, so
gaps never pair a word's error with another word's decisions. The update from the word in cycle ``t``
is written at the end of cycle ``t+14`` and is first used by the FIR of the
word in cycle ``t+10``.

7.5 Preload and update ordering
-------------------------------

A preload applies to the words at and after its cycle, and the taps it
loads must not be changed by an update from an older word. The update of
a tap group from the word in cycle ``t'`` is therefore discarded when a
preload of that group is on ``config_*`` in a cycle ``t`` with
``t-10 <= t' <= t-1``. This covers an update and a preload of one tap in
one cycle, where the preload wins.

8. Reset
========

``rst_n`` is sampled by a two-stage synchronizer at the top, followed by a
filter that asserts the internal reset only after two consecutive low
samples. Both assertion and release take effect after synchronization. In
shift mode ``test_mode`` holds the internal reset inactive. The
synchronized reset reaches each partition's ``rst`` through one register.

The effects of ``rst_n`` driven from a register on ``clk`` and low in
cycles ``a`` to ``b`` are listed in the following table. From a source
asynchronous to ``clk`` each cycle can be one later.

=================================  ==============================
Event                              Cycles
=================================  ==============================
top reset active                   ``a+3`` to ``b+2``
partition ``rst`` high             ``a+4`` to ``b+3``
``fecN_valid`` low from            ``a+5``
first word accepted on ``eqN_*``   ``b+3``
first word accepted by partition   ``b+4``
=================================  ==============================

The exchange registers at the top are reset together with the partitions
(``a+4`` to ``b+3``), so a partition leaving reset never receives a valid
bit that its neighbour held before its own reset.

The minimum reset length, with the clock running, is 2 cycles of ``clk``
when ``rst_n`` comes from a register on ``clk`` and 3 cycles when its
source is asynchronous to ``clk``. A low pulse of one cycle from a
register on ``clk`` has no effect. An asynchronous edge can fall inside
the first stage's sampling window and be taken at either of two edges, so
a pulse of exactly 2 cycles can give only one clean low sample and be
dropped, and a pulse of just over one cycle can be sampled low twice and
reset the block. A synchronous reset clears every valid bit, count,
pointer, queue and configuration register in one edge, so a reset of the
minimum length also clears the deskew and both pipelines. Datapath
registers have no reset. No port accepts a transfer while the logic
behind it is in reset.

A reset of a partition alone (``rst`` high) clears that partition's valid
bits, history and configuration registers to their reset values, and
drives ``result_valid``, ``west_out_valid`` and ``east_out_valid`` low from
the cycle after the first reset edge. Exchange inputs in a cycle with
``rst`` high are ignored, and the previous word of the decision window is
none until the first valid exchange word after reset. A preload still on
its way to the tap registers, and every pending LMS update, is dropped by
the reset.

9. Clocks, modes and test
=========================

The clock and mode names below are used by the limits and every sign-off
SDC.

======  ===============================  ==================  ========
Mode    Case analysis                    Clock on the flops  Period
======  ===============================  ==================  ========
func    test_mode = 0, scan_en = 0,      ``clk``             0.714 ns
        scan_clk = 0
shift   test_mode = 1, scan_en = 1       ``scan_clk``        5.0 ns
======  ===============================  ==================  ========

A clock multiplexer behind a wrapper at the top's clock root selects
``scan_clk`` when ``test_mode`` is high. Its synthesized gate passes
``scan_clk`` for part of every cycle even while ``test_mode`` is low, so
``scan_clk`` must be held low in ``func``. The partitions have one clock
port, and their shift-mode SDC creates ``scan_clk`` on port ``clk``. All
scan flops use synchronous reset. Clock gates (integrated clock gate cells
behind a wrapper, test enable on ``scan_en``) gate the LMS tap registers,
the configuration registers and the datapath stages on invalid cycles in
the partitions, and the input, queue, handover and exchange registers at
the top.
Reset is ORed into the enable of every gate that clocks a register with a
reset value. Each partition has eight scan chains and the top four, each
on its own ``scan_in`` and ``scan_out`` bit.

10. Memories
============

All 32 macros are ``fakeregfile_64x64`` (64 words of 64 bits, one read and
one write port, 8.36 by 28 um, pins on the west edge in M4, typical view
only).

=====================  ==================  ==================================================
Use                    Count               Organisation
=====================  ==================  ==================================================
deskew buffer, top     4 per carrier, 16   256-bit FIFO, 64 deep, one write pointer per
                                           carrier, one read pointer shared by all four
sample buffer          4 per partition     256-bit circular delay line, written every cycle,
                                           read address a fixed offset behind the write address
=====================  ==================  ==================================================

The sample buffer is written at edge 2 and read so that the word's sample
is registered at edge 10, next to the FIR sum. The valid bit travels in
registers beside the buffer.

11. The 64QAM revision
======================

The 64QAM revision adds modulation code 2 (64QAM), with ``m`` from 0 to 3.
The rules below apply to code 2 only, and QPSK and 16QAM are unchanged.
The tentative slicer gives ``m = min(3, |y| >> 5)``, the final slicer
``m = min(3, |z| >> 6)``, the FIR adds the tap multiples ``5T`` and
``7T``, and the reference level of section 7.4 is ``(2m+1) * 32``. The
parser accepts code 2. Latency, ports and every other rule are unchanged.

The FIR always uses the neighbour's full decision, so a carrier in QPSK or
16QAM next to a 64QAM carrier cancels with the levels 5 and 7 that the
neighbour sends. The 64QAM levels lie at ``16(2m+1)`` input LSBs, half the
spacing of the other codes, so the taps that cancel a given leakage halve
after a change to or from 64QAM and adapt again unless they are preloaded.
Code 3 is still discarded by the parser and slices as QPSK if written to a
partition.

12. Floorplan and power
=======================

12.1 Top
--------

The top is a die of 505.872 by 198.720 um (2.546 : 1) with the four
partitions in one row, all in orientation R0, carriers 1 to 4 from west to
east. Every gap between two partitions, and between a partition and the
die edge, is a channel of at most 10 um, and the top's logic and its 16
deskew macros are placed in these channels. Each channel is a whole number
of sites or rows wide, and each partition stands a whole number of M5
pitches from the die edge, so that its pins lie on the top's M5 tracks.
Sites and M5 tracks meet every 0.432 um, and the partition pitch is
287 such steps (123.984 um). The die is then
114.048 + 3 x 123.984 + 2 x 9.936 = 505.872 um wide and
178.740 + 2 x 9.990 = 198.720 um high. The outline is listed in the
following table.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Die                             505.872 x 198.720 um, core the die less one
                                row at south and north
Partition origin                x = 9.936 + 123.984 (N-1) um, y = 9.990 um
Channel, west and east edges    9.936 um
Channel between partitions      9.936 um
Channel, south and north edges  9.990 um
==============================  ===========================================

Release 1.0 used a partition of 2096 sites by 672 rows (die 115.344 x
183.600 um) in a die of 511.056 by 203.580 um, and is rebuilt from its
release commit 49047e2 (Run Record: Outline of Release 1.1).

The deskew macros stand upright in the vertical channels with their pins
toward the partition of their carrier. Banks 0 and 1 of carrier N are in
the channel west of partition N and banks 2 and 3 in the channel east of
it, beside the half of the partition that takes their lanes. Banks 0 and 2
stand beside the lower part of the partition's edge and banks 1 and 3
beside its upper part, so each channel between two partitions holds two
macros below and two above the band of exchange pins. Turned macros cannot
be used, because their M4 pins then lie in one row along the layer, closer
than a via with its minimum-area metal allows. The top routes the macros'
buses over 30 um strips along the partitions' west and east edges, where
the partition leaves M6 to it.

The input register of each carrier is fixed along the south edge over its
``eqN`` pins, and the handover register under the partition's sample and
configuration pins, bit by bit under the pin it feeds. The exchange
registers stand in the vertical channels at the height of the exchange
pins, in a band that holds nothing else. The address and data entries of
each packet queue, with their head multiplexer, stand in the north channel
over their partition. The queues' tags and control, the release copies and
the rest of the top are placed by timing in the south channel.

Every top port is placed on M5 at the free track nearest the partition pin
that it feeds or is fed by. The pin plan is listed in the following table.

=============================================  =====  ======================================
Ports                                          Edge   Place
=============================================  =====  ======================================
``eqN_data``, ``eqN_valid``, ``eqN_packet``    South  under the matching ``sample_*`` and
                                                      ``config_valid`` pins of partition N
``fecN_valid``, ``fecN_soft``, ``fecN_hard``   North  over the matching ``result_*`` pins
``scan_in[8N-8+i]``, ``scan_out[8N-8+i]``      South  under ``scan_in[i]``, ``scan_out[i]``
                                                      of partition N
``scan_in[31+N]``, ``scan_out[31+N]``          South  beside those of carrier N
``clk``, ``scan_clk``, ``test_mode``,          South  under the centre channel
``rst_n``, ``scan_en``
=============================================  =====  ======================================

The detailed figures and their derivation are given in the Inter-Carrier
Interference Canceller: Top Floorplan, sections 2 to 4 and 8.

12.2 Partition
--------------

The partition is 114.048 by 178.740 um, with a core of 2072 sites by 654
rows, 111.888 by 176.580 um (19,757 um2), inside a margin of 1.080 um.
Its layout is a mirror image about the north-south axis. The west FIR and its LMS are
placed in the west half and the east ones in the east half, so the
exchange reaches each half from its own side. Samples enter on the south
edge and results leave on the north edge. The pin plan is listed in the
following table.

=====  =====  ====  ==========================================================
Edge   Layer  Pins  Order, west to east or south to north
=====  =====  ====  ==========================================================
South  M5     449   ``sample_data[127:0]``, configuration, ``scan_*[3:0]``,
                    ``sample_valid``, ``rst``, ``clk``, ``scan_en``,
                    ``scan_*[7:4]``, configuration, ``sample_data[255:128]``
North  M5     417   lane by lane, soft then hard, ``result_valid`` between
                    lanes 7 and 8
West   M4     194   valid bits, then ``west_out_dec[b]`` and ``west_in_dec[b]``
                    interleaved, from 59.16 to 119.58 um
East   M4     194   as west, each output at the height of the matching input
                    on the west edge
=====  =====  ====  ==========================================================

The four sample-buffer macros stand in one column on the north-south axis,
28.080 um apart, so that every pin lies on an M4 track. Their placement is
listed in the following table, from south to north.

====================  ==========  ======  ================  =========
Instance              Lanes       Orient  Origin (um)       Pins face
====================  ==========  ======  ================  =========
``u_sample_buffer0``  0 to 3      R0      52.866, 32.400    west
``u_sample_buffer2``  8 to 11     MY      52.866, 60.480    east
``u_sample_buffer1``  4 to 7      R0      52.866, 88.560    west
``u_sample_buffer3``  12 to 15    MY      52.866, 116.640   east
====================  ==========  ======  ================  =========

The registers behind ``sample_*`` and ``result_*`` are held by placement
guides in 12 um bands along the south and north edges. The detailed
figures are given in the Inter-Carrier Interference Canceller: Partition
Floorplan, sections 2 to 4.

12.3 Utilization and freeze
---------------------------

Utilization counts standard cells, taps and macros over the core area. The
outline is frozen at 114.048 by 178.740 um, sized from the routed 64QAM
revision. The figures that the project's utilization script measures on
the routed layouts in it are listed in the following table.

================  ===========  =======================================  ===========
Revision          Target       Measured                                 State
================  ===========  =======================================  ===========
Base              near 61%     58.5% routed with spares, 58.2%          open
                               without them
64QAM             65.5 to      66.6% routed with spares, 66.3%          open
                  66.5%        without them (65.9% in release 1.1)
================  ===========  =======================================  ===========

The RTL of the base revision is frozen at commit ebde390, with line
coverage of 100% at both levels and branch coverage of 100% (partition)
and 99.1% (top). Its last two changes came from the
top's layout reports: each packet queue entry's tag got a clock gate of its
own, and the queue's head is selected by a one-hot copy of the read
pointer, both with the same function (Run Record: Top, Upright Deskew
Macros and Routing over the Partitions, section 3). From the freeze on, an
RTL change needs a reason from a report, a review or a failing test,
recorded with it.

The 64QAM revision grew the synthesized area by 16.8% against the 8% of
the plan (Run Record: 64QAM Revision, Trial Synthesis and Benches,
section 5), and by 13.4% after its tap products were redesigned, so the
two limits cannot both be met. The band of the final revision decides the
outline. The partition of 2072 sites by 654 rows puts the revision at
65.9% and the base at 58.4% (Run Record: Outline of Release 1.1,
section 3). The top's die, channels and pins follow from the frozen
outline. The project's utilization check reads "near 61%" as 59 to 63%,
fails the base revision on it, and the miss is listed as pending. From
release 1.2 the base layers hold spare cells, which take 0.33% of the core
(Inter-Carrier Interference Canceller: Spare Cells), and put the 64QAM
revision 0.1% above its band; that miss is listed as pending too.

12.4 Layers
-----------

The layers of each level are listed in the following table.

=========  ==========================  ======================================
Level      Signals                     Power grid
=========  ==========================  ======================================
Partition  M2 to M6, M1 for cell pins  M1 and M2 rails, M5 and M6 straps
Top        M2 to M7, clocks M4 to M7   M1 and M2 rails, M7, M8 and M9
                                       straps, via stacks onto the macros
=========  ==========================  ======================================

Nothing of the partition lies above M6, and within 30 um of its west and
east edges its signals keep off M6. The top routes M6 over these strips
and M7 over the whole partition, which carries the buses between the
channels. M8 and M9 carry power alone.

12.5 Power grid
---------------

The grid of both levels is listed in the following table. Pitch is that of
one net. The partition alternates VDD and VSS straps, and the top places
its straps in VDD and VSS pairs.

=========  =======  ==========  ==========  ==========  ====================================
Level      Layer    Direction   Width (um)  Pitch (um)  Use
=========  =======  ==========  ==========  ==========  ====================================
Partition  M1, M2   along rows  0.018       0.540       rails
Partition  M5       vertical    0.120       2.160       straps
Partition  M5       vertical    0.120       1.080       over the macros, onto their M4 bars
Partition  M6       horizontal  0.288       4.320       straps and supply pins
Top        M1, M2   along rows  0.018       0.540       rails in the channels
Top        M7       vertical    0.544       20.664      cross the partitions' M6 pins and
                                                        the deskew macros' M4 bars
Top        M7       vertical    0.288       20.664      half-way, in two south channel bands
Top        M7       vertical    0.288       4.180       over the deskew macros, onto their
                                                        M4 bars
Top        M8       horizontal  0.760       2.565       straps
Top        M9       vertical    1.600       10.332      supply pins, full height
=========  =======  ==========  ==========  ==========  ====================================

The top's supply pins are its M9 straps over the full die height, which
stand for a bump array. The M7 pitch is one sixth of the partition pitch
of 123.984 um and the M9 pitch half of it, so every partition sees the
same straps.

The static IR drop of the two levels adds, so the limit of 3% per rail is
shared between them. Every SRAM macro counts 4 mW, and the top counts each
partition at the power of the partition's own sign-off run. The shares and
the measured drops are listed in the following table.

=========  ======  ==================================  ==================================
Level      Share   Base revision                       64QAM revision
=========  ======  ==================================  ==================================
Partition  1%      0.79% VDD, 0.58% VSS at 128.5 mW    0.53% VDD, 0.58% VSS at 137.3 mW
                   (run 103)                           (run 104)
Top        2%      1.38% VDD, 1.41% VSS at 731.1 mW    1.50% VDD, 1.41% VSS at 766.4 mW
                   (run 105)                           (run 106)
Sum        3%      2.17% VDD, 1.99% VSS                2.03% VDD, 1.99% VSS
=========  ======  ==================================  ==================================

The drops were measured by the release sign-off runs 103 to 106 on the
layouts of release 1.1, each on its own revision's layout. Each top
counts its partitions at the power of its own revision's partition run.

The grid of each level is described in the Inter-Carrier Interference
Canceller: Partition Floorplan, section 5, and Top Floorplan, section 5.

13. Clocking
============

13.1 Clock structure
--------------------

``clk`` and ``scan_clk`` enter under the centre channel, each through a
port buffer, and meet at the clock multiplexer at the top's clock root,
which selects ``scan_clk`` while ``test_mode`` is high. One tree runs from
the multiplexer through the clock gates to every register of the top, to
the deskew macros of each carrier through one buffer of their own
(``deskewN_clock_buffer``), and to the ``clk`` pin of each partition. Each
partition builds its own tree from ``clk`` through its clock gates. The
modes and their case analysis are given in section 9. Each level also has
a flow constraint file, read by synthesis and layout, in which both clocks
are live as exclusive groups and the test controls are free, so that the
clock tree and hold repair see the shift paths (Inter-Carrier Interference
Canceller: Timing Constraints, sections 1 and 5).

Every clock gate is an ``ICGx2_ASAP7_75t_L`` behind the clock gate wrapper,
with its test enable on ``scan_en``. The gates are listed in the following
table.

=========  ==========================================  ======================================
Level      Registers                                   Enable
=========  ==========================================  ======================================
Partition  input register                              ``sample_valid``
Partition  configuration registers                     write or ``rst``
Partition  preload on its way to the taps               preload valid of the stage before
Partition  tentative decisions                         word valid, output valid or ``rst``
Partition  exchange inputs and history                 exchange valid
Partition  stages 5 to 14, sign delay, tap multiples   valid bit of the stage before
Partition  result registers                            valid, ``result_valid`` or ``rst``
Partition  tap registers                               LMS update, preload or ``rst``
Top        input register                              ``eqN_valid``
Top        queue entries                               write to the entry
Top        handover registers                          read data or handover valid
Top        exchange decisions                          exchange valid
=========  ==========================================  ======================================

13.2 Insertion delay and skew
-----------------------------

The top's tree reaches each partition's ``clk`` pin early by the
partition's insertion delay, read from the partition's timing view (about
197 ps at SS and 123 ps at FF). The partition's port registers then fall
within 30 ps of the mean clock arrival at the top's registers, and every
partition port budget counts from that arrival. The sign-off bar for the
skew at port registers is 35.7 ps, 5% of the period. The targets and the
measured figures are listed in the following table.

==================================  ========  ===========================  ===========================
Figure                              Target    Base revision                64QAM revision
==================================  ========  ===========================  ===========================
Partition port-register skew        35.7 ps   11.8 ps (run 103)            12.7 ps (run 104)
Partition clock skew                          24.3 ps (run 103)            21.2 ps (run 104)
Partition clock-pin slew            60 ps     41.3 ps typical (run 103)    39.6 ps typical (run 104)
Top port-register skew              35.7 ps   15.1 ps (run 105)            18.0 ps (run 106)
Top clock-pin slew                  60 ps     41.0 ps typical (run 105)    39.3 ps typical (run 106)
Partition registers off the top's   30 ps     -15.4 to +13.4 ps at SS,     -11.2 to +21.1 ps at SS,
mean arrival                                  +2.9 to +20.2 ps at FF       +4.1 to +16.0 ps at FF
Port-register skew across levels    30 ps     13.0 ps SS, 12.5 ps FF in    not measured
                                              release 1.0, not measured
                                              in release 1.1
==================================  ========  ===========================  ===========================

The figures are those of the layouts of release 1.1 (commit 709c273). The
skews and slews come from their release sign-off runs 103 to 106, and the
arrivals of the partitions' registers from the top flow's report on its
routed repair. The flat figure across levels was measured with sign-off
parasitics on the layouts of release 1.0 (Run Record: Flat Timing and the
Targets Outside Sign-off, section 7) and has not been repeated on those
of release 1.1. The tree settings and the measured arrivals are given in
the Inter-Carrier Interference Canceller: Top Floorplan, sections 10
and 11.

``rst`` also drives the enables of partition clock gates, whose check
falls at the gate's clock pin, up to 120 ps before the registers' mean
arrival. Its budget is tighter for that reason (Inter-Carrier Interference
Canceller: Timing Constraints, section 4.3).

13.3 Scan chains
----------------

The design has 36 scan chains, each on its own ``scan_in`` and
``scan_out`` bit, and no chain crosses a partition edge. Shift runs at
200 MHz on ``scan_clk``. The chains are listed in the following table.

=========  ==========================  ===================================================
Level      Chains                      Order
=========  ==========================  ===================================================
Partition  8, ``scan_in[7:0]`` to      eight vertical strips of equal count, west to
           ``scan_out[7:0]``           east, each up its west half and down its east
                                       half, lengths within one flop
Top        4, ``scan_in[35:32]`` to    flops sorted west to east in four groups of
           ``scan_out[35:32]``         2,570 or 2,571, stitched clock gate by clock gate
=========  ==========================  ===================================================

The kit's scan flop has only an inverted output, so each flop inverts the
bit it shifts. The three flops of the reset synchronizer are kept out of
the chains. A chain of the top stays behind one clock gate while that gate
has flops left in its group, because a link between the branches of two
gates misses hold in shift at the fast corner (Inter-Carrier Interference
Canceller: Top Floorplan, section 7).

14. Change C1
=============

Under change C1 the step-size packet also controls adaptation. A step-size
packet with exponent 15 stops adaptation on its carrier as a freeze packet
of 1 does, and a step-size packet with exponent 0 to 14 sets the exponent
and resumes adaptation as a freeze packet of 0 does. The change is made on
the 64QAM revision in metal only, on the spare cells of that revision's
base layers (Inter-Carrier Interference Canceller: Spare Cells), and its
RTL is the 64QAM revision's with one further patch. Ports, pins,
latencies, the packet format, the configuration addresses and every rule
not named below are those of section 11.

14.1 Rule
---------

The packets of one carrier act on adaptation as listed in the following
table. Each applies from the word that it is tagged with (section 4.2),
and a later packet wins.

===================  ===================================  =================================
Packet               Adaptation                           Step exponent in force
===================  ===================================  =================================
Step size, 0 to 14   resumed                              set to the packet's exponent
Step size, 15        stopped                              unchanged
Freeze, bit 8 = 1    stopped                              unchanged
Freeze, bit 8 = 0    resumed                              unchanged
===================  ===================================  =================================

A packet never stores exponent 15, so after a step-size packet of 15 a
freeze packet of 0 resumes adaptation with the exponent in force before
the 15. This changes the meaning of the freeze field of section 4.1. A
freeze packet of 1 now holds only until the next freeze packet of 0 or
step-size packet of 0 to 14, whichever comes first. The text of sections
4.1 and 6.4 is left as it is, and this section takes precedence over it.

14.2 Each level's part
----------------------

The top turns a step-size write of 15 into a freeze write. The handover's
stage register holds each write for one cycle before the configuration
register takes it, and the configuration register takes address 5 instead
of 4 when the stage holds address 4 with ``config_data[3:0]`` = 15. The
data is passed unchanged, so the freeze write carries 15 in
``config_data[3:0]``. Bit 0 is 1, and the partition reads no other bit at
address 5.

The partition lets a step-size write clear freeze. A write to address 4
clears the freeze register and the freeze bit of the word in its cycle,
and stores bits 3:0 in the step exponent register as before. A write of
15 made directly on a partition's ``config_*`` is therefore still stored,
and it ends a freeze. The word then adapts with ``mu`` = 15, whose updates
are 0 (section 14.3). The top never sends such a write.

Each part is placed where it fits in metal. The compare and the address
select lie between the top's stage and configuration registers, so they
have a full cycle and no path from the queue. A rule at the parser queue
was rejected because the queue's pop settles too late at SS for spare
logic in front of the entry clock gates. The resume needs no state but the
partition's freeze register, because the exponent in force is never
overwritten by a 15. The top holds no copy of the exponent, so the top
alone could not restore it.

14.3 Exponents 14 and 15 in the 64QAM revision
----------------------------------------------

The arithmetic of section 7.4 already rounds every update to 0 for
exponents 14 and 15, because the correlation of one word stays below 2^13
in magnitude. A step-size packet of 15 between words that adapt with
another exponent therefore gives the same outputs with and without change
C1. The change shows only where step-size and freeze packets mix. After a
step-size packet of 15 and a freeze packet of 0, change C1 adapts with the
exponent in force before the 15, while the 64QAM revision keeps exponent
15 and writes updates of 0. After a freeze packet of 1 and a step-size
packet of 5, change C1 adapts with exponent 5, while the 64QAM revision
stays frozen. A test that must fail on the 64QAM revision uses such
sequences.

14.4 Ports
----------

No port or pin is added or changed. The ports of the top carry the same
packets, and the change shows at ``fecN_*`` only through the taps. At the
partition ``config_*`` carries a freeze write (address 5, ``config_data``
= 15) where the 64QAM revision carries a step-size write of 15, and a
step-size write now also clears freeze. The Inter-Carrier Interference
Canceller: Interface, section 11, gives the change cycle by cycle.

14.5 Requests that meet
-----------------------

The outcomes where packets meet under change C1 are listed in the
following table. Two packets with no word between them apply from two
consecutive words (section 4.2). Every case not listed is as in the 64QAM
revision.

=====================================  ================================================
Case                                   Outcome
=====================================  ================================================
Freeze 1, then step size 5             Adapts with exponent 5 from the step-size
                                       packet's word.
Step size 15, then freeze 0            Adapts with the exponent in force before the
                                       15 from the freeze packet's word.
Step size 15, then step size 15        Stays stopped, with the exponent unchanged.
Step size 15, then step size ``k``     Adapts with ``k`` (0 to 14) from the second
                                       packet's word.
Step size ``k`` and freeze 1 on        The first word adapts with ``k`` and the
consecutive words                      second is frozen.
Freeze 1 and step size ``k`` on        The first word is frozen and the second adapts
consecutive words                      with ``k``.
Step size 15 as an early packet        Written while release is stopped, so the first
                                       word after alignment is frozen. The exponent of
                                       an earlier early packet stays in force.
Step size 15 and a tap preload         The preload is written as it is while frozen
                                       (section 7.4), and the taps keep its values
                                       until adaptation resumes.
Freeze 1, a tap preload, then step     Adapts with exponent 4 from the step-size
size 4                                 packet's word, starting from the preloaded
                                       taps. The 64QAM revision stays frozen.
Reset                                  Exponent 8 and freeze 0. A write held in the
                                       handover is dropped with the queue (section 8).
=====================================  ================================================
