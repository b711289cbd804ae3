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

2. Builds
=========

The runs were made on the working tree after b604603, on CPUs 9 and 10 at
two threads. The inputs are listed in the following table.

=============================  ===========  ==================================================
Input                          Written      State
=============================  ===========  ==================================================
Partition, routed              01:25        ``build/qam64/carrier``, with its views
Partition, whole sign-off      02:33        verdict PASS, 29 checks passed, 5 not applicable
Top, placed                    01:26        ``build/qam64/top/5_place``
Top, repaired routed           01:58        ``8_eco``, with ``final.def`` and views of 01:59
Top, whole sign-off            none         not written by 03:14
=============================  ===========  ==================================================

A later detailed route of the top (``8_detail_route`` of 02:13) lies in
the same folder. Its repair stage was stopped, so the top's checks read
the routed database of 01:58, which ``final.def`` and the views were
written from.

3. Results
==========

The results of the last pass (03:15) are listed in the following table.

==================================  ==========================================  ======================  =======
Target                              Figure                                      Limit                   Verdict
==================================  ==========================================  ======================  =======
Flat timing, func and shift         not run, no top sign-off outputs            slack 0                 FAIL
Port skew across levels             not run, no top sign-off outputs            35.7 ps                 FAIL
SLVT share                          not run, no top sign-off netlist            25%                     FAIL
Partition utilization               63.3%                                       65.5 to 66.5%           OPEN
Top channels                        9.936 to 9.990 um                           10 um                   PASS
IR drop, both levels summed         not run, no top sign-off report             3% a rail               FAIL
Scan shift, partition               8 of 8 chains, 1,567 and 1,568 flops        pattern returned        PASS
Scan shift, top chains              4 of 4 chains, 2,570 and 2,571 flops        pattern returned        PASS
Scan shift, all chains              36 of 36 chains                             pattern returned        PASS
Reset, partition RTL                895 checks, none unknown                    none unknown            PASS
Reset, top RTL                      9,133 checks, none unknown                  none unknown            PASS
Reset, routed partition             9,007 checks, none unknown                  none unknown            PASS
Reset, routed top                   74,699 checks, none unknown                 none unknown            PASS
Timing views, partition             619 outputs                                 rising fast to slow     PASS
Timing views, top                   1,704 outputs                               rising fast to slow     PASS
Equivalence, routed partition       EQUIVALENT, exit 0, 43 s, 1.4 GB            exit 0                  PASS
Equivalence, repaired routed top    EQUIVALENT, exit 0, 6 s, 0.6 GB             exit 0                  PASS
==================================  ==========================================  ======================  =======

``make qam64-targets`` failed on ``target-flat``, ``target-slvt`` and
``target-ir``, and ``make qam64-equiv`` passed. The three failures were
reported as missing inputs::

  FAIL  no build/signoff/icic_top_qam64/layout/final.v, which a whole sign-off run of icic_top writes
  FAIL  ir_drop        cannot run: no sign-off report at build/signoff/icic_top_qam64/report.json

The equivalence netlists hold 87,511 cells at the partition and 46,124
at the top, without fill, decap and tap cells. Both runs were proved in
mode ``replace`` with ``scan_en`` held at 0. The partition's run compared
1,355 points (12,980 registers in the reference, 12,596 in the netlist),
and the top's run compared 6,770 points with 20 boxes compared at their
pins.

The revision partition's own sign-off run gives +17.6 ps setup at SS,
+2.1 ps hold at FF, a port skew of 11.6 ps and a drop of 0.53% on VDD
and 0.58% on VSS. These are the partition's terms of the IR sum, which
cannot be formed without the top's run.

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

The top's whole sign-off run had not written
``build/signoff/icic_top_qam64`` after 100 minutes of waiting, so flat
timing, the port-register skew across levels, the SLVT share and the IR
sum were not measured, and they stand as failures. They run with the same
``make qam64-targets`` once that folder holds ``layout/final.v``,
``parasitics/SS.spef``, ``parasitics/FF.spef`` and ``report.json``. The
channel and scan checks of the top read its placed database, as the
base's rules do.
