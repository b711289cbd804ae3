=====================================================================
Run Record: Spare Pin Access
=====================================================================

1. Cause
========

The base route of release 1.2 treats an open spare output as a pin of no
net, so it can run other nets over every way into it. Change C1 met one
such output on the 64QAM top, ``spare_13_nor2x1_1/Y``, where the router
found no access point (DRT-0073), and the change avoids that spare. No
check looked for others.

2. Check on release 1.2's layouts
=================================

``make check-spare-pins SPARE_PINS_ROOT=<release 1.2's build>`` read the
four routed databases, with the rule of Spare Cells, section 6.1. It found
five outputs shut in and no input. Its lines for the two tops were these::

  SHUT  spare_03_xor2x1_0/Y (output): none of 7 access points open; net _14531_ on M2; net net12977 on M2; net net6020 on M2
  SHUT  spare_14_xor2x1_0/Y (output): none of 7 access points open; net _15699_ on M2; net net12013 on M2; net net12995 on M2
  FAIL  top: 2200 spare pins (1560 inputs, 640 outputs), 20243 access points, 16214 open, 18 pins with one open point, 2 shut in
  SHUT  spare_11_xor2x1_0/Y (output): none of 7 access points open; net _15343_ on M2; net net10759 on M2; net net12015 on M2
  SHUT  spare_13_nor2x1_1/Y (output): none of 11 access points open; net _10122_ on M2; net _15522_ on M2; net _15536_ on M2; net _15546_ on M2; net net8548 on M2
  FAIL  qam64_top: 2200 spare pins (1560 inputs, 640 outputs), 20273 access points, 16209 open, 19 pins with one open point, 2 shut in

The 64QAM partition had ``spare_15_xor2x1_0/Y`` shut in, and the base
partition none. ``spare_13_nor2x1_1/Y`` is shut in on the 64QAM top only,
where change C1 is made. On the base top all 11 of its access points are
open. Four of the five are an XOR2's output, whose seven access points lie
on three M2 tracks across the cell.

The rule was held against the router on the same databases. Each run
connected a spare output to the A input of a NAND2 of its cluster, taken
off the tie net, marked every other routed net special as the metal-only
stage does, and ran the global and detailed route. ``make
check-spare-pins-route`` makes such a run on one output. The runs are
listed in the following table.

================  ======================  ===============  ===========================
Layout            Output                  Check            Router
================  ======================  ===============  ===========================
Base top          ``spare_03_xor2x1_0``   shut             DRT-0073 on the output
Base top          ``spare_14_xor2x1_0``   shut             DRT-0073 on the output
64QAM top         ``spare_11_xor2x1_0``   shut             DRT-0073 on the output
64QAM top         ``spare_13_nor2x1_1``   shut             DRT-0073 on the output
64QAM partition   ``spare_15_xor2x1_0``   shut             DRT-0073 on the output
Base top          ``spare_13_nor2x1_1``   11 points open   routed, 0.59 um
Base top          ``spare_04_xor2x1_0``   1 point open     routed, 2.34 um
Base top          ``spare_08_sdfhx1_1``   1 point open     routed, 0.88 um (QN)
Base top          ``spare_08_xor2x1_0``   1 point open     routed, 2.27 um
================  ======================  ===============  ===========================

The check takes about 3 s a layout.

3. First form: keep-outs before the route
=========================================

The first form put a keep-out on M2 over one access point of every open
output (448 in the partition, 640 at the top) before the partition's last
global route and the top's detailed route, held the spares FIRM, and took
the keep-outs off after the last route. Every layout then passed the
check. The partition's route changed everywhere, though, and with it the
partition's timing views. The base top's placement changed, 288 of its
680 spares among other cells, and the 64QAM top, seeded from that placement,
read -57.1 ps after its tree where release 1.2 read -2.0, and -15.1 ps
(TNS -227.0 ps) after its routed repair.

The same keep-outs at the top alone, from release 1.2's own global routes
of both tops, cost no timing: the base top read +17.5 ps of setup and
+11.6 ps of hold (release 1.2: +15.6, +11.7), and the 64QAM top +17.4 and
+13.9 (+19.0, +13.7), both with every spare output open. The loss came
from the top's response to new partition views, which earlier records
also found (Run Record: Outline of Release 1.1), not from the keep-outs.

4. Fix: opening only the shut outputs
=====================================

The option now leaves the route alone and repairs only what it shut in
(Spare Cells, section 6.2). A level without a shut output keeps its
layout bit for bit. The layouts of both levels of both revisions were
built again with ``make carrier top qam64-layout SPARE_PIN_ACCESS=1``, and
``make check-spare-pins`` passed on all four. The repairs were these::

  spares: spare_15_xor2x1_0/Y opened at (97713, 89523), _008254_ routed again
  spares: spare_03_xor2x1_0/Y opened at (108621, 5553), _14531_ routed again
  spares: spare_14_xor2x1_0/Y opened at (452493, 5553), net12995 routed again

The first line is the 64QAM partition's and the other two the base top's.
The base partition had no shut output, and its routed DEF equals release
1.2's, so the base top's layout equals release 1.2's up to its routed
repair. The 64QAM partition's rerouted net moved a few entries of its
timing views by 0.01 ps, and the 64QAM top, which reads them from its
placement on, took another layout. That layout met timing and had no shut
output after its own route. Each of the three opened outputs was routed
to an input of its cluster, as in section 2, without a fault.

Change C1 was then laid on these layouts with ``make c1-layout
C1_AVOID_top=``, that is with no spare avoided. Carrier 4 took its six
gates from cluster 13, ``spare_13_nor2x1_1`` among them, where release
1.2's layout had to fall back to cluster 12::

  log spare_13_nor2x1_1/Y: open -> c1_carrier4_data

Both levels routed the change's nets (5 and 60, as before) with no
violation. The flow read +6.21 ps of setup and +6.31 ps of hold in the
partition and +10.05 ps and +11.14 ps at the top (release 1.2's change:
+19.85 ps and +8.43 ps at the top). The 64QAM top had no shut output here
in the first place, so this run shows that the avoid list is not needed on
these layouts, not that the repair opened that spare.

The flow's figures of release 1.2's layouts and of the layouts with
``SPARE_PIN_ACCESS=1`` are listed in the following table. Violations are
the detailed router's count at the end of the last route, overflow the
global route's before the detailed route (the top's at its global route
stage), wire length the last route's, and slack the flow's own reading on
its extraction, at SS for setup and FF for hold.

=================  ==============  ==========  ========  ============  ========  ========
Layout             Routing         Violations  Overflow  Wire (um)     WNS ps    Hold ps
=================  ==============  ==========  ========  ============  ========  ========
Base partition     release 1.2     0           0         450,611       +9.13     +6.22
Base partition     first form      0           0         450,405       +9.12     +6.20
Base partition     opened          0           0         450,611       +9.13     +6.22
64QAM partition    release 1.2     0           0         563,680       +6.20     +6.31
64QAM partition    first form      0           0         565,413       +8.92     +6.01
64QAM partition    opened          0           0         563,680       +6.20     +6.31
Base top           release 1.2     0           60        844,628       +15.60    +11.65
Base top           first form      0           67        829,713       +22.60    +12.05
Base top           opened          0           60        844,629       +15.60    +11.65
64QAM top          release 1.2     0           91        820,666       +19.01    +13.73
64QAM top          first form      0           94        860,781       -15.12    +11.78
64QAM top          opened          0           86        827,173       +17.47    +11.37
=================  ==============  ==========  ========  ============  ========  ========

The partitions' global routes leave no track short. The base partition's
has 10 gcell edges and the 64QAM partition's 212 (223 in the first form)
over the adjusted capacity, each with free tracks.

5. What was and was not run
===========================

With the default, the partition's route from release 1.2's tree database
and the base top's detailed route and routed repair from its global route
database gave DEF files equal byte for byte to release 1.2's. Synthesis in
this build wrote the same four netlists.

Not run: sign-off of any layout with the option or of change C1 on them,
equivalence of the repaired layouts (only wires changed), and the check's
own rule against the router beyond the twelve nets above. The check's way
out of a pad by a stacked via to M3 is only one level deep, and its
spacing is each layer's minimum, without end-of-line or width rules. The
flow's repair judges routed wires alone and leaves the pins of other cells
to the check.
