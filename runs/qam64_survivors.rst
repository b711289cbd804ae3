=====================================================================
Run Record: 64QAM Revision, Proofs of the Surviving Mutants
=====================================================================

1. Proved
=========

Sign-off's mutation runs on the 64QAM revision left one survivor at each
level, the same two as on the base. Both are now proved to change no
output of the revision's RTL, from a start in which every register is
zero, as in sign-off's own proofs. The mutants and their proofs are
listed in the following table.

=========  ===============================================  ==================================
Level      Mutant                                           Proof
=========  ===============================================  ==================================
partition  ``sign_valid`` of a window position held at 1    both LMS copies stay equal
           in an LMS term select (``icic_carrier_lms.sv``   (k-induction, depth 2, z3), one
           line 78, the real negate bit where j + i = 2)    task for the gate of each tap
top        clock input of the gate of stage 11 of carrier   tie-off and fanout of the
           1's west window held at 1                        window (netlist structure), FIR
                                                            selects clear in both window
                                                            copies and FIR sums zero with
                                                            the selects' valid bits clear
                                                            (k-induction, depth 2, yices)
=========  ===============================================  ==================================

The revision leaves the LMS as it is, so the partition's proof reads the
patched package and the base's harness unchanged. At the top, carrier 1's
west exchange inputs are still tied to zero in the revision, the west
window and the west LMS and tap groups still reach the partition's ports
only through the west FIR, and that FIR still reads its selects from the
west window alone.

2. Harness of the Revision
==========================

The revision sends the FIR 7 select bits for each polarization and window
position (2 x 10 x 7 = 140), which hold the stage 6 valid bit and each
rail's sign and magnitude, in place of 8 one-hot bits for each lane and
tap (16 x 3 x 8 = 384). The signs and magnitudes are not masked by the
valid bit, and the FIR takes the quintuple and septuple multiples of each
tap. The window miter and the FIR harness of the revision are therefore
files of their own (``window_miter_qam64.sv`` and ``fir_zero_qam64.sv``),
chosen with ``REVISION=qam64``, and the fanout check counts 140 select
bits. The window's property is that of the base, every FIR select clear
in both window copies. Its induction helpers add the exchange, history,
current and previous decision words of both copies, which stay zero while
the west inputs are tied low. The FIR's property is stronger than the
base's. Every FIR sum is zero when the valid bit of every select is
clear, whatever the signs and magnitudes, with the taps (the new multiples
included) as free inputs. A negated zero magnitude adds zero in the
revision's lanes, which the proof confirms. Both leave ``scan_en`` free.

The base's harness was tried once on the revision. The fanout check
stopped (``selection contains 140 elements instead of the asserted 384``),
the window's induction failed on the selects themselves (UNKNOWN), and the
FIR task passed with the new multiples undriven and the selects cut to
the revision's width, which says nothing about the revision.

Both proofs read their RTL through ``RTL_DIR``, and the top's proof also
reads the clock gate and memory models through ``MODELS_DIR``. Both default
to the base's folders, so ``make -C tests/cases/lms_select prove selftest``
and ``make -C tests/cases/west_stage11 prove selftest`` run as before.
``make qam64-proofs`` runs both on the patched copy in
``build/qam64/src`` and writes to ``build/proofs/qam64``. The copy's RTL
and models matched a fresh patch of the sources file for file.

3. Results
==========

All runs are of the working tree after b604603, on two CPUs with two
proof jobs. The results are listed in the following table. Each case's
``make`` call was timed whole, prove and self-test together, and the
proof tasks by sby's own count, those of the revision in the run of
``make qam64-proofs``. Times varied by up to 20% between runs on the
shared machine.

=========================  ========================  ========================
Part                       Base                      64QAM revision
=========================  ========================  ========================
LMS, taps 0, 1 and 2       PASS, 19 s, 18 s, 61 s    PASS, 25 s, 21 s, 73 s
LMS self-test              FAIL as it must           FAIL as it must
LMS, whole make call       62.1 s                    63.6 s
tie-off and fanout         PASS, 4 of 4              PASS, 4 of 4
window                     PASS, 1 s                 PASS, 1 s
FIR                        PASS, 1 s                 PASS, 2 s
self-tests                 5 of 5 fail as they must  5 of 5 fail as they must
stage 11, whole make call  14.5 s                    17.1 s
``make qam64-proofs``      --                        92.2 s, both proofs
=========================  ========================  ========================

The revision's structural check printed the following lines.

.. code-block:: text

   PASS  u_carrier1.west_in_valid is tied to 1'0
   PASS  u_carrier1.west_in_dec is tied to 96'0
   PASS  the west window reaches the ports only through u_fir_west
   PASS  u_fir_west reads its selects from u_window_west alone

4. Checks on Bad Inputs
=======================

Each self-test of the revision failed on its bad input, with the first
failing assertion listed in the following table.

==================================  ====================================  ======
Bad input                           Failing assertion                     Step
==================================  ====================================  ======
agree bit forced, tap 0             agree and differ bits of the selects  1
west inputs driven                  exchange and history words zero       1
west inputs driven, signs compared  LMS signs and valid bits equal        11
valid bits of the FIR selects free  products of a lane zero               1
east FIR as the way out             cone check                            --
carrier 2 in place of 1             tie check                             --
==================================  ====================================  ======

As in the base, the window and FIR self-tests fail first on an induction
helper. A one-off bounded check of the revision with the helpers taken
out (depth 8, not part of ``make``) found the FIR selects set at step 1
with the west inputs driven, and a FIR sum nonzero at step 3 with the
valid bits free.

5. Not Proved
=============

Every proof starts from zeros. From an arbitrary power-up state the
signs and magnitudes of carrier 1's west selects keep the power-up value
of the exchange register for good, because that register is only clocked
by a west word. Only the valid bits clear, once a word has passed stage 6.
The FIR proof covers selects in that state. That the valid bits clear
before the taps of the two copies can first differ is argued as for the
base and is not proved.

The proofs are on the RTL of the patched copy. The revision's netlists and
layouts rest on sign-off's own equivalence check. Sign-off's mutation
score is not changed by these proofs, so each level still shows 29 of 30.
