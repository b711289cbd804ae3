=====================================================================
Run Record: Frozen Macros and Power Grid of a Revision
=====================================================================

1. Design
=========

The 64QAM revision is laid out as an ECO inside the base revision's
layout at each level, so its macros and power grid must be exactly those
of the base. Sign-off's frozen table covers the outline and the pins
only. ``scripts/check_frozen.py`` compares a revision's DEF with the
base's DEF at one level and judges two items, listed in the following
table.

=======================  ======================================================
Item                     Compared
=======================  ======================================================
``frozen/macros``        every instance of a master of class BLOCK in the LEFs
                         given, by name, master, placement status, origin and
                         orientation
``frozen/special_nets``  net names, connections and use of every special net,
                         and every wire segment, via and rectangle of their
                         wiring, with its layer, width, shape type and mask
=======================  ======================================================

Each wire path is cut into segments with ordered ends, and every shape is
counted in a multiset, so the order of nets, paths and points does not
matter. The definitions of the DEF vias used on both sides must also be
equal. The check fails when it cannot run: a missing file or LEF, no
COMPONENTS or SPECIALNETS section, a section whose count disagrees with
its entries, a statement it cannot parse, different units, or a base with
no macro or no grid. Reading stops at the end of SPECIALNETS, so the
signal nets are not read.

The make targets are listed in the following table. The DEFs are not
prerequisites, so that a missing layout fails the check and starts no
layout run.

==========================  =====================================  ==========================================
Target                      Base                                   Revision
==========================  =====================================  ==========================================
``check-frozen-carrier``    ``FROZEN_CARRIER_BASE``, default       ``FROZEN_CARRIER_REVISION``, default
                            ``build/carrier/final.def``            ``build/qam64/carrier/final.def``
``check-frozen-top``        ``FROZEN_TOP_BASE``, default           ``FROZEN_TOP_REVISION``, default
                            ``build/top/final.def``                ``build/qam64/top/final.def``
``check-frozen-selftest``   ``FROZEN_CARRIER_BASE``                copies in ``build/checks/frozen/bad/``
==========================  =====================================  ==========================================

The partition's macro master comes from the kit's ``fakeregfile_64x64``
LEF. The top adds the partition's own LEF, so that the four
``icic_carrier`` instances count as macros.

2. Runs
=======

When these runs were made, ``build/carrier`` held a partition in the
2048 by 659 trial outline. The base was therefore laid out again in the
frozen outline (DIEAREA 115,344 by 183,600 DBU) with the flow of commit
d993e04, in 1 minute 41 seconds on three CPUs.

.. code-block:: text

   make carrier-route build/frozen-base/carrier/final.def \
     CARRIER_BUILD=build/frozen-base/carrier CARRIER_CPUS=12-14

It routed at 56% utilization. The revision's layout was that of ``make
qam64-carrier`` of 23:35, in the same outline. The checks then ran with
``FROZEN_CARRIER_BASE=build/frozen-base/carrier/final.def``. A comparison
of the partition takes about 9 seconds and one of the top about 4.

3. Results
==========

The revision's partition passes against the base.

.. code-block:: text

   PASS  frozen/macros                        4 macros (fakeregfile_64x64 4), same names, origins and orientations
   PASS  frozen/special_nets                  138,065 shapes (VDD 68,413, VSS 69,652), 7 via definitions, all match
   frozen icic_carrier: 0 failed

The shapes of the partition's grid are listed in the following table.
They are the same on both sides. The M3 fill patches lie on a layer that
also carries signals.

=====  ===========  =======
Layer  Shape type   Shapes
=====  ===========  =======
M1     FOLLOWPIN    1,096
M2     FOLLOWPIN    1,096
M3     DRCFILL      32,246
M5     STRIPE       177
M6     STRIPE       84
Vias   FOLLOWPIN    1,096
Vias   STRIPE       102,270
=====  ===========  =======

The revision's top has not been laid out, so ``check-frozen-top`` fails
as follows.

.. code-block:: text

   FAIL  frozen  no revision top at build/qam64/top/final.def, give its final DEF as FROZEN_TOP_REVISION

With the base top (``build/top/final.def`` of 19:55) given as both sides,
it passes with 20 macros (16 ``fakeregfile_64x64`` and 4
``icic_carrier``) and 49,445 grid shapes. That run shows only that the
top's DEF and LEFs are read.

The revision against the 2048 by 659 trial layout then in
``build/carrier`` fails on both items, as it should. Every macro stands
1.296 um west and 2.160 um south of the frozen place, and the rails are
shorter.

.. code-block:: text

   FAIL  frozen/macros                        4 of 4 macros differ (fakeregfile_64x64 4 in base)
         moved: u_sample_buffer0.u_macro fakeregfile_64x64 FIXED (52218 34560) N -> FIXED (53514 36720) N
   FAIL  frozen/special_nets                  132,496 shapes in base, 138,065 in revision: 6,080 only in base, 11,649 only in revision
         only in base: VDD M1 18 SHAPE FOLLOWPIN (1080 1350) (111672 1350)
         only in revision: VDD M1 18 SHAPE FOLLOWPIN (1080 1350) (114264 1350)

4. Self-test
============

``make check-frozen-selftest`` edits copies of the base partition's DEF
with awk and checks each verdict. It passed in 60 seconds. The cases are
listed in the following table.

===========================================================  ===========================================
Copy                                                         Verdict
===========================================================  ===========================================
``u_sample_buffer0`` moved east by one site (54 DBU)         FAIL macros (1 of 4), PASS special nets
One M5 stripe of VDD deleted                                 FAIL special nets (1 only in base), PASS macros
A stray line after the COMPONENTS header                     FAIL, cannot run (unparsed)
Cut before SPECIALNETS                                       FAIL, cannot run (no SPECIALNETS section)
No file                                                      FAIL, cannot run (no DEF)
The base itself                                              PASS
One M5 stripe written after its neighbour, ends swapped      PASS
===========================================================  ===========================================

5. Not checked
==============

The routing status of the special wiring (ROUTED, FIXED or COVER) is not
compared, nor are blockages, halos, rows, regions or placement guides.
Vias that the technology LEF defines are compared by name. Pins and the
outline are left to sign-off's frozen table, and signal wires that touch
the grid to the router and DRC. No revision top exists, so the top rule
has compared no revision. Neither target runs in ``make ci``.
