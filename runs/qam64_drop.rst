=====================================================================
Run Record: Static Drop at the 64QAM Revision's Power
=====================================================================

1. Purpose
==========

The top's grid is to be sized at the estimated power of the 64QAM
revision (design review R9). The grid was frozen with the layout of commit
56c8ca9, and its drop had been measured only at the base revision's power
(run 53, Run Record: Top Sign-off, section 4). The runs below measure the
drop of that frozen grid, and of the partition's, at the revision's power.
They came after the grid was frozen, not before it, and they show that it
needs no change.

2. What was run
===============

All runs are at commit dbeafd6, with sign-off's ``power`` and ``ir``
checks alone (``--only power,ir``), each in its own output folder.

* The revision's workload. The revision's benches ran their ``workload``
  test in 16QAM, as the base's do, which understates the revision's power.
  The patch now sets 64QAM on every carrier in both benches' workload.
  Sign-off's ``bench`` check passed on both levels of the patched copy with
  it (partition 14 of 14 items in 40 s, top 15 of 15 in 145 s).
* Run 54. ``make qam64-src qam64-synth qam64-carrier`` laid the revision's
  partition out in the frozen outline with the base's flow (1 minute 42
  seconds with synthesis, 8 threads). The flow's figures equal those of
  run 20: setup +13.06 ps and hold +4.17 ps routed at SS and FF, 0 router
  violations, 64.6% utilization (``make qam64-utilization``, against 66%).
  ``make qam64-carrier-power`` then ran the power and drop checks on it.
* Run 55, the control. ``make qam64-top-ir-base`` writes a configuration
  that includes the top's own and sets each partition to the 128.631 mW of
  the partition's sign-off run 52 (``scripts/power_config.py``), and runs
  the two checks on the top's layout of 56c8ca9. It must give the drop of
  the whole run 53, since that run counted each partition at its own run's
  power by default.
* Run 56. ``make qam64-top-ir`` does the same with each partition at the
  139.160 mW of run 54.
* ``make qam64-ir`` sums the drops of runs 54 and 56 against 3% a rail
  (``scripts/targets.py``, the check of ``make target-ir``) and prints the
  top's worst drop at the partitions' supply pins (``scripts/pin_drop.py``
  on each run's ``ir/NET.voltage.csv``).

The excerpt of the three runs' items is
``runs/reports/qam64_drop_items.txt``.

3. Results
==========

=====================================  ==============  ==============  =========
Figure                                 Base            64QAM           Limit
=====================================  ==============  ==============  =========
Partition power, workload at TT        128.6 mW (52)   139.2 mW (54)   estimate
Partition drop, VDD                    0.56% (52)      0.53% (54)      1%
Partition drop, VSS                    0.58% (52)      0.58% (54)      1%
Top power with four partitions         734.9 mW (55)   777.0 mW (56)   estimate
Top drop, VDD                          1.48% (55)      1.48% (56)      2%
Top drop, VSS                          1.42% (55)      1.42% (56)      2%
Top drop at the partitions' pins, VDD  8.30 mV (55)    8.98 mV (56)
Top drop at the partitions' pins, VSS  7.08 mV (55)    7.66 mV (56)
Both levels summed, VDD                2.04%           2.01%           3%
Both levels summed, VSS                2.00%           2.00%           3%
=====================================  ==============  ==============  =========

The control run 55 gave 1.4807% and 1.42%, the figures of run 53 to the
last digit, so the configuration that sets the partitions' power counts
them as the whole run did.

4. Reading
==========

The revision's partition draws 8.2% more than the base's. Its macros draw
the same 47 mW, and its cells 12.8% more (92.2 mW against 81.7 mW), less
than its 16.8% of added area. The partition's worst drop stays at the
sample-buffer macros.

At the top, the extra 42 mW of the four partitions raise the drop at their
supply pins by 0.68 mV (VDD) and 0.58 mV (VSS). The top's worst places,
a hold cell above a deskew macro in the east channel (10.4 mV) and a clock
buffer in the east edge channel (9.9 mV), do not change in the fourth
digit, so the partitions' current shares almost none of the grid that
feeds them. The frozen grid therefore holds the revision's power with 0.52 points of
the top's 2% share left, and the sum of both levels stays at 2.01% and
2.00% against 3%.

5. Limits of these figures
==========================

* They are estimates: the revision's partition is a trial layout that has
  not been signed off, the macros count the 4 mW of the limits, and
  sign-off's power leaves out glitches.
* The top is the base's layout and netlist with the base's workload. The
  revision changes the top's parser alone (-0.1% of the top's cells,
  Run Record: 64QAM Revision, Trial Synthesis and Benches, section 2), so
  its own power is taken as unchanged.
* The sum adds each level's worst drop wherever it lies. The top's worst
  drop is not at a partition's pins, so the sum at any one place is lower:
  1.28% at the pins plus the partition's 0.53% for VDD.
* With the new workload only the revision's ``bench`` check ran again; its
  ``design`` and ``mutants`` figures of Run Record: 64QAM Revision, Trial
  Synthesis and Benches, section 4, come from the earlier workload.
