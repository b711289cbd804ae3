=====================================================================
Run Record: Hold Path of Release 1.1
=====================================================================

1. The path
===========

Sign-off of release 1.1 (run 109) read the base top's worst hold at FF as
+1.2 ps, where the routed repair had ended at +9.5 ps. The worst path runs
from a packet queue register to a handover stage register of carrier 1.
Both lie at the top, so the path reads no partition view and no port
budget. Mode ``shift`` gives the same path and slack, and so does flat
timing across both levels. The head and tail of sign-off's report
(``timing/func/FF/hold.rpt``, in ns) were these::

  Startpoint: u_queue1.gen_entry[4].data[109]$_DFF_P_
  Endpoint: u_handover1.stage_data[109]$_DFF_P_
                    0.0200    0.0020    0.3478 ^ u_queue1.gen_entry[4].data[109]$_DFF_P_/CLK
                    0.0373    0.0061    0.4116 ^ u_handover1.stage_data[109]$_DFF_P_/D
                    0.0108    0.0005    0.4295 ^ u_handover1.stage_data[109]$_DFF_P_/CLK
                             -0.0203    0.4172   clock reconvergence pessimism
                                        0.0012   slack (MET)

The path has a family. Of the 46 endpoints that sign-off reads under 5 ps
at FF, every one is a ``stage_data`` register of ``u_handover1`` to
``u_handover3`` fed from its carrier's queue. The 8 ps between the two
figures above compares two different paths. The repair's worst was the
port path from ``eq3_data[78]``, which sign-off reads at +10.2 ps. The
repair read the sign-off worst path itself at +14.4 ps (+14.7 ps on its
selective extraction), so on the same path the two readings part by
13.2 ps.

2. The two readings, term by term
=================================

The release's routed database (``8_eco.odb``) was loaded in the router as
``8_eco.tcl`` loads it, with the settings, both corners' libraries, the
partition views and the flow's constraints, which were read again on the
parasitics. The path was then reported at FF on the flow's own extraction
and again with sign-off's ``parasitics/FF.spef`` read for the fast corner
(``read_spef -corner ff``). The second reading gives +1.18 ps, within
0.02 ps of sign-off. A session of the fast corner alone, and one with the
``func`` constraints, read the same 1.18 ps, so the corners loaded and the
mode add nothing. The split is listed by term in the following table, in
ps, where the clock's common part ends at ``clkbuf_3_0_0__12539_``.

============================================  ==========  ==========  =============
Term                                          Flow        Sign-off    Slack change
============================================  ==========  ==========  =============
Launch clock, common part                     93.51       97.01       +3.50
Launch clock, own branch                      244.86      248.37      +3.51
Data path cells (clock to QN, OAI22, OR4)     58.56       57.54       -1.02
Data path wires                               5.67        6.22        +0.55
Capture clock, common part                    118.28      122.10      -3.82
Capture clock, own branch                     293.35      309.77      -16.42
Clock reconvergence pessimism                 -24.77      -25.09      +0.32
Uncertainty                                   8.00        8.00        0.00
Library hold time                             -6.63       -6.81       +0.18
Slack                                         +14.37      +1.18       -13.19
============================================  ==========  ==========  =============

The common part moves by the same amount on both sides and the
reconvergence credit takes it back. The split is the capture branch, which
passes the handover stage gate (``u_handover1.u_stage_gate.u_icg``) and
its own tree. Of its 16.4 ps, 13.9 ps is wire and 2.5 ps the buffers
driving the heavier wires, and about 0.8 ps of it is the 5% late derate,
which both readings apply. The launch branch grows by 3.2 ps of wire and
0.3 ps of cells. The growth sits on the long trunk nets, as the following
table of the largest steps of the capture clock shows.

====================================  ==========  ==========
Wire into                             Flow, ps    Sign-off
====================================  ==========  ==========
``clkbuf_4_0_0__12539_/A``            8.91        12.51
``clkbuf_2_0_0__12107_/A``            8.54        11.27
``clkbuf_3_0_0__12107_/A``            6.28        8.62
``clkbuf_2_0_0__12539_/A``            9.62        11.01
``clkbuf_8_1__f__12539_/A``           7.57        9.15
====================================  ==========  ==========

3. Cause
========

The two extractions give these trunk nets nearly the same totals (the net
into ``clkbuf_4_0_0__12539_`` has 1% more resistance and 7% more
capacitance at sign-off), yet up to 40% more delay to the far sink, so they
part in how the metal is spread along the net. Over every clock sink of
the base top the wire delay agrees within 1% (0.98 on leaf nets, 1.06 on
trunk nets), but each register's clock arrives 6.3 to 24.0 ps later at
sign-off, 11.5 ps on average. The queues' registers come 8.3 to 10.2 ps
later on average and the handover registers 16.1 to 16.8 ps, so the paths
between them lose 6.5 to 8.5 ps of hold at sign-off on average.
Of the 472 endpoints whose split passes 8 ps, 407 are handover registers.

None of the router's extraction settings comes near. With ``-cc_model`` 1
or 6, ``-context_depth`` 1 or 4, ``-lef_res``, ``-coupling_threshold 0``,
``-exact``, the older engines of ``set_extraction_version`` or
``set_signoff_parts -solid_blocks 1``, the path read between +11.2 and
+14.5 ps. The partition views were checked as well, although this path
does not read them. Each corner's view is written in a session of that
corner alone, and the constraints leave out ``set_driving_cell`` once
``ICIC_TIMING_VIEW`` is set.

4. Split over all endpoints
===========================

Every endpoint within 40 ps of hold at FF and 60 ps of setup at SS was
read in both ways on both release tops. The following table gives the
split (sign-off less flow, in ps) as it stands, and with the late clock
wires derated by a further 15% in the flow's reading.

================  ==================  =========================  =========================
Top               Flow reading        Hold split, min, 1%, mid   Setup split, min, 1%, mid
================  ==================  =========================  =========================
base              as released         -21.3, -15.9, -0.5         -19.1, -13.6, +5.1
base              clock wires x1.15   -9.1, -5.7, -0.1           -12.9, -6.3, +14.2
64QAM             as released         -11.8, -7.7, -0.5          -13.3, -11.7, +2.9
64QAM             clock wires x1.15   -6.0, -2.0, -0.1           -6.8, -5.5, +10.6
================  ==================  =========================  =========================

The release record put the split at 9 ps of setup and 10 ps of hold
(Run Record: Port Registers as the Flow and Sign-off Read Them, section
7). On the release layouts it reaches 19 and 21 ps on the base top.

5. Fix
======

The routed repair now derates late clock wires by 1.21 (15% beyond the
constraints' 1.05) while it runs, with its margins unchanged (hold 10 ps,
setup 15 ps), and reads the constraints again before its reports, which
ends the derate (``clock_wire_derate`` in ``flow/top/settings.tcl``). The
outcome was estimated from the endpoint readings by lifting each endpoint
that the flow reads under a margin to that margin and adding the same lift
to sign-off's reading. The following table compares the release, the
change and a plain hold margin large enough for the base top.

=====================  ====================  =====================  =====================
Case                   Figure                Base top               64QAM top
=====================  ====================  =====================  =====================
As released            sign-off hold, setup  +1.2, +6.8 ps          +5.4, +12.3 ps
Derate, margins kept   hold lift             581 ends, 1,919 ps     154 ends, 287 ps
                       setup lift            254 ends, 1,317 ps     81 ends, 310 ps
                       sign-off hold, setup  +3.4, +8.8 ps          +10.0, +13.6 ps
Hold margin 22 ps      hold lift             9,127 ends, 52,483 ps  8,224 ends, 44,196 ps
                       sign-off hold, setup  +4.9, +6.6 ps          +10.2, +10.8 ps
=====================  ====================  =====================  =====================

The estimate reproduces the released figures (+1.18 and +5.35 ps) with the
margins as they were. One hold cell (``HB1xp67``) gives 11 to 17 ps at FF,
so the derate costs roughly 110 to 580 hold cells on the base top, about
7 to 34 um2 beside the 7,503 that it holds, and a plain margin 3,100 to
9,100.
The derate also reads setup more harshly, so the repair does more setup
work at 254 endpoints. A setup margin of 10 ps under the derate would cut
that to 118 endpoints and still leave +6.6 ps at sign-off.

6. Not done
===========

No layout was run with the change, so its figures are estimates on the
release layouts. The estimate takes no account of endpoints where the
repair keeps less hold to save setup (its log names such ends at 7.1 ps),
and a layout with other trees will have another split. Whether
``repair_routed_timing`` keeps a derate through its rounds and the rounds
that it undoes was not checked. A trial repair in memory was tried for a
cell count, but it added 3,468 cells to lift 6 endpoints by 0.5 ps, and
sign-off's parasitics no longer fit the nets that it changed, so its
figures are not used. TT was not read, and the partition's flow is
unchanged. Run Record: Outline of Release 1.1, section 6, says the repair
read the same path 8 ps better; it read it 13.2 ps better.

7. Outcome in release 1.2
=========================

Release 1.2's tops were laid out with the derate (runs 114, 118, 119).
Sign-off read the base top's worst hold at FF at +7.9 ps, from queue 4's
entry to its handover stage (``u_queue4.gen_entry[7].data[87]`` to
``u_handover4.stage_data[87]``), and the 64QAM top's at +13.7 ps. Setup
stayed at +22.4 and +22.2 ps at SS. The cost was far above the estimate of
section 5: the repair inserted 8,343 hold buffers in the base top's first
layout, and the final tops hold 18,505 and 8,656 hold cells (7,503 and
6,737 in release 1.1). The base top's drop rose from 1.38% and 1.41% to
1.60% and 1.70% of VDD and VSS, inside its 2%.
