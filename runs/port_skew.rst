=====================================================================
Run Record: Port Registers as the Flow and Sign-off Read Them
=====================================================================

1. Port registers and the mean arrival
======================================

Sign-off takes each register's clock arrival as the rising edge of ``clk``
at its clock pin, midway between the early and the late arrival, with the
5% derates of ``icic_margins.sdc`` on both. The mean is taken over the
top's own registers, without the clock gates, the partitions and the deskew
macros. At every corner each register on a port path must lie within
35.7 ps (5% of 714 ps) of that mean. The input registers set the figure:
each carrier has 257 behind its gate ``u_inputN.u_data_gate.u_icg``. Run 73
read the base top's worst at 32.0 ps (SS, ``u_input4``) and run 82 the
revision's at 32.9 ps (SS, ``u_input2``), and runs 33 and 81 read 63.2 ps
and 38.0 ps, both on carrier 3.

The flow balances each input gate after the tree (``6_cts.tcl``) and again
on the routed layout (``8_eco.tcl``) with ``balance_port_gates``. A gate
whose registers come late is moved up the tree one buffer at a time, and
one whose registers come early gets buffers ahead of its clock pin. The
mean is taken by the same helper that the constraints source.

2. Where the readings part
==========================

The figures below come from ``scripts/port_arrival.tcl`` on the routed
databases of runs 73 and 82, whose ``final.def`` sign-off read, one
session a corner. With sign-off's own parasitics read in
(``build/signoff/icic_top*/parasitics/CORNER.spef``), the layout tool
gives each group's midpoint offset within 0.1 ps of sign-off's at every
corner of both tops. Each register reads 1.7 to 4.4 ps earlier than at
sign-off, by the same amount within 0.25 ps, which cancels in the offset.
The layout tool's copy of the helper also counts the 16 deskew macros'
read clocks into the mean, which moves it by 0.03 ps. The derates are the
same in both, since both read ``icic_margins.sdc``, and the 10% derate of
the register files falls on no clock path of a register.

The readings part in three places:

- The balance read each register's late arrival (``arrival_max_rise``)
  against a mean of midpoints. The late arrival lies 54 to 57 ps past the
  midpoint at SS, 40 to 41 ps at TT and 32 to 33 ps at FF. With the derates
  set to 1 the gap at SS is 25 ps, so 31 ps of it is the late derate. The
  rest is the clock multiplexer: its OA222 (``_22613_``) takes ``clk`` on
  B2 and C2 through two leaf buffers, and the late edge leaves it 46 ps
  after the early one at SS.
- The routed balance read a clock tree without wires. The layout tool hands
  an extraction to the timer only with ``-for_timing`` and says so in the
  log (its message is quoted in tools/README.rst). On the detailed route of run 73
  the mean read 408.3 ps there, against 630.3 ps on the extraction.
- The layout tool's extraction is not sign-off's. On the same layouts the
  group offsets read from it lie between -2.8 and +3.7 ps from those read
  from sign-off's SPEF, and each register's arrival 4.8 to 25.2 ps earlier
  at SS (11 to 12.5 ps on average). None of ``-exact``, ``-max_res 50``,
  ``-coupling_threshold 0.1``, ``-lef_res``, ``-context_depth 1``,
  ``-cc_model 2`` or the older engines of ``set_extraction_version`` left
  the base's worst group closer than 3.3 ps.

The offsets of each input group on the signed-off layouts are listed in the
following table, in ps from the mean. The late reading is the one that the
balance used. Sign-off's figures are the means of its own register
latencies (``sink`` lines of ``timing/func/CORNER/sta.tsv``).

========  ======  ====  ========  ==========  ===============  ===============
Layout    Corner  Gate  Sign-off  Late, SPEF  Midpoint, SPEF   Midpoint, flow
                                                               extraction
========  ======  ====  ========  ==========  ===============  ===============
run 73    SS      1     +2.5      +60.0       +2.6             +3.6
                  2     -18.4     +37.4       -18.3            -14.7
                  3     -21.9     +34.1       -21.9            -21.4
                  4     -28.9     +26.4       -28.9            -31.6
run 73    TT      1     +2.4      +43.5       +2.4             +3.3
                  2     -13.0     +26.9       -12.9            -9.8
                  3     -15.3     +24.7       -15.4            -15.0
                  4     -19.2     +20.4       -19.2            -20.9
run 73    FF      1     +1.9      +34.5       +1.8             +3.1
                  2     -10.4     +21.4       -10.4            -7.5
                  3     -13.0     +18.8       -13.0            -12.0
                  4     -14.4     +17.2       -14.4            -15.2
run 82    SS      1     -18.2     +35.6       -18.2            -14.9
                  2     -26.8     +26.8       -26.8            -27.6
                  3     -9.0      +44.8       -9.1             -8.0
                  4     -6.3      +47.4       -6.4             -9.1
run 82    TT      1     -15.7     +23.5       -15.7            -13.0
                  2     -19.9     +19.1       -20.0            -20.3
                  3     -5.0      +34.4       -5.0             -4.0
                  4     -2.8      +36.6       -2.9             -4.8
run 82    FF      1     -14.7     +16.2       -14.7            -12.4
                  2     -16.9     +14.0       -16.9            -16.8
                  3     -4.1      +27.2       -4.1             -3.0
                  4     -1.4      +29.8       -1.5             -2.8
========  ======  ====  ========  ==========  ===============  ===============

The routed balance's own readings were reproduced in a session of the
routed repair's two corners on each top's ``8_detail_route.odb``. They are
listed at SS in the following table with what the same session reads on
the extraction. The logged figures are the first column. The late reading
without wires sent every gate up the tree or left it, while the registers
lay 30 to 57 ps ahead of the mean.

========  ====  ==============  ===============  ===================  ==============
Top       Gate  Late, no wires  Late, extracted  Midpoint, extracted  Moves, buffers
========  ====  ==============  ===============  ===================  ==============
base      1     +0.5            +8.5             -45.2                0, 2
          2     +16.4           +23.9            -30.5                1, 2
          3     +29.0           +12.3            -42.2                1, 2
          4     +39.2           +20.9            -34.0                2, 2
64QAM     1     +38.2           +16.1            -36.1                1, 2
          2     +27.4           +4.6             -47.1                1, 2
          3     +25.3           -2.3             -53.0                1, 3
          4     +6.2            -7.2             -57.2                0, 2
========  ====  ==============  ===============  ===================  ==============

The two buffers that each gate then got, and the third of the revision's
carrier 3 (``TOP_PORT_DELAYS=3:1``), made up for both errors at once, as far
as one layout's sign-off run had shown. The same session, with the former
port section and the touched nets routed, read the groups within 3.8 ps of
sign-off's figures at SS on both tops (base +3.4, -15.1, -21.4, -31.3;
revision -14.5, -26.9, -9.3, -10.1). The routed repair therefore leaves
the groups where the balance puts them, and the rest is the extraction.

The partitions' registers enter neither the mean nor the input groups, so
their insertion delay plays no part in this figure. The flow takes it from
each view's clock-tree-path arcs at the pin's slew, midway between the
``min`` and ``max`` tables: 203.7, 151.4 and 122.2 ps (SS, TT, FF) for the
base and 205.6 to 209.3, 156.7 to 158.6 and 128.4 to 129.3 ps for the
revision. In the routed repair's session of two corners the pin's slew is
the slower corner's, which reads the FF insertion 1.5 ps high on the base.
Were the timer to derate these arcs as other cell arcs, the midpoint would
move by about 1 ps at SS.

3. Port delays in the routed repair
===================================

The port delays count from the register nearest the mean arrival, which
the constraints pick when they are read. The routed repair read them on the
detailed route before any extraction, so they counted from a register that
lies well off the mean once wires are read, as listed in the following
table (midpoint offsets on sign-off's SPEF).

========  ===========================================  =====  =====
Top       Reference register                           SS     FF
========  ===========================================  =====  =====
base      ``u_queue2.gen_entry[2].data[108]``          -17.8  -11.1
64QAM     ``u_handover1.sample_data[124]``             -19.1  -13.9
========  ===========================================  =====  =====

In single-corner sessions on sign-off's SPEF with the functional
constraints, the setup slack of the paths from the input ports read 3.5 ps
(base) and 49.1 ps (revision) below sign-off's with the constraints read
before the parasitics, and 8.9 ps and 5.5 ps below with them read again
after. The hold slack of those paths at FF read 14.0 ps above and 9.5 ps
below sign-off's before, and 4.7 and 3.7 ps below after. What is left
depends on which of the many registers within 0.1 ps of the mean is picked,
since their early and late arrivals differ. Between registers the layout
tool reads sign-off's setup within 5.3 ps and its hold within 0.3 ps on
sign-off's SPEF. On its own extraction it reads up to 6 ps more setup
between registers, 9 ps more at a clock gate's enable and 10 ps more hold
than sign-off, which the repair's margins of 15 ps and 10 ps cover.

4. Change
=========

``balance_port_gates`` now reads each register at the midpoint of its
rising ``clk`` arrival (``clock_arrival``), as the mean counts it, and reads
the group again after each move or buffer, with the mean. The band stays
at 15 ps either side. ``report_partition_clocks`` adds each input group's
offset at every corner, so ``8_eco_partitions.rpt`` holds the flow's own
final reading. The routed repair extracts with ``-for_timing`` before the
balance, no longer adds fixed buffers and no longer reads
``TOP_PORT_DELAYS``, and reads the constraints again on the extracted
layout before the repair. ``scripts/port_arrival.tcl`` reads a routed top
against a SPEF (or its own extraction) and writes each group's mean, least
and most offset and its late reading, with each partition's pin arrival.
It stops when the SPEF leaves nets partly annotated, as one of another
layout does. After its edits the balance's own reading equalled a fresh
estimate within 0.3 ps on run 73's tree stage (``6_cts.odb``), and the
reading after routing within 0.1 ps on its detailed route.

5. Before and after
===================

The worst input register at each corner is listed in the following table.
The figures before are sign-off's. Those after come from a session on a
copy of each top's ``8_detail_route.odb`` that ran the changed routed
repair up to its repair step and routed the touched nets, read by
``scripts/port_arrival.tcl`` on the layout tool's extraction, whose group
offsets lay within -2.8 to +3.7 ps of sign-off's on the layouts above.

========  =========================  ============  ============  ============  ==================
Top       Layout                     SS            TT            FF            Buffers by gate
========  =========================  ============  ============  ============  ==================
base      run 73, sign-off           32.0          22.6          18.4          2, 2, 2, 2 and
                                                                               moves 0, 1, 1, 2
base      changed repair, predicted  15.4          9.7           8.0           2, 1, 2, 1
64QAM     run 82, sign-off           32.9          26.0          23.4          2, 2, 3, 2 and
                                                                               moves 1, 1, 1, 0
64QAM     changed repair, predicted  15.9          13.9          13.4          1, 2, 2, 2
========  =========================  ============  ============  ============  ==================

The group means after are +1.8, -8.3, +2.9 and -11.4 ps at SS for the base
and -14.5, -2.0, -6.6 and -10.5 ps for the revision. With the constraints
read again, the reference register lies within 0.5 ps of the mean at SS and
1.0 ps at FF on both tops. Before the repair the base read -53.3 ps of
setup on the first scan flop behind ``scan_in[35]`` and 22 failing ends
(the former session: -33.5 ps, 39 ends), and the revision -26.2 ps and 28
ends (former: -78.7 ps and 167 ends, 122 of them from carrier 3's input
registers, which its third buffer had made late).

6. Layouts of release 1.1
=========================

The change went into the layouts of release 1.1 (Run Record: Outline of
Release 1.1) with one more step. Balanced to the mean by the midpoint at the
tree stage as well, the base top in the new outline read -122.9 ps at
global route with 1,728 of overflow and stopped at 51 router violations.
The input registers launch the paths to the packet queues in the north
channel, which cross the partition, and release 1.0's tree stage had held
them 40 to 70 ps early by the midpoint, because it read their late
arrival. Held 40 and 55 ps early by the midpoint, the top read -65.0 ps
with 1,191 and -48.4 ps with 1,119 (23 router violations left). The tree
stage therefore keeps release 1.0's rule (``balance_port_gates 0.0 15.0
late``), which gave -22.4 ps, 756 and a clean route, and the routed repair
balances by the midpoint. Aimed 15 ps early there (a band from 30 ps early
to the mean), to keep the paths from the input registers early, the
revision's top failed sign-off (run 100): its carrier 4 group read -29.2 ps
in the flow, and one of its registers 37.6 ps ahead of the mean at
sign-off, since sign-off holds each register to the limit and the registers
of a group spread about 8 ps around its mean. The routed repair therefore
aims each group within 15 ps of the mean, as first changed. The flow's own
readings after the routed repair and sign-off's readings of the release
layouts are listed in the following table, in ps from the mean at SS.

========  ========================  ========================  ===============
Top       Flow, gates 1 to 4        Sign-off SPEF, gates      Sign-off figure
========  ========================  ========================  ===============
base      -1.1, +0.5, -3.4, -12.6   +3.5, +6.6, -1.1, -7.9    15.1 ps (105)
64QAM     -10.0, -4.6, -8.4, -1.0   -12.9, -3.6, -5.7, +0.3   18.0 ps (106)
========  ========================  ========================  ===============

The flow's figures are the routed repair's own log, the second column is
``make top-port-arrival`` on the release layouts with sign-off's SPEF of
runs 105 and 106, and the last is sign-off's port-skew figure, the worst
register on any port path at any corner (35.7 ps allowed). The flow and
sign-off now read each group within 5.2 ps of each other, where release
1.0 had them 45 to 60 ps apart, and no buffer count is tuned from a
sign-off run any more.

7. What remains
===============

The layout tool's extraction stays apart from sign-off's, which the flow
cannot read before a sign-off run: up to 3.7 ps on a group, and on paths
up to 9 ps of setup and 10 ps of hold, so the repair's margins are kept.
The constant 1.7 to 4.4 ps by which every register reads earlier than at
sign-off was not traced. ``6_cts.tcl`` still compares the late arrival of
the other gates' registers with the mean in its gate delay loop, and the
stages before the routed repair read their constraints before any
parasitics, so their port delays count from an arbitrary register; neither
was changed. The partitions' registers at the top were not compared with
flat timing here; the project's flat timing target covers them.
