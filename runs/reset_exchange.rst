=====================================================================
Run Record: Exchange Registers Released Early From Reset
=====================================================================

1. Finding
==========

The four-state reset check (``make check-xprop-top``) failed on the top's
RTL with 12 signals unknown after a reset of the minimum length of 2
cycles. The partition's check passed.

The six exchange registers (``u_exchange12`` to ``u_exchange43``) were
reset by the top's reset, which is active one cycle before the partitions'
``rst`` (section 8 of the specification). With ``rst_n`` low for 2 cycles
the top's reset lasts one cycle, so each exchange register captured its
source partition's ``west_out_valid`` or ``east_out_valid`` from before
that partition's reset and presented it in the first cycle after the
neighbour left reset. The neighbour then took stale decisions into its
window history. A reset of 3 cycles passed, which confirmed the cause.

The top testbench had not failed, because its reference model reset the
exchange registers with the top's reset in the same way.

2. Fix
======

Each exchange register is now reset by its source partition's reset
register (commit "Exchange registers reset with their source partition").
The specification states that the exchange registers are reset with the
partitions, and the top model follows it. The results are listed in the
following table.

================================  ==============  ==============
Check                             Before          After
================================  ==============  ==============
``make check-xprop-top``          FAIL, 12 X      PASS, 9,133
``make check-xprop-carrier``      PASS, 895       PASS, 895
top testbench, old RTL            PASS            FAIL (reset)
top testbench, new RTL            --              PASS, 9 runs
================================  ==============  ==============

The top testbench's reset run now fails on the old reset order with 175
mismatches, so the case stays covered.

3. Not checked here
===================

The reset check runs on RTL, whose ``if`` on an unknown condition is
optimistic. A gate-level version of the check has not been run.
