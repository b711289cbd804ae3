=====================================================================
Run Record: Deskew Realignment in Release 1.3
=====================================================================

1. Faults
=========

Two faults of the deskew's alignment were reached with input that keeps
every equalizer rule (Specification, sections 4.2, 5.2 and 5.3).

- After a 2-cycle reset in mid traffic that dropped an event's alignment
  packet on three carriers and kept it on a fourth that lagged, the fourth
  was armed alone, filled its FIFO and overflowed about 65 words later,
  just after the others armed with the next event. The overflow return
  took every carrier back to unaligned, the newer arms included, and this
  repeated at every event: ``fecN_valid`` never rose again. An arm taken
  by the overflowing carrier itself in cycle ``o+1`` was undone as well.
- The start in cycle ``d`` is decided from status two registers old, while
  an alignment packet in cycle ``d-1`` still armed its carrier and
  restarted its word count and its queue's tags. Release then counted from
  one event and the re-armed carriers from the next, and every later packet
  on them applied 64 words late.

2. Repair
=========

The RTL changes are in ``icic_top_input``, ``icic_top_deskew`` and
``icic_top_release`` and follow the rules that Specification 5.2 and 5.3
now state.

- An overflow while release is stopped returns only its own carrier. One
  while release runs still returns all four and stops release.
- A return leaves an arm taken in its own cycle or the cycle before, which
  both come after the overflowing word.
- Each carrier registers "alignment packet in the input register" beside
  its input register and sends it as status to every release copy. The
  start waits while any carrier holds one, and while an overflow return is
  due (cycles ``o+2`` and ``o+3``), so no carrier is armed in the cycle
  before a start.
- The read enable's early form of the start holds off in the second cycle
  after a return only while the copies show some carrier unarmed. With the
  hold-off alone, the bench found that a start after an arm kept through a
  return (event spacings of 65 to 67 words) released word 0 one cycle after
  the start, against Specification 5.4. Commit da226c6 replaced the
  hold-off with the check of the copies; 78fa8c4 keeps both, since the
  four-state reset check's register list names the hold-off register.

The func constraints also hold ``scan_clk`` at 0 by case analysis: the
synthesized clock multiplexer takes ``clk`` on two inputs, 46 ps apart at
SS, and passes ``scan_clk`` for part of each cycle with ``test_mode`` low.

3. Tests
========

The top testbench's reference model follows the mended rules. Its runs
``realign`` (15 cases of the reset input: the reported spacings and lags,
their neighbours and the ends of the range, the late carrier rotated, two
with preloads) and ``rearm`` (an alignment packet in the cycle before a
start, with preloads checked on all four carriers and a port-level check
that no deskew address is read and written in one cycle) are new, and
``start`` keeps its input and checks the mended outcome. ``make
realign-sweep`` runs every event spacing from 64 to 130 words with every
lag from 0 to 56 cycles, 3,819 cases in about 25 seconds.

The results on three RTL versions are listed in the following table.

=================================  ================  ============  ==========
RTL                                Sweep realigned   ``realign``   ``rearm``
=================================  ================  ============  ==========
b0da21f, before the repair         2,055 of 3,819    fails         fails
first repair, read enable held     3,651 of 3,819    fails         passes
da226c6                            3,819 of 3,819    passes        passes
78fa8c4                            3,819 of 3,819    passes        passes
=================================  ================  ============  ==========

On b0da21f, 1,596 sweep cases gave no result (spacings of 68 words and more
with a lag of at least the spacing less 67), and ``rearm`` started release
56 cycles early, applied the preload from word 10 of E+5 on carriers 1, 2
and 4 and from E+4 on carrier 3, and read and wrote one address in one
cycle 192 times. The sweep's self-test makes an overflow return every
carrier again and requires the sweep to fail (1,708 cases gave no result).
All twelve bench runs, coverage and mutants passed on da226c6 for both
revisions and C1 (``signoff run ... --only design,bench,coverage,mutants``),
and the bench, the sweep and the four-state reset check on 78fa8c4.

4. Layout
=========

The top's RTL is shared, so both tops and C1's top were laid out again. The
partitions' RTL did not change, and their layouts rebuilt exactly.

The first layout of the mended base top routed with 676 of overflow, left
934 router violations and read -130.8 ps of setup. The base top seeds its
registers from an unseeded placement in release 1.0's outline, and that
seed moved with the netlist: its registers by a median of 8 um. Holding the
registers at the seed of b0da21f, now committed as
``flow/top/seed_1_0.def``, still gave 643 of overflow, since the placer
moved the logic between them. Synthesis numbers its gates afresh, so
``scripts/place_seed.py`` names each gate by its fan-in cone, and
``flow/top/logic_seed.txt`` keeps the places of b0da21f's 10,048 unique
cones. The attempts are listed in the following table (base top, OpenRCX's
reading of the final layout where it was routed).

===  ================================================  ========  ==============  =====================
Run  Placement of the logic                            Overflow  Setup, hold     Outcome
===  ================================================  ========  ==============  =====================
162  placer, seed from the new netlist                 676       -130.8, -104.8  934 router violations
163  placer, registers at b0da21f's seed               643       -38.4 (GR)      stopped at GR
164  matched gates from seed places, all free          1,452     -17.2 (GR)      stopped at GR
165  matched gates held, placer's own start            73        -148.4 (GR)     stopped at GR
166  matched gates held, others from the mean          59        +11.7, +5.4     first repair RTL
167  as 166, da226c6                                   62        -27.4, +5.3     release decision late
168  matched gates at seed places, no placer           177,692   -363 (placed)   stopped
169  matched gates held, others from the median        33        +22.1, +5.6     kept
===  ================================================  ========  ==============  =====================

In run 167 the release decision's changed gates, left to the placer, went
to the north channel, since the release index also reaches the queue
there, and the path to the macros' read enable crossed the die twice. The
median of the pins that a gate joins keeps it beside its registers. In run
169, 8,067 gates were held at their seed places and 2,602 placed from the
median, and the base top held 4,725 hold cells (run 170: the 64QAM top
on it, +15.4 ps and +3.9 ps, 4,413).

C1's top with its first gate mapping read -17.9 ps of setup on
``u_handover4.config_address[0]`` (run 171): the stage's address bit 3
comes the length of the die through an INVx1 at 199 ps of slew to a
register clocked 256 ps early, and C1 put three gates after it. With the
bit on the last gate (one OAI21 after NAND2, NAND3, NOR3 and two
inverters, the same count of spares) it read +15.3 ps (run 172).

Sign-off of these layouts found three more faults, each mended in the flow
and the layouts built again.

- C1's top failed its routing check on one corner spacing fault on M4
  between ``_20205_`` (carrier 4's address bit 0) and ``net9732`` at
  (428.058, 8.730) um (run 175). The net's new tap ended in a line end
  there. With the cluster's two inverters taken in the other order the tap
  routes elsewhere (the cause, in section 6, was found later). C1's own stage also
  read its layout on the router's extraction (hold -15.1 ps against +3.8
  ps on OpenRCX's), and now reads OpenRCX's as the tops' repair does.
- After 78fa8c4 the base top failed port skew twice (runs 179 and 185):
  the first and last flops of a scan chain take SI from a ``scan_in`` port
  or drive a ``scan_out`` port, stand behind the handover's clock gate,
  and read 40.0 ps early against 35.7 ps (``u_handover2.config_data[78]``,
  then ``[96]``). The routed repair now balances each chain's end flops as
  it balances the input registers' clock gates (base top: -44.4 and -44.3
  ps before, +8.8 and -12.4 ps after).
- The 64QAM top failed its electrical check on one pin, ``hold18240/A`` at
  0.326 ns of slew (run 180), a hold cell added in the routed repair's first
  round on OpenRCX's reading. The last rounds now count slew and load
  misses on that reading and mend them.

The final layouts' own figures, on OpenRCX's reading, are listed in the
following table.

===============  ====  ==============  ===========  ========  ======  ====================
Level            Run   Setup, hold ps  Hold cells   Overflow  Router  Commit
===============  ====  ==============  ===========  ========  ======  ====================
Base top         188   +13.6, +5.2     4,244        48        0       b1c1482
64QAM top        189   +26.2, +5.2     4,718        99        0       b1c1482
C1 top           190   +26.5, +5.2     --           --        0       b1c1482
===============  ====  ==============  ===========  ========  ======  ====================

C1 rewired 5 nets in the partition and 60 at the top from clusters 01, 05,
09 and 13, and changed no layer above M4 at either level.

5. Sign-off
===========

Every configuration was signed off with ``--record`` on the layouts of
commit b1c1482 (the partitions' layouts are those of b0da21f, rebuilt
exactly), with the results listed in the following table. Excerpts of
the reports are in ``runs/reports/deskew_1_3_signoff.txt``.

================  ====  ============  ========  ========  ==========  ==========  ========
Configuration     Run   Verdict       Setup SS  Hold FF   Drop        Port skew   Power TT
================  ====  ============  ========  ========  ==========  ==========  ========
Base partition    184   SIGNOFF PASS  +13.8 ps  +5.1 ps   0.58%       15.2 ps     127.9 mW
64QAM partition   191   SIGNOFF PASS  +15.0 ps  +5.5 ps   0.58%       11.4 ps     137.4 mW
C1 partition      193   SIGNOFF PASS  +12.3 ps  +5.5 ps   0.58%       11.5 ps     137.4 mW
Base top          194   SIGNOFF PASS  +13.8 ps  +6.0 ps   1.70%       35.2 ps     730.9 mW
64QAM top         195   SIGNOFF PASS  +28.4 ps  +5.2 ps   1.64%       19.8 ps     767.6 mW
C1 top            196   SIGNOFF FAIL  +26.7 ps  +5.2 ps   1.64%       19.9 ps     767.6 mW
================  ====  ============  ========  ========  ==========  ==========  ========

C1's top failed its routing check alone, on one corner spacing fault on M4
between ``_16666_`` and ``_16671_`` at (139.509, 8.874) um: C1's new wire
of carrier 2's address bit 1 leaves its kept via there beside bit 2 of the
data (the cause is given in section 6). Routing the change's nets first,
so that they keep off their neighbours, left the wire as it was, an
obstruction at the fault did not move it either, since it leaves the
net's kept via there, and routing the change on M2 and M3 alone left
router faults; none of the three was kept. The base top's port skew of 35.2 ps is 0.5 ps under its limit.
Partition runs 159 to 161 passed first; their figures were lost from the
figure file and runs 184, 191 and 193 recorded them again, with run 192
stopped by the kernel when memory ran out beside three top sign-offs.
The release run and the own target scripts ran later on the same
layouts, with C1's top mended (Run Record: Release 1.3).

6. Metal change checked after its route
=======================================

The fault of run 196 was not in the router's rule set but in what the
change's route saw. The revision's wire of ``_16666_`` has an M4 patch at
its via at (139.548, 8.850) um that lines its end up with the end of
``_16671_``'s wire on the next track. The change's route holds every
other net, stands for the set-aside part's vias by ports, and routes the
touched nets again; it dropped the patch, and the via came back after the
route beside the other line end. The router's own check (the one that
sign-off's routing check runs) found the fault in the stage's last report
(``10_metal_eco.check_drc``), and nothing stopped on it.

``flow/eco_metal.tcl`` (commit 9d42a0e) now checks the whole layout after
the route, routes the change's nets that a fault names again together
over the level's whole range with every other net held, keeps a net's
first wire where that route would alter it above the change's layers, and
stops the stage on any fault left that names a signal net. This covers
every net that the change rewires at both levels. The runs are listed in
the following table.

===  ===============================  ==========================================================
Run  Stage                            Outcome
===  ===============================  ==========================================================
197  C1 top, with the check           one fault after the route (``_16666_``, ``_16671_``); one
                                      round restored the M4 patch ``RECT ( -56 -12 -11 12 )`` at
                                      the via and changed nothing else; no fault left; +26.5 ps
                                      setup, +5.2 ps hold on OpenRCX's reading
198  C1 top, ``ECO_MEND_ROUNDS=0``    stopped on the one fault, as a stage must without the mend
--   C1 partition, with the check     no fault that names a signal net (164 of the router's check
                                      read the grid's straps over the macros as shorts, as in the
                                      revision's layout); DEF identical to that of run 193
199  C1 top sign-off, ``--record``    SIGNOFF PASS, 30 checks
===  ===============================  ==========================================================

Run 199 read +26.7 ps of setup at SS, +5.2 ps of hold at FF, 19.9 ps of
port skew, 1.46% and 1.64% of drop and 767.6 mW at TT, passed its frozen
checks against the revision (base layers, pins, pin order, outline, V7 to
M9), and found no routing fault. C1 still changes no layer above M4 at
either level. The cluster's inverter order of run 175 stays, since it is
the mapping that the layouts were built with.

