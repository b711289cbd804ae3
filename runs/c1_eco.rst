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
  polarity under the partition (H4). Six gates a carrier come from one
  cluster, 12.9 to 23.4 um from the registers. From release 1.3 they are
  NAND2, NAND3, NOR3 and two inverters ahead of one OAI21 that takes
  ``a3``, which comes last from the stage across the die (Run Record:
  Deskew Realignment in Release 1.3, section 4). Before, NOR2, NAND2,
  NAND3, NOR2, AOI21 and INVx2 put three gates after ``a3``.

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

The router's own check then reads the whole layout. Where a fault names
one of the change's nets, those nets are routed again together over the
level's whole range with every other net held, so that the router mends
its own fault; a net whose wire above the change's layers that route
would alter keeps its first wire, and a fault that names a signal net and
is left stops the stage. The check is needed because the route holds
every other net, puts the set-aside wire and its vias back after it, and
drops the patches of the nets it routes again: at the top, carrier 2's
address bit 1 lost the M4 patch at its kept via beside bit 2 of the data,
which broke the corner spacing rule (Run Record: Deskew Realignment in
Release 1.3, section 6). The router's check also reads the grid's straps
over the partition's macros as shorts; those name no signal net, and the
revision's layout has them too.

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

5. Keeping the wires of nets that lose a pin
============================================

With ``ECO_KEEP_BRANCHES=1`` (default 0) a net that loses a pin keeps its
wires, and only the dead-end branch that served the lost pin is cut back
to the nearest point that the remaining pins still need. The stage reads
the net's wire as a graph of points joined by segments and vias, with a
node for each pin shape, and takes off points of degree one that are no
pin until none is left. A net whose wire does not join its remaining pins
as read is routed again whole, as before. A net that loses a pin and
gains one counts the new pin as remaining: its lost branch is kept as far
as the point on M2 to M4 nearest to the new pin, but never within a wire
width and spacing of the lost pin, which now belongs to another net.

The router takes each new branch to the nearest metal of its net, which
for most nets that gain a pin was an M5 or M6 trunk, and it routes anew
any net with wire above the top layer that it is given. The detailed
route therefore runs on M2 to M4. A touched net that gains no pin and has
wire above M4 is held with the others. A net that gains a pin and has wire
above M4 keeps, for the route, only its part at or below M4 that joins
some of its pins and lies nearest to the new pins. The rest of its wire
and the pins on it go to a net of their own, held with the others, and
come back after the route. The router cuts an end that leads to no pin,
so the vias where the kept part climbs to the rest stand out of either
net during the route, each with a port the size of its cut on M4, and each
point that a kept lost branch ends at has a port too. A net that the route
on M2 to M4 leaves in a fault against a cell or block, which the router
does not count, is routed again over the design's layers. Violations of
the set-aside parts alone during the route go to
``10_metal_eco.aside.drc``, and the stage's own check runs on the joined
nets.

5.1 Results
-----------

``make c1-trim-check`` reads every routed net of the revision's layouts
(97,515 in the partition, 44,155 at the top) as joined to its pins with
no dead end, finds a net with one segment cut out not joined, and cuts
6 and 8 shapes of the branch of one sink taken off a sample net, which
then joins its other pins. With the join test taken out of the engine,
the check fails on the cut net.

Both forms were built from one checkout, with the revision's layouts
identical to release 1.2's build, and the default form gave release 1.2's
final DEF and record at both levels. The figures are compared in the
following table. Piece counts are ``make c1-diff``'s, and slack is the
stage's own report over its SS and FF corners with the flow's
constraints, setup then hold, for the whole level and for the paths
through the input pins of the nets that the change touched.

==============================  ===================  ===================  ===================  ===================
Figure                          Partition, default   Partition, kept      Top, default         Top, kept
==============================  ===================  ===================  ===================  ===================
Nets routed again               5                    5                    60                   60
Layers changed                  M1 to M6, V1 to V5   M1 to M4, V1 to V3   M1 to M7, V1 to V6   M1 to M4, V1 to V3
Nets changed above M4           3                    0                    27                   0
Pieces changed, M1 to M4        93                   68                   1,081                799
Pieces changed, M5 and above    31                   0                    377                  0
Vias changed, V1 to V3          35                   35                   457                  385
Vias changed, V4 and above      12                   0                    218                  0
Router violations               0                    0                    0                    0
Set-aside violations            --                   0                    --                   2 (Min Area, M5)
Stage check_drc                 164                  164                  0                    0
check_wiring faults             0                    0                    0                    0
Setup, hold ps                  +6.21, +6.31         +6.20, +6.31         +19.85, +8.43        +19.77, +8.43
Through the change's pins, ps   +10.3, +20.0         +9.2, +23.4          +85.3, +90.7         +80.5, +88.8
Equivalence to the RTL          equivalent           equivalent           equivalent           equivalent
==============================  ===================  ===================  ===================  ===================

The partition's 164 check_drc entries are the base layers' M6 supply
straps over the macro obstructions, as in the revision. The two set-aside
violations are the M5 metal of two set-aside parts whose via stood out
during the route; the joined nets pass the stage's check. In both forms
the pins, the cells and their places, and the supply wiring equal the
revision's.

5.2 The nets of each carrier's handover register
------------------------------------------------

Each carrier's handover register ``config_address[0]`` gives up its D pin
to the change, and the branch that fed it came down from M7. The same
net gains the AOI21's B input of the change. Cut back only to what the
driver and the other loads need, three of those branches lost M5 to M7
and V4 to V6 and the fourth M5 and V4, and the route of one of the nets on
M2 to M4 then left an M2 spacing fault to ``u_carrier3``. Kept as far as their points nearest to the new
pins, they lose 1, 2, 1 and 7 shapes on M2 to M4 and V2 to V3, as these
lines of ``10_metal_eco.record`` show::

    trim net9085 1 V2
    trim net12035 2 M2 V2
    trim net9410 1 V2
    trim _20194_ 7 M3 M4 V2 V3

The record has no ``above`` line at either level. With the variable,
``make c1-diff`` also fails on a layer changed above M4 that the record
does not report, and ``make c1-diff-selftest`` sees it fail on a
partition DEF with one M5 wire moved. Run on the default form's layouts,
the same check lists 3 and 27 nets with unreported layers above M4.

5.3 Not checked
---------------

Sign-off was not run on either form. ``make c1-targets`` passes every
step on the default form with release 1.2's sign-off outputs of the same
layouts. On the kept form its flat timing, SLVT and drop steps fail, since
they read the change's sign-off outputs and there are none; utilization,
channels, scan shift, the four-state reset checks and the views pass. The new
branches join their nets 15.5 and 15.8 um from the new pins in the
partition, on M3 and M4 where the default form used M5 and M6, and up to
24.2 um away at the top; only the stage's own timing report covers them.
The engine reads wires made of straight segments, tech vias and patches,
and routes any other net again whole; it sets no wire aside for a net
with a port of the design.
