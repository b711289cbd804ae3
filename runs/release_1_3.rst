=====================================================================
Run Record: Release 1.3
=====================================================================

1. The run
==========

Release 1.3 is commit 6a5d97b. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4`` in one go
from 20:03 to 23:29 (3 h 26 min), with no other heavy work beside it. It
rebuilt both revisions at both levels and change C1 from committed files,
proved every level equivalent to its RTL, signed off the six
configurations with the release bars (``--release``) and ran every own
check, the own target scripts of each revision and of C1, the survivor
proofs, the frozen check and the hand-off. All 18 steps passed.

The layouts rebuilt as they were signed off: the final DEFs of both
levels of the base, the 64QAM revision and C1 are byte for byte those of
runs 184, 191, 193, 194, 195 and 199, and every figure of the six runs
lies within the ``record`` check's 2% of ``runs/signoff.csv``.

2. Sign-off
===========

The six ``--release`` runs (runs 200 to 205) are listed in the following
table. Slacks are in mode ``func``, TNS is 0 everywhere, and the drop is
the larger of VDD and VSS. The steps, verdict lines and own target lines
are kept in ``runs/reports/release_1_3_release.txt``.

================  ===  ============  ========  ========  =====  =========  ========
Configuration     Run  Verdict       Setup SS  Hold FF   Drop   Port skew  Power TT
================  ===  ============  ========  ========  =====  =========  ========
Base partition    200  SIGNOFF PASS  +13.8 ps  +5.1 ps   0.58%  15.2 ps    127.9 mW
64QAM partition   201  SIGNOFF PASS  +15.0 ps  +5.5 ps   0.58%  11.4 ps    137.4 mW
C1 partition      202  SIGNOFF PASS  +12.3 ps  +5.5 ps   0.58%  11.5 ps    137.4 mW
Base top          203  SIGNOFF PASS  +13.8 ps  +6.0 ps   1.70%  35.2 ps    730.9 mW
64QAM top         204  SIGNOFF PASS  +28.4 ps  +5.2 ps   1.64%  18.7 ps    767.6 mW
C1 top            205  SIGNOFF PASS  +26.7 ps  +5.2 ps   1.64%  19.9 ps    767.6 mW
================  ===  ============  ========  ========  =====  =========  ========

Every figure equals that of the recorded run of the same layout, except
the 64QAM top's port skew (18.7 ps against 19.8 ps in run 195).

3. Own targets
==============

The own target scripts ran on the sign-off outputs of each revision
(``make signoff-targets``, ``qam64-targets``, ``c1-targets``), with the
results listed in the following table. Flat timing reads both netlists
with sign-off's parasitics of each level; the summed drop adds the
partition's drop to the top's.

==============================  ==================  ===================  ===================
Target (limit)                  Base                64QAM                C1
==============================  ==================  ===================  ===================
Flat setup SS, func (0)         +13.8 ps            +15.0 ps             +15.0 ps
Flat hold FF, func (0)          +4.1 ps             +3.6 ps              +3.6 ps
Flat hold FF, shift (0)         +1.0 ps             +3.6 ps              +3.6 ps
Flat port skew (35.7 ps)        27.2 ps             15.7 ps              15.6 ps
Summed drop VDD, VSS (3%)       2.09%, 2.28%        1.99%, 2.22%         1.99%, 2.22%
SLVT share (25%)                13.4%               13.8%                13.8%
Channels (10.0 um)              9.936 to 9.990 um   9.936 to 9.990 um    9.936 to 9.990 um
Partition utilization           58.1%, open         66.2% (65.5-66.5%)   66.2%
==============================  ==================  ===================  ===================

The base partition's utilization, 58.1% against near 61% for the base
revision, is the one open item (``signoff/pending``, with its cause). The
base top's flat hold in shift mode at FF, +1.0 ps, is the thinnest
margin of the release.
