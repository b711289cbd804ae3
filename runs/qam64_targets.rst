=====================================================================
Run Record: Own Targets and Equivalence of the 64QAM Revision
=====================================================================

1. Design
=========

The 64QAM revision is laid out as an ECO inside the base revision's frozen
floorplan at both levels. ``make qam64-targets`` runs the base's own
target and check rules on it. It calls them in a second make with the
layout folders, netlists, sign-off outputs and build folders set to the
revision's, and every step runs even when an earlier one failed. The
aggregate fails if any step failed. The steps are listed in the following
table.

=============================  ==================================  ==========================================
Step                           Limit                               Input
=============================  ==================================  ==========================================
``target-flat``                slack 0, port skew 35.7 ps          both levels' sign-off netlists and SPEF
``target-slvt``                SLVT at most 25% of cells           both levels' sign-off netlists
``qam64-utilization``          65.5 to 66.5% (final revision)      ``build/qam64/carrier/final.def``
``target-channels``            every channel at most 10 um         ``build/qam64/top/5_place``
``target-ir``                  partition plus top, 3% a rail       both levels' sign-off reports
``check-scan-carrier``         every chain returns the pattern     ``build/qam64/carrier/8_route.odb``
``check-scan-top``             every chain returns the pattern     ``build/qam64/top/5_place.odb``, all 36
``check-xprop-carrier``, top   nothing unknown after reset         ``build/qam64/src`` RTL
``check-xprop-gates-*``        nothing unknown after reset         both levels' last routed databases
``check-views-*``              each corner's own clock-to-output   both levels' timing views
=============================  ==================================  ==========================================

Flat timing is taken from the revision's sign-off outputs only
(``build/signoff/icic_carrier_qam64`` and ``build/signoff/icic_top_qam64``),
never from an estimate. It also writes the port-register skew across
levels for each mode and corner. The utilization is judged with
``--revision final`` and with ``signoff/pending``, so a miss that has a
pending row is shown as OPEN. The IR sum reads both revision reports, and
the revision top's configuration counts each partition at the power of the
revision partition's own run.

``make qam64-equiv`` proves each level's last database (the routed
partition, ``8_route``, and the repaired routed top, ``8_eco``) equal to
the patched RTL in ``build/qam64/src/rtl``. It is the base's proof, with
the stages of the revision's synthesis as hints and the thread count held
to two. Its rules are in ``tools/qam64.mk``.

The revision's layouts and netlists are only read. Every file that a
layout or synthesis rule writes is taken as up to date, so no check can
start a layout run. The netlists that the scan and reset checks write from
the databases are removed and written again on every pass.

2. Inputs
=========

The last pass ran at commit 3d4b7f4 (05:05 to 05:33), on CPUs 9 and 10 at
two threads, on the revision's signed-off layouts: the partition of run 72
and the top of run 82, whose whole sign-off runs wrote
``build/signoff/icic_carrier_qam64`` and ``build/signoff/icic_top_qam64``.
An earlier pass on the working tree after b604603 ran before the top's
sign-off existed and failed on the steps that need it, as section 5 lists.
``make qam64-equiv`` ran on the layout of run 80, whose ``8_eco`` database
differs from run 82's only in the routed repair's buffers ahead of carrier
3's input registers. It passed again in the clean rebuild of ``make
signoff`` at commit 49047e2, on run 82's layout.

3. Results
==========

The results of the last pass are listed in the following table.

==================================  ==========================================  ======================  =======
Target                              Figure                                      Limit                   Verdict
==================================  ==========================================  ======================  =======
Flat setup, func SS / FF            +16.9 ps / +194.5 ps, TNS 0                 slack 0                 PASS
Flat hold, func SS / FF             +9.8 ps / +2.1 ps, TNS 0                    slack 0                 PASS
Flat setup, shift SS                +2,597.3 ps                                 slack 0                 PASS
Port skew across levels, SS / FF    33.7 ps / 18.5 ps                           35.7 ps                 PASS
SLVT share                          14.4% partition, 8.1% top, 13.7% overall    25%                     PASS
Partition utilization               63.3%                                       65.5 to 66.5%           OPEN
Top channels                        9.936 to 9.990 um                           10 um                   PASS
IR drop, both levels summed         1.90% VDD, 2.10% VSS                        3% a rail               PASS
Scan shift, partition               8 of 8 chains                               pattern returned        PASS
Scan shift, top and all chains      4 of 4, and 36 of 36                        pattern returned        PASS
Reset, RTL                          895 and 9,133 checks, none unknown          none unknown            PASS
Reset, routed netlists              9,007 and 74,699 checks, none unknown       none unknown            PASS
Timing views                        619 and 1,704 outputs                       rising fast to slow     PASS
Equivalence, routed partition       EQUIVALENT, exit 0, 43 s, 1.4 GB            exit 0                  PASS
Equivalence, repaired routed top    EQUIVALENT, exit 0, 6 s, 0.6 GB             exit 0                  PASS
==================================  ==========================================  ======================  =======

The flat hold of +2.1 ps at FF lies inside the partition (``u_fir_west``
to ``u_result`` on a scan input), as in the partition's own run. The
equivalence netlists hold 87,511 cells at the partition and 46,124 at the
top, without fill, decap and tap cells. Both were proved with ``scan_en``
held at 0. The partition's run compared 1,355 points, and the top's 6,770
points with 20 boxes compared at their pins.

4. Partition utilization
========================

The revision's partition reads 63.3% in the frozen outline (12,056 um2
of cells and taps and 936 um2 of macros in 20,536 um2 of core), against
the final revision's band of 65.5 to 66.5%. Sign-off's own figure is
63.26%. The miss is the known one under the pending row
``utilization/icic_carrier/final``, so the step exits 0 and the row is
used. The outline was sized for the revision's first RTL, and the outline
that puts the revision in its band was not closed at the top (Run Record:
Partition Outline From the 64QAM Revision).

5. Checks on bad inputs
=======================

The results on bad inputs are listed in the following table.

==================================  ==========================================  =======================================
Check                               Bad input                                   Outcome
==================================  ==========================================  =======================================
``qam64-targets``                   before any revision sign-off output         FAIL on flat timing, SLVT, IR, routed
                                    (01:34)                                     top reset and top views
``qam64-equiv-carrier``             the base's routed partition against the     NOT-EQUIVALENT, exit 1 after 153 s
                                    patched RTL
``qam64-equiv-carrier``             a missing database                          FAIL, no database
==================================  ==========================================  =======================================

The equivalence cases are ``make qam64-equiv-selftest``. The base's rules
keep their own checks on bad inputs (Run Record: Flat Timing and the
Targets Outside Sign-off, section 6), which were not run again here.

6. Not run
==========

The base's own checks on bad inputs (Run Record: Flat Timing and the
Targets Outside Sign-off, section 6) were not run again on the revision.
The channel and scan checks of the top read its placed database, as the
base's rules do.
