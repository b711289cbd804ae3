=====================================================================
Run Record: Partition Outline From the 64QAM Revision
=====================================================================

1. Sizing
=========

The partition outline is sized from routed trials of the 64QAM revision
(the netlist of Run Record: 64QAM Revision, Area of the Tap Products), so
that the revision lands between 65.5% and 66.5% by the project's
utilization script. Each trial ran the base flow unchanged in a copy of the
layout scripts with the outline's sites and rows changed, on 8 threads.
The results are listed in the following table, largest outline first.

==========  ==========  ==========  ==========  ==========  ==========
Outline     Core (um2)  64QAM       Setup, ps   Hold, ps    Base
==========  ==========  ==========  ==========  ==========  ==========
2096 x 672  20,536      63.3%       +14.0       +3.3        56.2%
2061 x 662  19,893      65.3%       +17.1       +6.3        58.2%
2054 x 660  19,765      65.5%       +19.8       +6.2
2050 x 659  19,697      65.9%       +9.8        +3.1        58.7%
2048 x 659  19,678      66.4%       +7.9        +3.2        58.7%
2047 x 656  19,578      67.4%       +10.6       +6.1        59.0%
2044 x 656  19,550                                          59.0%
2011 x 645  18,912                                          60.6%
==========  ==========  ==========  ==========  ==========  ==========

The revision's routed area is not a smooth function of the outline. Its
area after placement and repair stays near 12,200 um2, and the timing
repair after the clock tree adds 580 to 840 um2 depending on how the
stage 7 products land, so two outlines 0.6% apart gave 65.3% and 67.4%.
The base moves little, from 58.2% to 59.0% over the same range. The two
figures of the plan cannot both hold: with the revision inside its band the
base lands at 58.2% to 59.0%, below its band of 59% to 63%, because the
revision adds 13.4% of synthesized area where the plan assumed 8%.

2. Channel width
================

The outline was first chosen at 2050 by 659. The top's partition pitch
is a whole number of 0.432 um steps (the common grid of sites and M5
tracks), and 112.860 um plus a 9.936 um channel is 284.25 steps, so the
pitch became 122.688 um and the channels between partitions 9.828 um. The
top's detailed route then stalled near 800 violations, most of them at
the mouths where the vertical channels meet the south channel. At 2048
sites the pitch is exactly 284 steps and every channel is 9.936 um, as
in the first frozen outline, at 0.1% less core area.

3. Top in the outline of 2048 sites
===================================

The partition was laid out and signed off in the outline of 2048 by 659
sites and rows, and the top was laid out on its abstract and views. The
top's die was 500.688 by 200.070 um (2.503 : 1, 100,173 um2) with every
channel at 9.936 or 9.990 um, the partition pitch 122.688 um and the grid
of 56c8ca9 scaled to it (M7 pitch 20.448 um). The top did not reach a
clean detailed route in this session, so the outline was not frozen. The
attempts are listed in the following table, each with the cause found in
the router's reports and the change made for the next. Trial tops on the
partitions of 2011, 2044 and 2061 sites, laid out before, had stalled in
the same way with 28 to 61 violations.

=========  =====================================  =========  ===============  ==============================
Attempt    Change                                 Overflow   Router DRC       Where the violations stayed
=========  =====================================  =========  ===============  ==============================
2050       outline of 2050 sites                  2,004      800, stopped     mouths of channels 0 and 1
2048 a     channels back to 9.936 um              4,121      613 after 8      handover bank 4.7 um into the
                                                                              mouth of channel 1
2048 b     handover and input banks in 7 rows     1,032      50 after 11      south-east of ``u_carrier4``,
                                                                              at the inner edge of its M6
                                                                              strip
2048 c     partition M6 strips of 36 um, further  688        23 after three   north channel over the first
           router calls from the wires left                  calls, 18 to     18 um of ``u_carrier1``, among
                                                             130 in repair    queue 1's registers
2048 d     queue 1 and 4 kept off that corner     23,862     256,000          over u_carrier4 and u_carrier1
=========  =====================================  =========  ===============  ==============================

Overflow is the global router's congestion total after repair (the
layout of 56c8ca9 had 1,050). Ripping up the nets that the report named
and routing them again, tried on attempt 2048 a and on a trial outline of
2061 sites, raised the count each time (from 613 to over 1,000) and was
dropped. Attempt 2048 d gave the same overflow when rebuilt from the
netlist, so it comes from the smaller queue regions themselves. The
router read up to 353% of the tracks over ``u_carrier4`` near its north
edge (452.6, 180.1 um). Why 18 um less region moved that much traffic
there was not found. The top's routing in the south and north channels has no room
to spare at this size: the base layout of 56c8ca9 also overflowed before
its detailed route closed, and 2.5% less width moved the crowded places
from attempt to attempt rather than removing them.

The partition in the outline of 2048 sites passed two whole sign-off
runs (runs 63 and 67), with the top's strips of 30 um and of 36 um. The
second gave setup +15.2 ps (SS), +104.1 ps (TT) and +142.8 ps (FF) in
``func``, +2,353.4 ps at SS in ``shift``, hold +14.0, +8.7 and +5.6 ps,
static drop 0.54% VDD and 0.57% VSS, port-register skew 7.9 to 8.8 ps,
clock slew 41.1 ps, 129.2 mW, coverage 100% and 100%, mutants 96.7% and
100%, and no DRC. These runs do not sign off the design, because their
top was not closed.

4. Result
=========

The outline of 56c8ca9 (2096 by 672) stayed frozen for release 1.0, with
its signed-off layouts (runs 52 and 53). In it the revision of the tap
products routes at 63.3%, below its band of 65.5% to 66.5%, and the base at
56.2%, below 59%. The trial flow of the outline of 2048 sites was kept on a
side branch that is not part of the repository, so runs 66 to 69 do not
rebuild. The outline itself is kept on main as ``flow/outlines/2048x659.tcl``
(``make ... OUTLINE=2048x659``), which rebuilds attempt a with the current
flow. The changes of attempts b to d (handover and input banks in seven
rows, partition M6 strips of 36 um, queue regions kept off the north-west
corner) were not brought over, since none of them closed the top. Release
1.1 takes another outline (Run Record: Outline of Release 1.1).

5. Not done
===========

The top in the smaller outline was not closed, so its whole sign-off, its
flat timing, its static drop at the revision's power and the freeze of
the new outline were not made.
