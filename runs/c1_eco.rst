=====================================================================
Run Record: Change C1 in Metal Only
=====================================================================

1. The change and its first form
================================

Change C1 (Inter-Carrier Interference Canceller: Specification, section
14) lets the step-size packet control adaptation: an exponent of 15 holds
it as a freeze packet does and keeps the exponent in force, and any other
exponent sets the exponent and resumes it. It was chosen after its first
form failed review. That form took a packet at a full queue in the cycle
that its head leaves, and stopped adaptation on words whose exponent is
15. The queue's pop settles at 982.6 ps (clock at 602.6 ps) at SS, and the
entry clock gates need accept by 1072.7 ps, so any spare gate in that path
missed setup by 108 to 196 ps (design review, finding H1). An exponent of
15 also rounds every update to zero in the revision already (H7), so the
partition's part of that form showed at no port.

2. Mapping onto the spares
==========================

Each part is found from register and port names and the cells that they
drive, and the spares by name and tie net (``eco/c1/carrier.tcl``,
``eco/c1/top.tcl``, ``flow/eco_metal.tcl``).

- Partition: synthesis forms the freeze registers' next value once, in an
  OAI22 whose first pair is ``write_freeze`` and freeze's QN. That input
  moves to a write to address 4 or 5, ``NOR2(common, config_address[1])``,
  where ``common`` is the decode's own net of the terms that both addresses
  share. One spare NOR2 does it, and the inverter that gave
  ``write_freeze`` keeps no load. A first mapping decoded the step write
  from the ports beside their buffers and read -125.4 ps at SS against the
  400 ps budget (H5); this one leaves the paths at +17.4 ps in the flow.
- Top: each carrier's configuration register ``config_address[0]`` takes
  ``a0 | (~a3 & ~a1 & a2 & d3 & d2 & d1 & d0)`` from the D inputs of its
  own configuration registers, which carry the stage's values in true
  polarity under the partition (H4). Six gates a carrier (NOR2, NAND2,
  NAND3, NOR2, AOI21, INVx2) come from one cluster, 12.9 to 23.4 um from
  the registers.

3. Routing only the change's nets
=================================

The stage routes the nets whose pins changed with guides on M2 to M4,
while the detailed route keeps the level's whole range: with the top layer
at M4, every wire already on M5 and M6 read as a fault (149,189 violations
in the first attempt). The router also moved four neighbours to clear its
own fault, so every other signal net is marked special during the detailed
route and its wires stand as fixed shapes. Nets that lost a pin lose their
wires. Nets that only gained one keep them, and the router adds the branch:
a long net of the first top mapping, rerouted whole on M2 to M4, read 473
ps of wire and -393.2 ps of slack.

One spare's output, ``spare_13_nor2x1_1``, was shut in by the base
layers' wires (DRT-0073), since the base's router had run other nets over
the unused pin. The change avoids it (``C1_AVOID_top``), and each carrier
takes its gates from the one nearest cluster that holds them all; carrier
4 takes cluster 12.

4. What changed
===============

``make c1-diff`` compares each level's final DEF with the revision's, net
by net, and fails on a net routed again outside the change's list. The
figures are listed in the following table.

=========  ===========  ==========  ==========================================
Level      Spares used  Nets        Layers whose shapes changed
=========  ===========  ==========  ==========================================
Partition  1            5           M1 to M6, V1 to V5
Top        24           60          M1 to M7, V1 to V6
=========  ===========  ==========  ==========================================

No cell is added, removed, moved or resized, and the fill stays. The
partition's nets ran on every one of its signal layers before the change,
so it holds none of them; the top holds V7, M8, V8 and M9.
