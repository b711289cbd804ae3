=====================================================================
Run Record: 64QAM Revision as an ECO in the Frozen Floorplan
=====================================================================

1. Flow
=======

The 64QAM revision is laid out inside the base revision's frozen
floorplan at both levels by ``make qam64-layout``. Each level's first
stage (``1_floorplan_eco.tcl``) links the revision's resynthesized netlist
and reads the die, core rows, tracks, every pin and the placement of every
block (the partition's four sample-buffer macros, or the top's four
partitions and 16 deskew macros) from the base's floorplan database, a
DEF narrowed to those sections (``flow/frozen_floorplan.tcl``). The stage
fails when a block or a pin is not placed from it. The later stages are
the base's own, so the taps and the power grid are built again by the same
scripts on the same outline and blocks. ``make check-frozen`` then
compares the revision's macros and special nets with the base's, and
sign-off's ``frozen`` check compares outline, pins and pin order (and at
the top the layers V7 to M9, which carry only the grid) with the base's
routed layout.

At the top, every register and clock gate of the revision is held at its
place in the base's placed database (``TOP_SEED_DEF``, 7,635 registers, all
found by name), and the placer places only the logic between them. The
revision's top reads the revision partition's abstract, its three timing
views and the insertion delay that they give.

2. Partition
============

Run 70 laid out the revision's partition in 1 minute 42 seconds on eight
threads. Its figures equal those of the trial run 57, since the stages
and the outline are the same: setup +13.96 ps and hold +3.30 ps routed,
no router violation, 63.3% utilization. Run 72, its whole sign-off,
passed (SIGNOFF PASS, 29 checks), with the figures in section 5.

3. Top
======

The first top runs with the base's stages alone did not close. The
revision's top netlist differs from the base's in the packet decode of the
four input parsers only, and its partition views in their arrival times,
but the placer spread the logic differently, and the crowded places of the
base's floorplan moved. The attempts are listed in the following table,
each with the cause found in the router's reports and the change made for
the next. Overflow is the last total of the global-route stage, in tracks
(the base's layout of 56c8ca9, rebuilt in this session: 1,310).

=====  ======================================  =========  =========  ======================  ============================================
Run    Change                                  Overflow   Slack GR   Routed (DRC, slack)     Where and why
=====  ======================================  =========  =========  ======================  ============================================
74     base stages in the frozen floorplan     1,945      -64.8 ps   21, -17.9 ps,           south mouth of channel 1 (x 124 to 137 um,
                                                                     TNS -54.3, hold +3.0     y 9.7 to 10.7 um), where the macros' buses
                                                                                              drop from M5 and M7; 43 violations after the
                                                                                              router, repair rounds undone for them
75     further router calls from the wires     1,945      -64.8 ps   24 after three calls    the same place; stopped before the repair
       left (up to three)
76     four rows kept free of cells under      3,122      -81.0 ps   --                      dropped at the global route: the cells moved
       and over each vertical channel                                                        out raised the overflow at every mouth
77     wires of the 2,209 nets round the       --         --         50                      the router filled the cleared area again
       violations removed and routed again                                                   and left more than before
78     deskew macro branches moved up the      1,952      -29.9 ps   31 after three          channel 1's mouth fell from 604 to 317
       tree until no later than their                                calls, repair at        tracks over, but the north channel over
       writers at FF                                                 -141 ps, stopped        ``u_carrier4`` rose to 385
79     registers held at the base's places     83         -24.3 ps   0, +15.9 ps,            closed
                                                                     hold +10.0
=====  ======================================  =========  =========  ======================  ============================================

In run 74 the global router read 604 tracks over in the south mouth of
channel 1 against 376 in the base. Cells of the two layouts were counted in
the mouth (x 115 to 150 um, y 0 to 20 um): the revision had 2,178 against
the base's 2,001, of which 101 more hold buffers and 92 more repair
buffers. Tracing the hold buffers to their ends showed 123 chains into the
write data of ``u_deskew1_bank2`` against the base's 83: the revision's
tree clocked that macro 12 to 15 ps after the input registers that write
it at the fast corner, where the base's tree had 5 to 9 ps. Run 78 moved
each deskew macro branch up the tree against its writers. That cleared
the mouth, but the placement changed again and the north channel over
``u_carrier4`` filled, in both revision runs with twice the base's hold
buffers there (724 and 788 against 353). The change was not kept.

The cause common to runs 74 to 78 is that the placer, given a netlist that
differs in a few gates, spreads the top's logic differently in channels
that the base's layout already fills to their limit. Run 79 therefore
keeps the base's register placement, which the base's layout showed to
route, and lets the placer place only the logic between the registers. The
timing-driven second pass of global placement stopped the placer with an
internal error when the registers were held, so a seeded placement keeps
the first pass. The further router calls of run 75 stay in the flow: they
run only when the first call leaves violations, so the base's layout does
not change.

4. Reproduction and Port Skew
=============================

Run 79 was a trial folder. ``make qam64-top`` rebuilt it from the committed
flow into ``build/qam64/top`` (run 80), bit for bit (the same
``final.def``). Its whole sign-off (run 81) failed one item:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.037953 ns (at most 0.0357),
        u_input3.input_data[127]$_DFF_P_/CLK at 0.5787, mean 0.6166;
        6 of 1041 port registers over

The routed repair balances each input register's clock gate on its own
extraction and then adds two buffers, since sign-off reads these registers
about 45 ps earlier against the mean (Run Record: Top Sign-off). For carrier
3 of the revision that allowance fell 2.3 ps short. The routed repair now
takes a list of carriers whose gate gets further buffers
(``TOP_PORT_DELAYS``), and the revision's top gives carrier 3 one more. The
base leaves it unset, so its layout does not change. Only the routed repair
was run again, and ``make qam64-top`` then wrote the same layout as the
trial. The figures of the runs are listed in the following table.

==============================  ===============  =================  =================
Figure                          Run 80 (flow)    Run 81 (sign-off)  Run 82 (sign-off)
==============================  ===============  =================  =================
Global-route overflow           83               --                 --
Router violations, DRC          0                0, 0               0, 0
Setup, func SS                  +15.9 ps         +3.7 ps            +9.1 ps
Hold, func FF                   +10.0 ps         +6.6 ps            +12.7 ps
Port-register skew, SS          --               38.0 ps, FAIL      32.9 ps
Verdict                         --               SIGNOFF FAIL       SIGNOFF PASS
==============================  ===============  =================  =================

5. Sign-off
===========

Both levels of the revision passed whole sign-off, the partition in run 72
(29 checks) and the top in run 82 (30 checks, levels included, which reads
run 72). The figures are listed in the following table, with the base's
runs 71 and 73 beside them. Slack is in ps.

==============================  ==================  ==================  ==================  ==================
Figure                          Base partition 71   64QAM partition 72  Base top 73         64QAM top 82
==============================  ==================  ==================  ==================  ==================
Setup func SS / TT / FF         +16.0 / +106.9 /    +17.6 / +97.4 /     +2.9 / +135.3 /     +9.1 / +131.7 /
                                +143.0              +136.0              +197.9              +195.0
Hold func SS / TT / FF          +14.9 / +11.9 /     +9.8 / +7.6 / +2.1  +34.9 / +19.8 /     +27.9 / +19.8 /
                                +7.3                                    +6.0                +12.7
Setup shift SS                  +2,343.7            +2,356.8            +2,593.2            +2,585.3
TNS                             0                   0                   0                   0
Router violations, DRC          0, 0                0, 0                0, 0                0, 0
Static drop VDD / VSS           0.56% / 0.58%       0.53% / 0.58%       1.48% / 1.42%       1.36% / 1.53%
Port-register skew              11.9                11.6                32.0                32.9
Clock-pin slew                  41.8                41.2                42.1                36.1
Power, workload at TT           128.6 mW            136.7 mW            734.9 mW            765.3 mW
Coverage lines / branches       100% / 100%         100% / 100%         100% / 99.1%        100% / 99.0%
Mutants, control                96.7%, 100%         96.7%, 100%         96.7%, 100%         96.7%, 100%
Utilization                     56.2%               63.3%               --                  --
==============================  ==================  ==================  ==================  ==================

The ``frozen`` check compared each revision's layout with the base's routed
layout: outline, pins and pin order unchanged at both levels, and at the top
the layers V7, M8, V8 and M9 unchanged. Against the base, the partition
added 33,483 cells, removed 20,192, resized 41,280 and moved 54,027, and
the top added 21,199, removed 16,655, resized 12,699 and moved 21,591.
``make check-frozen`` found the macros (4 and 20) at the base's origins and
orientations and the grid the same (138,065 and 49,445 shapes) at both
levels.

6. Release
==========

``make signoff SIGNOFF_RELEASE=1`` ran on a clean clone of commit 49047e2.
It rebuilt both revisions at both levels from RTL to GDS and ran the four
whole sign-offs with ``--release`` (runs 83 to 86). All four gave SIGNOFF
PASS with the figures of runs 71, 72, 73 and 82, so every layout rebuilt
to the same figures from the committed files. The check lines and
verdicts are in ``runs/reports/release_signoff.txt``.

7. Not checked
==============

The attempts of runs 75 to 78 were judged at global route or at the
detailed route of their own trial folders and were not signed off. The
seeded placement and the further buffer of carrier 3 were tried on the
revision only. The base's layouts are those of 56c8ca9, rebuilt in this
session with the same sign-off figures. The partition of the revision
keeps only 2.1 ps of hold at FF, inside the block, and its utilization
(63.3%) misses the final revision's band of 65.5 to 66.5%, which stays in
the pending list.
