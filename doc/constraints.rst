=====================================================================
Inter-Carrier Interference Canceller: Timing Constraints
=====================================================================

1. Design
=========

The canceller runs on one core clock, ``clk``, of 714 ps (1.4 GHz). A test
clock, ``scan_clk``, of 5000 ps shifts the scan chains. At the top a clock
multiplexer selects ``scan_clk`` when ``test_mode`` is high, and the four
partitions take whichever clock it passes on their single ``clk`` port.
Every partition port is registered inside the partition, and the top has no
register between ``result_*`` and ``fecN_*``.

Each level has three constraint files. The ``func`` and ``shift`` files
are the sign-off modes. The ``flow`` file is read by synthesis, placement,
the clock tree and hold repair.

================  =====================================  ==========================
Mode              Clocks                                 Case analysis
================  =====================================  ==========================
``func``          ``clk``                                ``test_mode`` = 0 (top),
                                                         ``scan_clk`` = 0 (top),
                                                         ``scan_en`` = 0
``shift``         ``scan_clk``                           ``test_mode`` = 1 (top),
                                                         ``scan_en`` = 1
``flow``          ``clk`` and ``scan_clk``, exclusive    none
================  =====================================  ==========================

The files are listed in the following table. Both levels share the margins
file, and the partition's functional budgets stand in one file that its
``func`` and ``flow`` constraints read.

==================================  ===========================================
File                                Contents
==================================  ===========================================
``icic_margins.sdc``                uncertainty, derates, driving cell, load
``icic_carrier_ports.sdc``          partition budgets on ``clk``
``icic_carrier_func.sdc``           partition, functional mode
``icic_carrier_shift.sdc``          partition, scan shift
``icic_carrier_flow.sdc``           partition, layout and synthesis
``icic_top_func.sdc``               top, functional mode
``icic_top_shift.sdc``              top, scan shift
``icic_top_flow.sdc``               top, layout and synthesis
==================================  ===========================================

2. Margins
==========

The margins below hold in every mode and at both levels. Times are in ps
and loads in fF, the units of the ASAP7 Liberty files.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Setup uncertainty               20
Hold uncertainty                8
Derate, cells and nets          0.95 early, 1.05 late
Derate, ``fakeregfile_64x64``   0.90 early, 1.10 late (typical view only)
Driving cell, every input       ``BUFx4_ASAP7_75t_L``
Load, every output              5
Slow corner                     SS, 0.63 V, 100 C (setup and hold)
Fast corner                     FF (hold)
==============================  ===========================================

The partition's timing views must be written with the environment variable
``ICIC_TIMING_VIEW`` set. The driving cell is then left out, because a
driving cell on the clock port would be counted into every arc of the view
(about 25 ps).

3. Top port budgets
===================

Port budgets are external delays counted from the mean clock arrival at the
top's registers (``at_mean_arrival``). Before the clock tree is built they
count from the ideal clock. The top's budgets are listed in the following
table.

==============================================  ======  ==========  ====
Ports                                           Mode    Max         Min
==============================================  ======  ==========  ====
``eqN_valid``, ``eqN_packet``, ``eqN_data``     func    285         0
``fecN_valid``, ``fecN_soft``, ``fecN_hard``    func    357         0
``rst_n``, ``test_mode``, ``scan_en``,          func    285         0
``scan_in``
``scan_out``                                    func    357         0
every port but ``scan_clk``                     shift   2000 (40%)  0
==============================================  ======  ==========  ====

``clk`` in ``shift`` is a plain input that the clock multiplexer stops,
and takes the budget of the other inputs. ``scan_clk`` has no budget in
``func``, which holds it at 0 (section 5). In the ``flow`` file the
functional ports and ``rst_n`` keep their ``func`` budget on ``clk``, and
``scan_en``, ``scan_in`` and ``scan_out`` their ``shift`` budget on
``scan_clk``. ``test_mode`` gets 500 ps on ``scan_clk`` there,
because it meets the clock multiplexer, whose check falls on the low half
of ``scan_clk``, and 2000 ps after the mean arrival lay past that edge. The
sign-off modes hold ``test_mode`` constant, so they have no such check.
``scan_in`` and ``scan_out`` also keep their ``func`` budget on ``clk`` in
the ``flow`` file, since the ``func`` mode times them. With the ``shift``
budget alone the flow left a chain's last flop 150 um from its port, and
sign-off read -232.7 ps to ``scan_out[33]``.

4. Partition port budgets
=========================

4.1 Clock insertion plan
------------------------

The top's clock tree reaches each partition's ``clk`` pin earlier than the
top's own registers by the partition's insertion delay, read from its
timing view. The partition's port registers then fall within 30 ps of the
top's mean arrival. A partition budget counts from the mean arrival at the
partition's registers, which is therefore the top's mean arrival within
30 ps. Every budget below keeps this offset for the top's side.

4.2 Figures
-----------

The derivation uses the figures in the following table, taken at the slow
corner for the setup budgets and at the fast corner for the hold budgets.

==========================================  =======  ===========================
Figure                                      Value    Source
==========================================  =======  ===========================
Period                                      714
Setup uncertainty                           20
Partition offset from the top's mean        30       section 4.1
Register clock-to-output, SS                100      ``DFFHQNx2``, LVT, 12 fF
Register clock-to-output, FF                32       ``DFFHQNx2``, LVT, least
North channel, pin to ``fecN_*``            70       a port buffer, 10 um of
                                                     wire and one repeater
==========================================  =======  ===========================

A register-to-register path across the boundary has 714 - 20 = 694 ps.

4.3 Budgets
-----------

The partition's budgets in ``func`` are listed in the following table.
"Inside" is the time left to the partition for the path from its register
or to its register.

=====================================  ======  ====  ====  ======  =============
Ports                                  Dir     Max   Min   Inside  Far end
=====================================  ======  ====  ====  ======  =============
``sample_*``, ``config_*``             in      400   0     294     top register
``rst``                                in      250   0     444     top register
``west_in_*``, ``east_in_*``           in      400   0     294     exchange
                                                                   register
``scan_en``, ``scan_in``               in      400   0     294     top port
``west_out_*``, ``east_out_*``         out     350   -30   344     exchange
                                                                   register
``result_*``, ``scan_out``             out     457   0     237     top port
=====================================  ======  ====  ====  ======  =============

Inputs from a top register need 100 ps of clock-to-output, about 60 ps of
channel wire and a repeater, and the 30 ps offset, which is 190 ps. Inputs
from a top port need 285 + 70 + 30 = 385 ps. The budget of 400 ps covers
both and leaves 294 ps inside, where a port buffer, the wire to the input
register and its setup need about 100 ps.

``rst`` comes from a register of its own at the top, placed beside the
partition, which needs the same 190 ps. Inside, ``rst`` is ORed into the
enables of clock gates. Their check falls at the gate's clock pin, which the
tree reaches up to 120 ps before the registers' mean, and their setup time
is about 73 ps. At 400 ps the first routed partition missed that check by
37 ps, so ``rst`` has 250 ps, which leaves 444 ps inside.

The exchange outputs cross a vertical channel of at most 10 um to the
exchange register. Their far end needs about 80 ps of wire and setup and the
30 ps offset. The budget of 350 ps leaves 344 ps inside, where the
register's 100 ps and an output buffer need about 160 ps.

``result_*`` drives ``fecN_*`` through the north channel's port buffers, so
it carries the top's output budget, the channel and the offset:
357 + 70 + 30 = 457 ps. That leaves 237 ps inside for the result register
and its output buffer, about 160 ps. ``scan_out`` also drives a top port
and takes the same budget.

The minimum budgets cover hold across the boundary. A top register that
launches into the partition can be 30 ps early, and its least
clock-to-output at FF is 32 ps, so an input minimum of 0 holds. An exchange
register at the top can be 30 ps late, so the exchange outputs carry -30,
which the partition's own 32 ps of clock-to-output meets without delay
cells. ``fecN_*`` has a minimum of 0 at the top, and the channel only adds
delay, so ``result_*`` carries 0.

In ``shift`` every partition port has 2250 ps (45%) for both maximum and
a minimum of 0. The top's scan ports have 40% (2000 ps), and the channel
and the offset add 100 ps.

The partition's sign-off configuration states these budgets as its own
port limits, so sign-off holds the partition's constraints to them.

4.4 First routed partition
--------------------------

The budgets were timed on the first routed partition, with its built
clock tree and parasitics estimated from placement, at the slow corner.
The worst slack of each group is listed in the following table. These
figures are not sign-off figures.

=====================================  ===========
Ports                                  Worst slack
=====================================  ===========
``sample_*`` to the input register     +104 ps
``rst`` to the clock gates             +113 ps
``west_out_*``, ``east_out_*``         +95 ps
``result_*``                           +48 ps
=====================================  ===========

5. Exceptions
=============

The constraints have no false path, multicycle path or delay limit. Every
exception is listed in the following table with its reason.

===========================================  ===========  =====================================
Exception                                    Files        Reason
===========================================  ===========  =====================================
``test_mode`` = 0                            top func     selects ``clk`` at the multiplexer
                                                          and frees the synchronized reset
``scan_clk`` = 0                             top func     the synthesized multiplexer takes
                                                          ``clk`` on two inputs, 46 ps apart
                                                          at SS, so with ``test_mode`` at 0
                                                          it passes ``scan_clk`` for part of
                                                          every cycle, and the chip holds
                                                          ``scan_clk`` low in functional use
``test_mode`` = 1                            top shift    selects ``scan_clk`` and holds the
                                                          synchronized reset inactive
``scan_en`` = 0                              func         scan inputs of the flops are unused
                                                          in functional operation
``scan_en`` = 1                              shift        only the scan inputs are used while
                                                          the chains shift
``clk`` and ``scan_clk``, logically          top flow     the multiplexer passes one of them,
exclusive                                                 never both
``clk`` and ``scan_clk``, physically         partition    both are created on the one clock
exclusive                                    flow         port and never run together
===========================================  ===========  =====================================

The flow files leave ``test_mode`` and ``scan_en`` free, so that placement,
the clock tree and hold repair see the shift paths at the fast corner.

6. Reset
========

``rst_n`` may be asynchronous to ``clk``. It is sampled by the two-stage
synchronizer at the top (Specification, section 8, Reset), and keeps its
input budget on ``clk`` in every mode. The top's sign-off configuration
lists it as a reset crossing in ``func`` and as static in ``shift``,
where ``test_mode`` holds the synchronized reset inactive.
