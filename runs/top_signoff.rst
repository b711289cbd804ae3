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

2. Last run
===========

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

The one surviving mutant holds a clock gate of carrier 1's west window
enabled. Carrier 1's west exchange inputs are tied low, so no port can
show it. The macros have a typical view only, so every figure that
involves them is an estimate, and the power and drop of the macros rest
on their Liberty view and the 4 mW of the limits.

3. Open: static IR drop
=======================

The drop is listed in the pending list. Its figures over the runs are
listed in the following table.

=====================  ==========  ==========  ========================================
Layout                 VDD         VSS         Worst place
=====================  ==========  ==========  ========================================
4049143                12.4%       26.5%       VSS rail on the die's north edge, and
                                               the east edge channel
1804cb7, 4928bab       5.3%        4.9%        the deskew macros of the edge channels
                                               (37.2 mV), the south channel (23 mV)
=====================  ==========  ==========  ========================================

The four partitions draw 514 mW and the top and its macros 220 mW, about
1.05 A at 0.7 V on a die of 0.104 mm2. The worst drop is at the deskew
macros, whose M4 bars reach the grid only through the via stacks under
the M7 pair of their channel, and in the south channel, whose rails run
20.88 um between M7 straps. A trial with M5 and M6 straps over every
macro and M7 straps at half the pitch left 1,814 router violations and was
not signed off. The grid needs more metal to the macros and the south
channel that the macros' buses can route around; that work is open.

