=====================================================================
Run Record: Area Recovery of the 64QAM Partition
=====================================================================

1. Where the area goes
======================

Release 1.2's 64QAM partition reads 66.6% routed with its 476 spare cells
(66.3% without them), against the final revision's band of 65.5 to 66.5%.
The flow's logs of that layout (run 113, rebuilt bit for bit here) give
the growth by stage in the following table. Utilization is the placer's
figure after each stage's detailed placement, over a core of 19,757 um2.

==========  ===========  ===================================================
Stage       Utilization  What the stage added
==========  ===========  ===================================================
6_repair    62.2%        1,160 port buffers, setup repair resized 9,579 cells
7_cts       65.7%        539 clock buffers, 360 setup buffers, 6,557 hold
                         buffers
8_route     66.6%        slew pass: 10 cells resized, 1 buffer; setup
                         repair: 686 buffers, 193 removed, 11,193 cells
                         resized, 80 hold buffers; hold repair: 1,195
                         buffers, 409 cells resized
==========  ===========  ===================================================

The slew pass itself adds nothing measurable. The 0.1% that the record of
the spare cells gave it is the difference between two whole route stages,
which part from each other once one cell is resized. The route stage's
hold repair is the largest single step. It found 291 ends under the 10 ps
hold margin on the global routes' estimate and ended at +10.0 ps with
1,195 buffers and 409 resized cells. The same call told to repair only the
ends that miss the margin (trial E below) reached the same +10.0 ps with
257 buffers and 46 resized cells. The router's log lines of both calls are
in the tools' notes (Tools, section 5).

So 938 hold buffers (79 um2, 0.40% of the core) padded ends that already
met the margin. The router pads such ends against crosstalk and variation.
Sign-off counts no crosstalk, and variation is in the constraints' 5%
derates, which the repair reads too.

2. Fix
======

``CARRIER_AREA_RECOVERY=1`` (default 0) has the route stage's hold repair
pad only the ends that miss the margin. The hold margin stays at 10 ps,
the setup repair and the slew pass are unchanged, and the spare plan, the
netlist and the constraints are those of release 1.2. The stages before
routing are untouched, so both revisions reach the route stage with
release 1.2's clock-tree databases. With the variable at 0 both partitions
were rebuilt and their ``final.def`` equal release 1.2's byte for byte.

3. Trials
=========

Every trial routed release 1.2's clock-tree database of the 64QAM
partition with one change to the route stage. The results are listed in
the following table. The flow's reading is its own final report, and the
OpenRCX reading is the router's timer on the extraction of ``make carrier-rcx`` in
mode ``func``, both with setup at SS and hold at FF.

=====  ======================================  ======  ===============  ===============
Trial  Route stage                             Util.   Flow, ps         OpenRCX, ps
=====  ======================================  ======  ===============  ===============
--     release 1.2                             66.6%   +6.20 / +6.31    +9.88 / +3.22
A      recovery of power, setup margin 10 ps,  67.0%   +9.92 / +6.94    --
       hold repaired again
B      setup repair of failing paths alone     66.2%   +13.13 / -4.95   +19.88 / -5.77
C      B, then a repair on the routed wires    66.7%   +13.11 / +10.03  --
D      B with hold padding off                 65.8%   +9.67 / +6.47    +16.69 / +5.19
D5     D, setup margin 5 ps                    65.8%   +11.71 / +2.57   +19.34 / +3.05
E      hold padding off (kept)                 66.2%   +10.69 / +5.72   +11.26 / +5.48
=====  ======================================  ======  ===============  ===============

Trial A recovered nothing, because the setup slack was under the margin
that recovery keeps, and the second hold call padded again. Trial B
changes far fewer cells (170 against 11,193), but its hold at the sample
buffer's write data (``u_sample_buffer3.u_macro/wdata_in[57]``, fed from
``input_data[249]``) fell from +10 ps on the estimate to -5.77 ps on the
routed wires. Trial C mended that with 1,047 hold buffers and left the
partition above the band. Trial D landed lowest, but the base revision
with the same change read +9.60 ps of setup on OpenRCX (+14.73 ps in
openroad), under the +10 ps setup target at SS. Trial E
was kept.

4. Results
==========

Both revisions were laid out by ``make qam64-carrier`` and ``make
carrier carrier-views`` with ``CARRIER_AREA_RECOVERY=1`` (runs 144 and
145). Their layout figures are listed in the following table beside
release 1.2's. Utilization and cell area come from ``make
qam64-utilization`` (the base's from ``scripts/targets.py utilization``),
and hold and other buffers from ``scripts/cell_classes.py``.

===============================  ==========  ==========  ==========  ==========
Figure                           64QAM 1.2   64QAM new   Base 1.2    Base new
===============================  ==========  ==========  ==========  ==========
Utilization with spares          66.6%       66.2%       58.5%       58.1%
Utilization without spares       66.3%       65.9%       58.2%       57.8%
Cells and taps, um2              12,227      12,148      10,622      10,550
Hold buffers                     7,832       6,894       6,475       5,658
Hold buffer area, um2            632.3       553.4       518.9       449.3
Other buffers                    3,027       3,027       2,880       2,880
Router violations                0           0           0           0
Slew, load, fanout violators     0           0           0           0
===============================  ==========  ==========  ==========  ==========

"Other buffers" counts the clock, port, repair and spare buffers. The
timing of the same four layouts on OpenRCX is listed in the following
table, in ps, in mode ``func`` with the ``shift`` hold at FF in the last
column. Openroad's reading of the same extraction is given under the router's,
and for release 1.2 it equals sign-off's figures of runs 115 and 116.

===============  ========  ==========  =========  ==========  =========  ==========
Layout           Reading   Setup, SS   Hold, SS   Setup, FF   Hold, FF   Shift, FF
===============  ========  ==========  =========  ==========  =========  ==========
64QAM 1.2        router    +9.88       +8.76      +126.24     +3.22      +3.22
64QAM 1.2        openroad  +15.10      +8.79      +142.68     +3.29      +10.41
64QAM new        router    +11.26      +8.90      +123.06     +5.48      +5.48
64QAM new        openroad  +14.82      +8.91      +139.35     +5.47      +10.25
Base 1.2         router    +13.55      +16.19     +129.00     +6.07      +6.07
Base 1.2         openroad  +13.64      +16.17     +139.97     +6.02      +7.69
Base new         router    +13.67      +16.75     +129.40     +5.22      +5.22
Base new         openroad  +13.83      +16.79     +140.77     +5.24      +7.01
===============  ========  ==========  =========  ==========  =========  ==========

The flow's own final report, on its extraction and over both clocks, is
listed in the following table with setup at SS and hold at FF.

===============  ==========  ==========
Layout           Setup, ps   Hold, ps
===============  ==========  ==========
64QAM 1.2        +6.20       +6.31
64QAM new        +10.69      +5.72
Base 1.2         +9.13       +6.22
Base new         +8.25       +6.20
===============  ==========  ==========

Mode ``shift`` keeps more than 2.3 ns of setup at both corners in every
layout. The worst slew on OpenRCX is 208 ps in the new 64QAM layout and
196 ps in the new base, against 320 ps, and no load or fanout limit is
broken. The router's reading is the stricter one (Tools, section 8). One
extraction serves both corners, as in sign-off, so a single read without
``-corner`` gave the same figures on the new 64QAM layout. The reading
stopped with an error on the base's extraction read against the 64QAM
layout, and on trial B's hold of -5.77 ps.

5. What was not run
===================

Equivalence of both new routed databases to their RTL passed
(``make equiv-carrier`` and ``make qam64-equiv-carrier`` with
``EQUIV_DB_carrier`` and ``QAM64_EQUIV_DB_carrier`` pointed at them,
EQUIVALENT in 28 and 37 s). Sign-off was not run on either new layout, so
its ``slack`` and ``electrical`` checks, DRC, LVS, IR drop and the tops on
the new partitions are unchecked. Change C1 starts from the 64QAM partition's
routed database and was not laid out again. The base top and the 64QAM top
read the partitions' timing views, which the new layouts change.

With the variable at 1, ``make qam64-utilization`` passes the band but
fails on the pending row of the final revision, which then lists a miss
that no longer occurs. The row stays while release 1.2's layout is the
default. The base revision moves from 58.5% to 58.1%, further from the
61% of its own row.

The flow's own setup figure of the new base layout (+8.25 ps) is lower than
release 1.2's (+9.13 ps), while both OpenRCX readings are higher. Only one
layout of each revision was made with the kept change, and the hold at the
sample buffer's write data moved by 15 ps between trials, so a later change
of the netlist or the clock tree can land on either side of the +3 ps
hold target at FF.
