=====================================================================
Run Record: Release Decision Across the Die
=====================================================================

1. Finding
==========

The first top RTL (commits c29d699 and e3c8b6e) made the deskew's release
decision in one cycle from registered status of all four carriers. The
decision combined each carrier's read pointer, its queue tag matches and
the double-packet hold, then the AND over the four carriers, and drove the
read enable of every deskew macro. The first placement of the top (run 4,
commit 06f5817) missed setup by 324 ps, and every failing endpoint was on
this decision. A typical path ran from ``u_queue4.read_pointer`` through
about 230 ps of tag and hold logic, then about 600 um across the die, to
the read enable of ``u_deskew4_bank1``.

==================  ==========  ===========
Figure              Run 4       Target
==================  ==========  ===========
Placed WNS          -324 ps     -36 ps
Placed TNS          -11,507 ps  --
==================  ==========  ===========

Placement alone cannot close such a path. Holding each carrier's release
copy beside its partition gained about 70 ps on a trial.

2. Fix
======

The specification (sections 4.2 and 5) was changed so that every status
crosses the die in a cycle of its own. Each carrier registers its status
beside it, and four identical release copies register it again, so the
decision is made in cycle ``c+3`` and the top's input latency becomes 5
cycles (17 port to port). The partition's latency of 12 cycles is
unchanged. The release holds for two packets on one word depended on
every carrier's queue in the same cycle, so they were replaced by a rule
that gives every word at most one packet. Early packets are handed over
while release is stopped. The RTL followed in commit 788df2d, and the top
testbench checks the new latency on every word.

After the change no register or macro pin of one carrier depends on
another carrier's logic except through the copy registers, and the path
from a copy register to a macro read enable is 3 to 7 gates. The placed
figures of the new RTL are in ``top_congestion.rst``.

3. Not checked here
===================

The new placement is recorded with the congestion work. Paths into and out
of the partitions are not timed at the top until the partition's timing
views are read by the top's flow.
