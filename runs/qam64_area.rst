=====================================================================
Run Record: 64QAM Revision, Area of the Tap Products
=====================================================================

1. Cause
========

The 64QAM revision as first drafted (Run Record: 64QAM Revision, Trial
Synthesis and Benches) added 16.8% of synthesized partition area where the
requirements expect about 8%. All runs below are of the working tree on top
of commit 45e7142, synthesized at the slow corner by the project's rules.

``make qam64-module-area`` runs ``scripts/module_area.py``, which
synthesizes each partition module alone through the project's synthesis
rule and tables it per revision in ``build/qam64/area/``. It takes the
base and the patched copy, or the revisions named in ``QAM64_AREA_REVS``. A module alone
sees its inputs 150 ps after the clock and its outputs free, so the modules
do not add up to the partition. The partition's share of each module
(instances times area, the FIR with its 16 lanes) is listed in the
following table. The last row is the whole partition with its own
constraints.

====================  =========  ==========  ==========  ==========  ==========
Module                Base, um2  Draft, um2  Try 1, um2  Try 2, um2  Try 3, um2
====================  =========  ==========  ==========  ==========  ==========
icic_carrier_config   238.0      238.0       238.0       238.0       238.0
icic_carrier_control  33.1       33.1        33.1        33.1        33.1
icic_carrier_slicer   81.1       92.9        92.9        92.9        92.9
icic_carrier_window   594.3      715.6       715.6       583.0       412.8
icic_carrier_taps     523.5      892.9       892.9       892.9       864.2
icic_carrier_fir      4,196.4    5,396.5     6,314.4     5,514.4     5,501.2
icic_carrier_result   1,535.4    1,581.6     1,581.6     1,581.6     1,581.6
icic_carrier_lms      1,679.4    1,679.4     1,679.4     1,679.4     1,679.4
icic_carrier          9,475.5    11,065.2    11,949.1    11,108.4    10,745.1
====================  =========  ==========  ==========  ==========  ==========

The two FIRs carry 1,200 um2 of the draft's 1,590 um2 of growth, the tap
multiples 369 um2 and the windows 121 um2. A lane synthesized alone grows
from 137.6 to 168.2 um2 and from 36 to 225 XOR and XNOR cells. The draft
selects a magnitude among ``T``, ``3T``, ``5T`` and ``7T`` (mostly
``AOI22xp5`` and ``NAND2xp5``) and then inverts it for a negative sign
(``XNOR2xp5`` or ``XOR2xp5``, 0.131 um2 a bit), where the base folds the
sign into a one-hot selection among ``T``, ``3T`` and their complements.
With 96 lane-taps of four 15-bit terms the inversion is about 5,760 cells,
and XOR and XNOR cells grow from 4,316 to 10,287 in the partition.

Of the 1,248 added registers, 720 hold the ``5T`` and ``7T`` multiples and
192 the fifth select bit of each rail. The window keeps one decoded select
per lane and tap, so a window position is registered up to three times.

2. Attempts
===========

Each attempt was judged by synthesis of the whole partition. The results
are listed in the following table against the base and the draft. Growth
is over the base's 9,475.5 um2, and the estimate is the worst slack of
synthesis's layout estimate at the slow corner.

=====  =====================================  ======  =========  ==========  ======  ========
Try    Idea                                   Cells   Registers  Area, um2   Growth  Estimate
=====  =====================================  ======  =========  ==========  ======  ========
Base   QPSK and 16QAM                         62,733  12,212     9,475.5     --      +0.4 ps
Draft  magnitude select, sign inverted        75,512  13,460     11,065.2    16.8%   +1.0 ps
1      8-way select of complemented           89,143  13,460     11,949.1    26.1%   +1.2 ps
       multiples
2      compact select, decoded in the lane    76,762  13,172     11,108.4    17.2%   +1.3 ps
3a     odd multiples share their low bits     74,350  13,340     10,934.6    15.4%   +0.5 ps
3b     3a, bit 0 of a negative term kept      74,129  13,340     10,896.4    15.0%   +3.8 ps
3c     3b, compact select decoded in lane     74,861  13,052     10,870.1    14.7%   +5.4 ps
3      3c, one select per window position     74,238  12,540     10,745.1    13.4%   +2.2 ps
=====  =====================================  ======  =========  ==========  ======  ========

Attempt 1 complements ``T``, ``3T``, ``5T`` and ``7T`` once per tap, so
that the sign is shared by the eight lanes of a polarization, and selects
one-hot among the eight signed multiples in each lane. The selection grows
from four to eight inputs a bit, and synthesis builds it from
``OAI22xp5``, ``AOI221xp5`` and ``OAI221xp5`` cells at more than twice
the cost of the inversion it removes (a lane alone takes 205.4 um2). It
adds 884 um2 to the draft and was dropped. With four magnitudes, an
``XNOR2xp5`` per bit is cheaper here than any selection that absorbs the
sign.

Attempt 2 registers a rail as its sign and ``m`` with one valid bit per
lane and tap (7 bits instead of 10) and decodes the magnitude in the lane.
It saves 288 registers but the decoders cost more, 43 um2 over the draft.

Attempt 3 keeps the inversion and takes away the area around it, in four
steps.

- The odd multiples share their low bits with the tap. ``3T`` and ``7T``
  end in ``T[0]``, ``5T`` in ``T[1:0]``, and ``7T[1]`` equals ``3T[1]``,
  so these bits get no registers (120 fewer) and the lanes' selection of
  bits 0 and 1 reduces to one or two inputs (3a).
- A negative term keeps bit 0 and inverts only the bits above it. Where
  bit 0 is set, which it is for every odd tap, that is already the two's
  complement, and otherwise a carry of two is added at bit 1. This drops
  one inversion per term (3b).
- The compact select of attempt 2, which alone cost 43 um2, now saves
  26 um2, since bits 0 and 1 of the magnitude need no one-hot decode (3c).
- The window registers the two magnitude bits of each rail once per
  position and takes the signs and valid bits from the first stage of the
  LMS sign delay, which holds exactly these at the same edge. The lanes
  decode the magnitudes, so a magnitude register drives decoders in up to
  three lanes instead of 30 selection inputs in one, and the window's
  per-lane copies go. This saves 512 registers (3).

Attempt 3 is kept. It adds 1,269.6 um2 (13.4%) to the base, 320 um2 less
than the draft, with 328 registers over the base where the draft had
1,248. Its worst estimated path is the LMS half-polarization sum at stage
13, as in the base, at +2.2 ps.

Note that synthesis's ideal timing, before repair and with wires by fanout
alone, now reads -161.9 ps (draft -46.3 ps) on a stage 7 product. A sign
register of the window drives the inversions of three lanes, 90 inputs,
and the ideal report drives them through an ``INVxp67`` and one
``BUFx4``. The layout estimate, which counts repair buffers, meets it. The
layout will show whether the tree holds.

3. Kept design
==============

The changes from the draft are listed in the following table. The
latency stays at 12 cycles with no stage added, and ``TAPS`` stays at 3.

========================  ===================================================
Unit                      Change from the draft
========================  ===================================================
Decision window           magnitudes registered once per window position,
                          signs and valid bits from the LMS delay's first
                          stage, select ``{valid, sign, m, sign, m}`` of 7
                          bits per position
Tap multiples             ``3T[13:1]``, ``5T[14:2]`` and ``7T[14:2]`` are
                          registered, the low bits come from ``T`` and
                          ``3T[1]``
FIR lane                  magnitudes decoded per tap, a negative term keeps
                          bit 0, with a carry of two at bit 1 where bit 0 is
                          clear
========================  ===================================================

The top is unchanged by the rework. It synthesizes to 20,465 cells and
7,400.5 um2 with both the draft and attempt 3 (the trial record gives
20,306 cells and 7,378.5 um2 for the draft at its own commit).

With the trial record's factor of 1.122 from synthesized to routed cell
area and 936 um2 of macros, the revision needs about 12,992 um2, so an
outline that puts it at 66% has about 19,685 um2 of core and puts the base
near 58.8%. The draft gave about 57% in the same way. Laid out later, attempt
3 routed at 63.3% in the frozen outline and at 66.4% in an outline of
19,678 um2 with the base at 58.7% (Run Record: Partition Outline From the
64QAM Revision).

4. Runs
=======

``make qam64-bench`` ran ``signoff run --only design,bench,mutants`` on the
patched copy at both levels, with the results in the following table.

==================  ================================  ================================
Check               Partition                         Top
==================  ================================  ================================
design              PASS, 14 of 14                    PASS, 14 of 14
bench               PASS, 14 of 14, latency 12        PASS, 15 of 15, 8 symbols/cycle
mutants             PASS, 29 of 30, control 20 of 20  PASS, 29 of 30, control 20 of 20
==================  ================================  ================================

The partition's survivor is the one of the draft, ``sign_valid`` of a
window position held at 1 in an LMS term select. The top's survivor holds
the clock input of the gate of stage 11 of carrier 1's west window at 1.
It is the survivor of the base's top sign-off (Run Record: Top Sign-off),
whose proof was made on the base and was not run on the revision. The
top's draw is a new one and scores higher than the
draft's 27 of 30 and 18 of 20. Of the mutants in the changed window, tap
and lane logic, 14 were drawn in the partition and 8 at the top. All were
caught except two at the top that sign-off proved equivalent, so the tests
were not changed. The benches took 33 s (partition) and 176 s (top), and
the whole run 20 minutes on four CPUs.

``scripts/module_area.py`` failed as it should when an SDC could not be
read (synthesis exits 2 with SDC-002 and the script stops) and when a
revision's folder holds no partition sources.

5. Not checked
==============

Attempts 1 and 2 and steps 3a to 3c were judged by synthesis alone, with
no bench. No equivalence, coverage or gate-level run was made on attempt
3, and the figures of Run Record: Static Drop at the 64QAM Revision's
Power stand for the draft. Its routed trials are recorded in Run Record:
Partition Outline From the 64QAM Revision.

The 8% of the requirements was not reached. The partition still holds
about 6,000 more XOR and XNOR cells than the base (10,318 against 4,316),
mostly the sign inversion of the lanes' terms, which no attempt could
undercut with this library.
