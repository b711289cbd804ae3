=====================================================================
Run Record: Four-State Reset Check on the Routed Netlists
=====================================================================

1. Run
======

The four-state reset check was run on the routed netlists of both levels
at commit ``45e7142`` (``make check-xprop-gates-carrier`` and ``make
check-xprop-gates-top``). The partition's netlist is written from its
routed database (``8_route``) and the top's from its repaired routed
database (``8_eco``). The partitions are boxes in the top's netlist, so
each of the four instances gets the partition's routed netlist, and the
top run holds the whole design at gate level: 59,133 flops, all but the
three reset synchronizer flops of the top scan flops, and 310 clock gates.
The kit's cell models are used with timing checks off, the L and SL cells
are simulated as their R cells, and the macro takes the project's model.

The testbench, stimulus and cycles are those of the RTL check. Only its
register list is replaced by one written from the netlist. The registers
that the RTL list names are mapped to flops through the synthesis
register table and are checked in every cycle in which the RTL check
looks at them. Two entries of the list are nets, which the netlist does
not keep by name, so their registers stand in: ``u_lms.update`` (from
``u_control.valid[14]``, ``u_config.freeze`` and ``u_lms.stale[14]``) and
``top_rst`` (from ``u_reset_sync.stage2_n`` and ``filter_n``). After the
last cycle every flop, clock gate latch and output port bit is read once
more and each unknown one is listed by class. Flops that the list does not
name are datapath flops without a reset, which may stay unknown. A flop
missing from the register table has no class and fails the check.

2. Results
==========

Both levels pass. No register of the reset list and no output port other
than ``scan_out`` is unknown in any checked cycle. The counts at the end of
the run are listed in the following table.

==================  =====================  =====================
Class               Partition, unknown     Top, unknown
==================  =====================  =====================
reset list          0 of 368               0 of 1,992
output port bits    0 of 611               0 of 1,668
datapath            11,148 of 11,844       54,324 of 57,141
clock gate latches  0 of 56                0 of 310
``scan_out`` bits   8 of 8                 33 of 36
unexpected          0                      0
checks per cycle    9,007, none unknown    74,699, none unknown
==================  =====================  =====================

The top's datapath count holds 11,148 flops of each partition, the same
as the partition run, and 9,732 of the top's own.

3. What Stays Unknown
=====================

Every datapath flop that stays unknown sits behind a clock gate whose
enable is a valid bit, which stays low while no word is sent. Such a flop
is never clocked after reset and keeps its start value. Every datapath
flop on the free-running clock is known by the end. In the partition the
largest groups are the two FIRs (2,528 flops each), the result stage
(1,888), the two windows (830 each), each group's LMS and taps (498) and
the configuration staging (296). Of these, 770 were mapped to cells with a
synchronous clear (``u_window_*.fir_select`` and
``u_window_*.g_delay[6].sign_valid``). Their clear is the symbol's valid term and not
a reset, and the RTL resets neither. In the top the queues (1,432 flops
each), the handover stages (600), the input registers (257) and the
exchange data (96 each) stay unknown.

``scan_out`` carries the last flop of each chain in functional mode, and
those flops are datapath flops. Top bits 32, 34 and 35 end on flops that
become known. The RTL check's top testbench also requires ``scan_out`` to
be known, which holds in RTL only because the RTL ties it low. The
specification (section 3.1) leaves its value unspecified in functional
mode, and the interface (section 3) says a testbench must not compare it,
so the gate run lists that one check as waived and does not count it.

4. Checks on Bad Inputs
=======================

``make check-xprop-gates-selftest`` passes. The results of the bad inputs
are listed in the following table. The last two rows were run by hand
and are not part of the target.

=========================================  ===============================================
Input                                      Result
=========================================  ===============================================
partition netlist, enable of the setting   FAIL, 7 bits of the list unknown from cycle 6
registers' clock gate tied to 0            (``step``, ``modulation``, ``freeze``)
missing netlist                            FAIL, no netlist
top with that partition in all four        FAIL, the same 7 bits in each partition
instances
register table without two lines           FAIL, a flop missing from the table unknown,
                                           and an entry of the list with no register
=========================================  ===============================================

5. Run Times
============

Each target was run on three CPUs. The run times, with the netlist
written from its database, are listed in the following table. Both
targets join ``make check-xprop``, which took 11 s with the two RTL runs.

===================================  ======
Target                               Time
===================================  ======
``make check-xprop-gates-carrier``   2.5 s
``make check-xprop-gates-top``       6.8 s
``make check-xprop-gates-selftest``  2.2 s
===================================  ======

6. Not Checked Here
===================

The run has zero delay, so glitches, reset release against the clock tree
and the reset synchronizer's timing are not checked. Only the shortest
reset (2 cycles) and the testbench's idle stimulus are run. The classes
other than the reset list are judged at the end only, and an unknown clock
gate latch is listed but does not fail the check, because a latch that
matters shows up in the registers behind it. Shift mode and ``test_mode``
high are not run here. The macro's model is the project's own, not the
kit's. The 64QAM revision's netlists were not run.
