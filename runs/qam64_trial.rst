=====================================================================
Run Record: 64QAM Revision, Trial Synthesis and Benches
=====================================================================

1. What was built
=================

The 64QAM revision is a patch set on the frozen base. ``make qam64-src``
copies ``rtl/``, ``tb/``, ``models/``, ``designs/`` and ``design.json``
into ``build/qam64/src/`` and applies ``eco/qam64/rtl.patch`` and
``eco/qam64/tb.patch`` to the copy. The base RTL and scripts are not
changed. The sizing parameter stays at ``TAPS`` = 3, and the latency
stays at 12 cycles with no stage added. The changes are listed in the
following table.

========================  ===================================================
Unit                      Change
========================  ===================================================
Tentative slicer          code 2 gives ``m = min(3, |y| >> 5)``, and ``m[1]``
                          reaches the exchange outputs
Decision window           a rail is a sign bit and a one-hot magnitude of
                          1, 3, 5 or 7, so a tap select grows from 8 to 10
                          bits per lane
Tap multiples             ``5T`` and ``7T`` are registered at edge 6 beside
                          ``T`` and ``3T``, once per tap and polarization
FIR lane                  8-level selection into 15-bit terms and 16-bit
                          products at edge 7
Final slicer, LMS error   code 2 gives ``m = min(3, |z| >> 6)`` and the
                          reference ``(2m+1) * 32``
Parser                    modulation code 2 is queued, code 3 is discarded
========================  ===================================================

The window, tap multiples and FIR lane were later reworked for area, and
the figures below are of this first draft (Run Record: 64QAM Revision,
Area of the Tap Products).

The benches add one run each (``+test=qam64``) and draw all three codes
in their random runs. The partition run changes between every pair of
codes in mid-traffic and in gaps, writes two codes on one word and code 3,
and checks lanes 3 and 4 against frozen taps at both ends of their range,
where ``7T`` is largest. The top run changes all four carriers through the
three codes on chosen words at a skew of 24 words, and leaves one carrier
on 16QAM for 60 words. Every level of 64QAM is at ``16 * (2m+1)`` input
LSBs in both benches, so that level 7 fits in a sample.

2. Figures
==========

Both levels of the copy were synthesized with ``make qam64-synth``, which
runs the project's synthesis rules at the slow corner in
``build/qam64/synth/``. The base was synthesized by the same rules at
commit 0d5ba85 and gave the same figures as ``build/synth/``. The
partition's report reads as follows.

.. code-block:: text

   cells 75512
   registers 13460
   area 11065.209
   worst slack -46.2855

The figures of both levels are listed in the following table. Slack is
at the SS corner. "Ideal" is timed with ideal clocks and fanout wires, and
"estimate" with the layout estimate of synthesis (wires, tree and port
buffers).

=========================  ==========  ==========  =======
Figure                     Base        64QAM       Change
=========================  ==========  ==========  =======
Partition cells            62,733      75,512      +20.4%
Partition registers        12,212      13,460      +10.2%
Partition area, um2        9,475.5     11,065.2    +16.8%
Partition SLVT cells       7.0%        6.5%
Partition slack, ideal     -52.5 ps    -46.3 ps
Partition slack, estimate  +0.4 ps     +1.0 ps
Top cells                  20,327      20,306      -0.1%
Top registers              10,253      10,253      0
Top area, um2              7,378.9     7,378.5     0.0%
Top slack, ideal           -341.5 ps   -331.4 ps
Top slack, estimate        +6.3 ps     +3.2 ps
=========================  ==========  ==========  =======

The partition's worst estimated path in the revision runs from a tap
select of ``u_window_west`` to a product register of ``u_fir_west``
(stage 7), which absorbs the added levels. In the base it was the LMS
correlation sum at stage 13. The top's worst paths stay in the packet
queues, and its change comes from the parser alone.

Of the 1,248 added registers, 720 hold the ``5T`` and ``7T`` multiples,
192 the wider tap selects and 192 the wider products. The other 144 hold
the ``m[1]`` bits of the neighbours' decisions, which synthesis removes
from the base as unread. Most added cells are the per-lane sign inversion
of the selected multiple, which the base folded into its four-way
selection. XOR and XNOR cells alone grow by about 6,000 (783 um2).

3. Utilization
==============

The routed base uses 55.2% of the present outline (core 20,961 um2,
macros 936 um2). Its cells and taps then take 1.122 times its synthesized
area, with scan, tree and repair in. With the same factor the revision's cells
reach about 12,420 um2, or 63.7% of the outline, against the cell budget
of 12,898 um2 at 66%. The revision then lands near 64% in the present
outline.

The revision adds 16.8% of synthesized area, about twice the 8% of the
plan. The two utilizations of the Partition Floorplan (section 2), base
near 61% and revision at 66%, hold together only if the total area with
macros grows by at most 8.2%, and here it grows by about 15%. An outline
that puts the revision at 66% (core about 20,230 um2) puts the base near
57%.

4. Runs
=======

``make qam64-bench`` validates both configurations and runs ``signoff run
--only design,bench,mutants`` on the copy. The results are listed in the
following table.

==================  ================================  ================================
Check               Partition                         Top
==================  ================================  ================================
design              PASS, 14 of 14                    PASS, 14 of 14
bench               PASS, 11 runs, latency 12         PASS, 10 runs, 8 symbols/cycle
mutants             PASS, 29 of 30, control 20 of 20  PASS, 27 of 30, control 18 of 20
==================  ================================  ================================

The one partition survivor holds ``sign_valid`` of one window position at
1 in an LMS term select. A term whose magnitude is not selected gives all
ones and a carry, so the survivor is believed to change no output. It
sits on the same line as the survivor of the base's sign-off. Of the five
survivors at the top, four are in the alignment and release logic and one
holds a clock gate of the LMS sign delay enabled. The revision changes
none of that logic. The benches took 0.3 s
(partition) and 4.5 s (top) of the 40 s allowed for all runs of a level.

5. Trial layout in the base outline
===================================

The revision's partition netlist was then laid out in the base's outline
with the base's flow, unchanged (``make carrier-route
CARRIER_BUILD=build/qam64/carrier
CARRIER_NETLIST=build/qam64/synth/build/synth/icic_carrier/synth.v``), in
1 minute 18 seconds. The flow's reports against the base's run 7 are
listed in the following table.

=================  ==========  ==========
Figure             Base        64QAM
=================  ==========  ==========
Utilization        55.2%       63.4%
Setup WNS, routed  +6.8 ps     +9.5 ps
Hold WNS, routed   +7.2 ps     -0.8 ps
Router DRC         0           0
=================  ==========  ==========

The revision lands at 63.4% in the present outline, below the 66% that
the final revision must reach, so the outline can shrink by about 4% of
its area (about 113.7 by 182.6 um) before it is frozen. The base then
lands near 57%, not 61%, because the revision grows the cell area by
about 15% where the plan assumed 8%. The small hold miss is the kind
that the routed hold margin of the flow is meant to absorb, and was not
chased in this trial.

The outline was then sized from this result. In a trial outline of 2072
sites by 670 rows (20,240 um2 of core) the revision routed at 66.4%, over
the limit, so the frozen outline is 2096 sites by 672 rows (20,536 um2,
Partition Floorplan, section 2), with the partition's M6 strips for the
top. The revision's layout in that outline, with the final flow, is
listed in the following table against the base in the same outline.

=================  ==========  ==========
Figure             Base        64QAM
=================  ==========  ==========
Utilization        56.2%       64.6%
Setup WNS, routed  +12.0 ps    +13.1 ps
Hold WNS, routed   +7.3 ps     +4.2 ps
Router DRC         0           0
=================  ==========  ==========

6. Not checked
==============

Of sign-off's checks, only ``power`` and ``ir`` ran on the revision's
layout (run 54, Run Record: Static Drop at the 64QAM Revision's Power), and
no equivalence, coverage or gate-level run was made on it. The partition's
configuration now also names the layout, its modes and port budgets; the
top's holds only what the benches need.
