=====================================================================
Run Record: Top Pin Access, Clock Balance and Detailed Route
=====================================================================

1. Result
=========

The router now finds an access point for every partition pin, the
partitions' registers stay within 30 ps of the top's mean arrival on the
global routes and on the routed layout, and ``make top`` runs through
detailed routing, the GDS merge, the views and the routed picture.
Detailed routing does not close. 12,616 violations remain at the pin edges
of the 16 deskew macros, whose signal pins cannot be reached within the M4
rules while the macros lie turned, and 106 elsewhere. Every figure comes from
``make top-route`` and ``make top`` with the flow constraints, and the
macros have a typical view only, so the timing figures are estimates.

2. Partition pins
=================

The first detailed route stopped at the router's pin access with this
line (shortened).

::

  [ERROR DRT-0073] No access point for u_carrier2/west_out_dec[0] (icic_carrier).
  1358 pins have none (icic_carrier/east_in_dec[0] N: 4, ...

All 1,358 are the connected exchange pins on the partitions' west and east
edges, on M4. The partition lays its M4 tracks at ``0.012 + k x 0.048`` um
and puts its pins on them (``east_in_dec[0]`` at y = 32.652 um, track 680).
The partitions stand at y = 9.990 um, which is 208.125 M4 pitches, so with
the platform's grid the top's tracks passed 6 nm below every such pin.
Moving the partitions by 6 nm would have cost the south channel its whole
number of rows, so the top's M4 grid was moved instead, to an offset of
0.018 um. The pin access count of the router then fell from 1,358 pins
without an access point to none, and ``make top-check`` gained
``block_pin_tracks``, which fails on 4,880 pins with the old grid.

3. Macro pins
=============

The next route ended with 17,397 violations, 15,872 of them on M4 at the
pin edges of the 16 deskew macros, 3,968 at each carrier. The macro pins
lay 4 nm off the top's M4 tracks, and 3,328 of the markers were
``RightWayOnGridOnly``. Raising the macros by 4 nm cleared those, but left
the macros' M1 to M3 obstructions 4 nm from the partition's, which broke
spacing in 48 places. The macros are now raised by 0.052 um. The other
markers at the macro pins stayed, and their cause lies in the rules of M4.

::

  Violations left: 6277 Lef58EolKeepOut on M4, 3138 Lef58SpacingEndOfLine on M4,
  3136 Metal Spacing on M4, 33 Cut Spacing on V5, 24 Cut Spacing on V4, ...

Turned, a macro's 24 by 24 nm pins lie in one row along M4, 96 nm apart.
Each via onto a pin brings an M4 enclosure of 46 by 24 nm, M4 takes only
rectangles of 24 nm or at least 120 nm width, and its minimum area of
0.002 um2 asks for an M4 shape of at least 84 nm along the row. With 24 nm
of spacing that is 108 nm a pin against 96 nm. Three trials separate this
from the rest of the layout. Their results are listed in the following
table.

===============================================  ============================
Trial                                            Router violations left
===============================================  ============================
One macro, pins brought to ports, turned R270    195, all minimum area on M4
One macro, pins brought to ports, upright R0     0
The top with the macros' signal pins taken off   64, 48 of them macro to
                                                 partition at 4 nm, 16 at the
                                                 macros' clock pins
===============================================  ============================

A wrong-way M4 stub drawn on each pin by script was either rerouted by the
router or, when fixed, broke ``RectOnly``, and ``finish_route`` removed
none of the markers. The macros need to stand upright, which the
10 um channels beside the exchange pins do not allow, or a view whose pins
can be reached when turned. That decision is outside the top's flow.

4. Clock on the global routes
=============================

On the global routes of the previous flow the partitions' registers fell
43 to 74 ps ahead of the top's mean, and hold repair then added about
4,600 cells. Four things were found.

* The tree builder and the estimates price clock trunks by their routing
  layers and ignore ``set_wire_rc -clock``. Trees built with M4, M5 and the
  platform's value were the same, so the setting was removed.
* Without a limit on the way between buffers, trunks ran from the middle
  of a vertical channel to both die edges. One of them,
  ``clknet_2_1_0__12475_``, spanned 66 by 198 um with about 380 um of
  global route and had 306 ps of slew. In trials on one placement, the
  first global route put the partitions 20 to 31 ps early with 80 um
  between buffers and 56 to 86 ps early without a limit.
* The tree builder gave every clock net a wide rule, its default where
  blocks cover most of the core. The global router dropped it on 69 nets,
  and without it the route overflowed 437 instead of 842 over the reserve
  and the router's violations away from the macros fell from about 1,500
  to 190.
* The global route estimate reads the top's branches about 40 ps slower
  than extraction after detailed routing. With every partition delayed to
  the mean on the global routes, the routed partitions came out 7 to 33 ps
  late at SS. Without any delay they came out -15 to +2 ps, but the
  repair on the global routes then saw them up to 43 ps early.

The flow now delays a partition only while it lies more than 30 ps ahead
of the mean on the global routes, with one ``BUFx4_ASAP7_75t_L`` ahead of
its ``clk`` pin a round, before the repair and again after the last route.
The partitions' registers against the top's mean are listed in the
following table, at SS and FF.

========================  ===================  ===================
Stage                     SS                   FF
========================  ===================  ===================
Clock tree                -20.6 to -6.8 ps     -3.2 to +4.7 ps
First global route        -48.2 to -27.7 ps    -18.9 to -5.6 ps
Last global route         -18.7 to -8.3 ps     -1.4 to +4.4 ps
Routed, extracted         -4.5 to +12.2 ps     +4.9 to +16.6 ps
========================  ===================  ===================

Four buffers were added, three before the repair (carriers 1, 3 and 4) and
one after it (carrier 2, which the repair had moved to -35.4 ps). Hold
repair on the global routes added 1,626 cells, against about 4,600 before.

Design repair on the global routes kept 10% of the slew limit in hand,
and 32 drivers of write data buses, which cross a partition on M7, ended
up to 53 ps over the 320 ps limit once routed. A margin of 30% left five
in the flow's extraction and 24 in sign-off's, up to 63 ps over. A margin
of 40% met the slew but took setup on the global routes to -91.2 ps, so
the flow keeps 30% and makes every ``BUFx2`` or ``BUFx3`` that drives a
macro pin over more than half the partition height a ``BUFx4`` (985
drivers). Sign-off's electrical check then passed, and its setup went from
+1.4 ps to -25.7 ps on ``u_queue3.read_pointer`` to
``u_handover3.stage_data``. A false path on ``test_mode`` in the flow, to
keep repair off the gating check of section 5, was tried as well, and left
placement at -127 ps, so it was dropped.

5. Before and after
===================

The figures of the previous flow and of this one are listed in the
following table. Setup is that of the clock ``clk``. The gating check of
``test_mode`` at the clock multiplexer fails in every stage with the flow
constraints (-42.7, -102.4 and -62.4 ps) and is left out, since its input
delay of 2,000 ps after the mean arrival leaves no time before the falling
edge of ``scan_clk``, and the sign-off modes hold ``test_mode`` constant.

=====================================  ==================  ==================
Figure                                 Previous flow       This flow
=====================================  ==================  ==================
Setup WNS, placed                      +9.1 ps             +10.8 ps
Setup WNS after the tree               +4.7 ps             -1.2 ps
Hold WNS after the tree                +12.2 ps            +10.1 ps
Setup WNS on global routes             -55.9 ps            -22.8 ps
Hold WNS on global routes              -138.4 ps           +7.1 ps
Overflow over the reserve, first       149                 124
Overflow over the reserve, repaired    228                 144
Hold cells, tree and global routes     about 9,000         6,153
Partitions off the mean, SS, global    -73.7 to -43.0 ps   -18.7 to -8.3 ps
Pins without access point              1,358               0
Router violations                      not routed          12,722
Setup WNS routed                       --                  -40.1 ps
Hold WNS routed                        --                  +3.9 ps
Slew over the limit, routed            --                  0 drivers
=====================================  ==================  ==================

No gcell edge of the repaired global route is over its real track count.
The overflow of 144 counts tracks within the reserve of 0.10. The netlist
of the global route stage was proved equal to the RTL (``make equiv-top``,
exit 0 in 4 s).

6. Sign-off checks
==================

``signoff run signoff/icic_top.toml --only slack,clocks,electrical,
placement,macros,grid,routing,parasitics,corners`` was run on the routed
layout of this flow. Its results are listed in the following table.

============  ======  ======================================================
Check         Result  Detail
============  ======  ======================================================
placement     PASS    4 of 4 items
grid          PASS    7 of 7 items
macros        PASS    11 of 11 items
parasitics    PASS    3 of 3 items
corners       PASS    11 of 11 items
electrical    PASS    13 of 13 items, no slew over 320 ps
clocks        PASS    10 of 10 items, port registers within 11.5 ps of the
                      mean (limit 35.7 ps), clock slew 37.7 ps at TT
slack         OPEN    setup -28.0 ps at SS in ``func``, 19 of 23,551
                      endpoints, -151 ps in all; hold +4.2 ps at FF; the
                      pending row of the top's slack covers it
routing       FAIL    no opens, 17 shorts, 15,872 rule markers, 15,720 of
                      them M4 end-of-line and spacing markers, nearly all
                      at the macro pins
============  ======  ======================================================

The setup miss is the path of section 7 (``u_queue3.read_pointer[2]`` to
``u_handover3.stage_data[117]``). Thirteen of the 17 shorts lie in the
south channel under partition 2 near x = 150 um, the tightest place of the
global route, and the others at partition corners. The sign-off checker
counts more markers than the router (15,872 against 12,722). The pending
row of the top's slack still gives the figures of the previous flow.

7. Not done
===========

* Detailed routing does not close at the deskew macros (section 3), so the
  layout is no sign-off candidate and the hand-off views rest on it.
* Since the router rests once a start leaves that many violations, the 106
  away from the macros were not worked on further, and no repair on the
  extracted routed layout was run.
* Setup on the routed layout misses in the flow (-40.1 ps) and in
  sign-off (section 6) on ``u_queue3.read_pointer`` to
  ``u_handover3.stage_data``, whose launch clock arrives about 90 ps after
  the capture clock. The top's own tree was not balanced further.
* The gating check of ``test_mode`` in the flow constraints fails in every
  stage (section 5).
* The typical corner was not timed in the flow.
