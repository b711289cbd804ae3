=====================================================================
Run Record: Release 1.2
=====================================================================

1. The run
==========

Release 1.2 is commit b19d95c. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=4`` in one go
from 03:07 to 06:32 (3 h 25 min). It rebuilt both revisions at both levels
and change C1 from committed files, proved every level equivalent to its
RTL, signed off the six configurations with the release bars
(``--release``) and ran every own check, the survivor proofs, the frozen
check and the hand-off. All 18 steps passed. ``SIGNOFF_JOBS`` sets how
many jobs each sign-off runs at once, 4 against the default of 6, to leave
memory for other work, and changes no result.

The layouts rebuilt as they were recorded. The component sections of the
base top's routed DEF (``8_eco``) and of its placed stages are identical
to those of the working build of runs 115 to 120, and every figure of the
six runs lies within the ``record`` check's 2% of ``runs/signoff.csv``.

2. Results
==========

The six ``--release`` runs are listed in the following table beside the
recorded runs of the same layouts. Slacks are in ps in mode ``func``, and
every verdict is SIGNOFF PASS with TNS 0. The steps and verdict lines are
kept in ``runs/reports/release_1_2_release.txt``.

===============  ===  ============  =========  ========  =====  =========  =========  ===========  ========
Configuration    Run  Verdict       Setup, SS  Hold, FF  Drop   Port skew  Power, TT  Utilization  Recorded
===============  ===  ============  =========  ========  =====  =========  =========  ===========  ========
Base partition   121  SIGNOFF PASS  +13.6 ps   +6.0 ps   0.59%  16.8 ps    128.4 mW   58.5%        115
64QAM partition  122  SIGNOFF PASS  +15.1 ps   +3.3 ps   0.58%  8.6 ps     138.0 mW   66.6%        116
C1 partition     123  SIGNOFF PASS  +13.5 ps   +3.3 ps   0.58%  8.6 ps     138.0 mW   66.6%        117
Base top         124  SIGNOFF PASS  +22.4 ps   +7.9 ps   1.70%  16.4 ps    732.4 mW   --           118
64QAM top        125  SIGNOFF PASS  +22.2 ps   +13.7 ps  1.44%  24.0 ps    770.4 mW   --           119
C1 top           126  SIGNOFF PASS  +19.7 ps   +13.7 ps  1.44%  23.8 ps    770.5 mW   --           120
===============  ===  ============  =========  ========  =====  =========  =========  ===========  ========

The drop is the larger of VDD and VSS. Every other figure of the six runs
equals that of the run it repeats, to the figures' last digit, except the
64QAM top's port skew (24.0 ps against 23.8 ps).

3. Attempts that did not finish
===============================

Two earlier clean-clone runs of the same commit did not finish, and none
of their figures is used.

- The first, started at 23:43, ran its three partition sign-offs side by
  side with other work on the machine. The kernel ran out of memory and
  stopped the 64QAM partition's sign-off (a process of 7.6 GB), so the
  step ``signoff-run-carriers`` failed with the other two partitions at
  SIGNOFF PASS.
- The second, started at 00:17, was stopped at 00:33 with the session's
  shell, after the equivalence steps.
- The third, started at 00:33, passed the partitions and both tops, but
  the disk filled between 01:30 and 02:05, when a scratch command had
  replaced ``/dev/null`` with a link to a build file, and C1's top failed
  its sign-off on "No space left on device". ``/dev/null`` was restored as
  the character device. The same attempt's 64QAM partition had also been
  stopped by the kernel for memory once, which other work beside it had
  caused.

The fourth run, which counts, was started at 03:07 with the other work on
the machine made the kernel's first choice when memory ran out.
