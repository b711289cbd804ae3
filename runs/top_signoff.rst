=====================================================================
Run Record: Top Sign-off
=====================================================================

1. First runs
=============

The top ``icic_top`` had its first whole sign-off runs (``signoff run
signoff/icic_top.toml -j 6 --record``) once it routed clean. Each run
found misses that the flow's own reports could not show, and each was
followed by a change of the flow. The findings are listed in the
following table.

======================  ============================================  ============================================
Run, layout             Sign-off line                                 Cause and change
======================  ============================================  ============================================
30, 019d705             ``parasitics``: 32 clock nets without         buffers ahead of clock gates named with
                        parasitics                                    brackets, read as bus bits; renamed
                                                                      (4049143), run stopped
30, 4049143             ``slack``: -232.7 ps from a chain's last      the flow timed the scan ports on
                        flop to ``scan_out[33]``, -72.3 ps from       ``scan_clk`` alone and ended the chains
                        ``scan_in[35]``                               anywhere; chains now end at the flop
                                                                      nearest their port and the flow times
                                                                      the ports on ``clk`` too (1804cb7)
30, 4049143             ``ir``: 12.4% VDD, 26.5% VSS (limit 2%)       rails on the die edge had no via to the
                                                                      grid (185.6 mV), and M8 and M9 were too
                                                                      sparse east of the last M9 pair; rows
                                                                      now clear the edges, M8 and M9 twice as
                                                                      dense (1804cb7)
30, 4049143             ``electrical``: one hold cell 1.5 ps over     the routed repair keeps a tenth of slew
                        320 ps of slew                                and load in hand (1804cb7)
32, 1804cb7             ``drc``: 17,242 V6 spacing markers (34 nm     the grid's M2 to M7 via stacks take a
                        against 45 nm)                                cut pitch of 0.078 um
32, 1804cb7             ``clocks``: input registers of carrier 3      the gates of port registers are left out
                        43.8 ps ahead of the mean (limit 35.7 ps)     of the tree stage's gate delay and are
                                                                      balanced on the extracted routed layout
32, 1804cb7             ``slack``: -0.055 ps at one clock gate        the routed repair aims 5 ps above zero
                        enable
32, 1804cb7             ``ir``: 5.3% VDD, 4.9% VSS                    deskew macros reach the grid through one
                                                                      via stack a bar, and the south channel's
                                                                      rails run 20.88 um between M7 straps;
                                                                      open (section 3)
33, 2a2d46d             ``clocks``: input registers 63.2 ps (SS)      this flow read them within 15 ps of the
                        ahead of the mean                             mean; each input gate gets two more
                                                                      buffers in the routed repair (4928bab)
33, 2a2d46d             ``slack``: -2.6 ps across a partition;        the routed repair keeps 15 ps of setup and
                        ``electrical``: hold cells up to 33 ps        a quarter of slew and load in hand
                        over the slew limit                           (4928bab)
======================  ============================================  ============================================

Run 32 passed every other check: placement, grid, structure, design,
equivalence, parasitics, electrical, corners, crossings, macros, RTL, LVS,
bench, coverage, power, gate-level simulation, exceptions, constraints,
SDC, mutants and levels. Runs 30 and 33 were stopped once their failing
checks were known, before DRC and mutants had finished.

2. Run 35
=========

The run on the layout of commit 4928bab ended with ``SIGNOFF OPEN
icic_top (not signed off): 28 passed; open: ir``. Every check passed but
the static IR drop, which is listed as pending. The check lines are kept
in ``reports/icic_top_signoff.txt`` and the recorded figures in
``signoff.csv``. The main figures are listed in the following table.

=========================  ====================  ===============================
Figure                     Value                 Limit or note
=========================  ====================  ===============================
Setup slack, func          +9.6 ps SS, +130.1    0.714 ns clock, 5% OCV
                           ps TT, +195.8 ps FF
Hold slack, func           +28.7 ps SS, +15.9    met
                           ps TT, +8.3 ps FF
Setup slack, shift, SS     +2,586 ps             5.0 ns scan clock
Port-register skew         21.0 ps               35.7 ps
Clock-pin slew, typical    37.4 ps               60 ps
Clock latency, SS          697 ps                mean at the registers
Router and DRC violations  0, 0                  18 stock rules not judged
LVS                        pass                  metal traced to pins
Static IR drop             5.32% VDD, 4.92% VSS  2% top share, open
Power, workload            734.4 mW              704.7 mW of it in the four
                                                 partitions and 16 macros
Lines, branches covered    100%, 99.1%           90%
Mutants caught             96.7%, control 100%   85%, 70%
Cells                      20,423 synthesized,   271,209 over both levels
                           41,034 placed
=========================  ====================  ===============================

The one surviving mutant (number 13 of run 53; run 35 also had one, in
the same window) holds the clock input of the gate of stage 11 of
carrier 1's west window at 1, so that stage's signs and valid bits are
never clocked. It is proved to change no output from a start of zeros, in
four parts that ``make -C tests/cases/west_stage11 prove`` runs in about
15 seconds. The top ties carrier 1's west exchange inputs to zero. With
those inputs at zero, the FIR selects of the west window stay clear for
all time in the original and the mutant window alike (k-induction). With
clear selects the west FIR's sums are zero whatever the taps hold
(k-induction). The window and the west LMS and tap groups reach the
partition's ports only through that FIR (a structural check of the
carrier's own netlist). The window and FIR proofs leave ``scan_en`` free.
Each part fails on a bad input in ``make selftest``, and the signs differ
within 11 steps once the west inputs are driven. From a random power-up
state the taps can first differ only after a word has cleared the selects,
which is argued and not proved. The macros have a typical view only, so
every figure that involves them is an estimate, and the power and drop of
the macros rest on their Liberty view and the 4 mW of the limits.

3. Static IR drop: the grid
===========================

The drop of the top's runs is listed in the following table. Run 51 is
sign-off's ``power`` and ``ir`` checks alone (``--only power,ir``) on the
detailed route of grid A2, and run 53 the whole run on its routed repair.

=====================  ==========  ==========  ========================================
Layout                 VDD         VSS         Worst place
=====================  ==========  ==========  ========================================
4049143                12.4%       26.5%       VSS rail on the die's north edge, and
                                               the east edge channel
1804cb7, 4928bab       5.3%        4.9%        the deskew macros of the edge channels
                                               (37.2 mV), the south channel (23 mV)
grid A, run 45         1.99%       2.45%       south channel rows below 1 um at x 124
                                               (17.1 mV VSS)
grid A2, run 51        1.48%       1.42%       a hold cell above a macro in the east
                                               channel (10.4 mV), a clock buffer in the
                                               east edge channel (9.9 mV)
=====================  ==========  ==========  ========================================

The four partitions draw 514 mW and the top and its macros 220 mW, about
1.05 A at 0.7 V on a die of 0.104 mm2. A drop study of the 4928bab layout
(``flow/top/grid_study.tcl``, OpenROAD's static analysis with each
instance's power taken from sign-off's own run; it reads about 15% above
sign-off and only ranks variants) found three causes:

- The kit's generated rule for the V5 level gives one cut, 11.8 ohm, in
  every via stack. Arrays of the fixed via (``-dont_use_vias``) took the
  macros' drop in the study from 42.9 to 32.5 mV.
- The M7 pair over a deskew macro fed each of its M4 bars at one stack,
  and M8 at a pitch of 10.26 um and M9 half-way between M7 pairs took the
  current far from the straps. Two narrow M7 pairs over each macro, M8 at
  2.565 um and M9 over every M7 pair took the macros to 6.6 and 9.2 mV in
  the study.
- The south channel's drop was the resistance of its M1 and M2 rails
  (18 nm wide) between stacks 20.88 um apart, worst in the rows of the
  input registers beside the die edge and of the handover registers under
  the partitions. A second M7 pair half-way, kept only in those bands,
  halves the length.

The grid trials were judged at the global route, and those that routed at
the routed repair, with the following outcome.

=====  =================================================  ======================================
Grid   Change from the 4928bab grid                       Outcome
=====  =================================================  ======================================
g      M7 at half the pitch everywhere, wide pairs over   overflow 4,492, -268 ps; stopped
       the macros
h      second pairs in the south and north channels       overflow 3,238
i      the macro and M8/M9 changes, no second pairs       overflow 1,031
j      h with the kit's V5 rule in the core               overflow 3,009
k      h with narrow second pairs                         overflow 1,830
m      second pairs with stacks of three columns          overflow 2,299
p      second pairs in two south bands up to the          overflow 2,335; 208 router violations
       partitions' edge
q      p with stacks of three columns                     17 shorts after repair, -63.5 ps,
                                                          hold -10.5 ps
0      none (rebuilt on the replacement machine)          as run 34: 0 violations, +23.6 ps
A      bands 1.0-3.04 and 6.13-9.5 um, all core stacks    0 violations, +15.4 ps, hold -5.7 ps
       of three columns                                   (hold cells at input ports did not
                                                          route); VSS 2.45% at the die edge
B      i on this machine                                  overflow 694, -206 ps
C      B without the macros' pairs                        overflow 245, -134 ps
D      A without the macros' pairs                        overflow 882, -87 ps
G      no second pairs; M5 straps every 5.22 um and M6    overflow 1,359, -229 ps (horizontal,
       pairs along the channels                           south channel)
A2     bands 0.2-3.04 and 6.13-9.5 um, narrow second      0 violations, +5.2 ps, hold +10.3 ps;
       pairs, main stacks of seven columns                1.48% and 1.42%
=====  =================================================  ======================================

Stacks of three columns on every M7 pair (grid A) put the worst VDD drop
at 13.9 mV in the vertical channels; A2 keeps seven columns under the main
pairs and three under the narrow second ones. Grid A2 is the flow's grid
from commit 56c8ca9 on. The macros' buses and the channels' signals pay
for it in setup: the routed repair ends at +5.2 ps, against +23.6 ps on
the 4928bab grid.

4. Run 53: SIGNOFF PASS
=======================

The whole run on the layout of grid A2 (commit 56c8ca9) ended with
``SIGNOFF PASS icic_top: 29 passed``, after the partition's whole run 52
had passed on the same commit. Its excerpts are in
``runs/reports/icic_top_signoff.txt`` and ``runs/reports/icic_top_items.txt``.
A first whole run on this layout was stopped after its ``ir`` check failed
only because the pending list still held the row of the drop, which
sign-off asks to remove once nothing fails under it. The figures are
listed in the following table.

=========================  ====================  ===============================
Figure                     Value                 Limit or note
=========================  ====================  ===============================
Setup slack, func          +2.9 ps SS, +135.3    0.714 ns clock, 5% OCV
                           ps TT, +197.9 ps FF
Hold slack, func           +34.9 ps SS, +19.8    met
                           ps TT, +6.0 ps FF
Setup slack, shift, SS     +2,593 ps             5.0 ns scan clock
Port-register skew         32.0 ps SS, 22.6 ps   35.7 ps
                           TT, 18.4 ps FF
Clock-pin slew, typical    42.1 ps               60 ps
Router and DRC violations  0, 0                  19 stock rules not judged
LVS                        pass                  metal traced to pins
Static IR drop             1.48% VDD, 1.42% VSS  2% top share
Power, workload            734.9 mW              the four partitions at their
                                                 own runs' 128.6 mW each
Lines, branches covered    100%, 99.1%           90%
Mutants caught             96.7%, control 100%   85%, 70%
=========================  ====================  ===============================

The setup slack fell from +9.6 ps (run 35) to +2.9 ps, and the port skew
rose from 21.0 to 32.0 ps at SS: the second M7 pairs and the macros' pairs
take tracks that the south channel's and the macros' signals used. Both
stay within their limits with little in hand, and the worst setup path,
``u_deskew_control3.u_release.armed_copy[2]`` to ``u_queue3.head_select[0]``,
is the release decision across the die. Sign-off read the worst setup
2.3 ps below the flow's routed repair (+5.2 ps), and the worst hold at FF
on the path from ``u_input3.input_data[128]`` to a deskew macro's write
data 4.3 ps below it (+10.3 ps).
