=====================================================================
Run Record: Top Clock Tree and Routing
=====================================================================

1. Result
=========

The top now reads the partition's timing views, builds its clock tree
through the clock multiplexer and the clock gates, and routes globally.
Detailed routing does not finish: the router finds no access point for
1,358 pins of the partitions' exchange ports on M4 (DRT-0073), so there is
no routed layout, GDS or timing view of the top yet. Every figure below
comes from ``make top-global-route`` and ``make top-route`` with the flow
constraints. The macros have a typical view only, so the timing figures
are estimates.

2. The slow view of the partition
=================================

An earlier trial that read the partition's slow view placed at -1,637 ps
on paths that touch no partition. With the view loaded, the router's
design repair takes every net that crosses a partition on M7 for a
crosstalk victim and leads it round the partition through a vertical
channel. On the present floorplan the lines of design repair were these.

::

  without the view   Inserted 545 buffers in 524 nets.
  with the view      Found 1585 long wires.
                     Inserted 1975 buffers in 1309 nets.

A read-data net of ``u_deskew1_bank0`` went from one straight M7 wire
(+293 ps) to 22 repeaters down the west channel (-60 ps). The cure was
turned off in the router's settings (``tools/pnr_hooks.tcl``), after which
design repair inserted 545 buffers again. The view's clock insertion delay
was not the cause: with ideal clocks its paths met with at least 174 ps.

3. Clock tree
=============

The tree reaches each partition's ``clk`` pin early by the view's
insertion delay. The deskew macros were first left on the tree builder's
macro tree, then hung on the nearest register leaf, which left them 230 ps
late, and finally moved behind one buffer a carrier before the tree was
built, which balanced them with the registers. Hold repair first needed
9,651 cells, most of them on scan links between two clock gates' branches
and on the equalizer inputs. Stitching each chain gate by gate brought
that to 4,429.

4. Routing
==========

The first detailed route found no access point for 3,950 partition pins,
because three partitions had their M5 pins between the top's tracks. The
partitions now stand a whole number of M5 pitches and sites from the die
edge (channels of 9.936 and 9.720 um). That cleared the M5 pins. The next
route found 106 pins of cells that abut a partition's side, which the tap
halo of eight sites in x cleared. The exchange pins on M4 still have no
access point.

On the global routes the top's own clock branches grow by about 80 ps at
SS and the partitions' branches by about 30 ps, so the partitions fall out
of the 30 ps of the clock plan and hold repair adds thousands of cells in
the south channels.

5. Before and after
===================

The figures of the last floorplan run and of the present flow are listed in
the following table.

=====================================  =================  ==================
Figure                                 Placed, no view    This flow
=====================================  =================  ==================
Setup WNS, placed                      +52.0 ps           +9.1 ps
Setup WNS, TNS after the tree          --                 +4.7 ps, 0 ps
Hold WNS after the tree                --                 +12.2 ps
Partition registers off the mean, SS   --                 -26.1 to +4.3 ps
Setup WNS, TNS on global routes        +12.3 ps, 0 ps     -55.9 ps, -347 ps
Hold WNS on global routes              --                 -138.4 ps
Partition registers off the mean, SS,  --                 -73.7 to -43.0 ps
on global routes
Overflow, first global route           51                 149
Overflow after repair                  --                 228
Router violations                      --                 not routed
=====================================  =================  ==================

6. Not done
===========

* Detailed routing stops on the partitions' M4 exchange pins
  (DRT-0073), so ``final.def``, ``final.gds`` and the top's views are not
  written, and the hand-off of the top still lacks them.
* The clock tree must be balanced again on the global routes, and the
  overflow of 228 removed, before the routed figures mean anything.
* ``signoff run signoff/icic_top.toml --only slack,clocks,electrical,
  placement,macros,grid,routing`` was not run, since it needs the routed
  DEF and GDS.
* The typical-corner clock slew was not measured. The tree aims at 60 ps
  at SS, and the largest slew at a register was 59.5 ps there.
