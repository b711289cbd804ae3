# ============================================================================
# 7_global_route.tcl : global route and repair of icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_cts 1
set reports $build/reports
file mkdir $reports
set rpt $reports/7_global_route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Placement reads a capacity reduction of 0.20 so that it spreads the
# channels' logic. The router keeps 0.10 in hand, because the south channel
# under partition 2, with its registers, queue and the hold cells of the
# equalizer inputs, went 210 tracks over at 0.20. What overflow is left, a
# few tracks in each of a few dozen gcells, is left to the detailed router
# and reported.
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -congestion_report_file $rpt.congestion -congestion_iterations 100 -allow_congestion -verbose

estimate_parasitics -global_routing
report_partition_clocks $reports/7_global_route_first.rpt

# ----------------------------------------------------------------------------
# Partition clock delay
# ----------------------------------------------------------------------------
# The tree is balanced on placement estimates, and on the global routes the
# top's own branches, which run the length of the crowded channels, come out
# 35 to 55 ps slower at SS while the partitions' short branches barely move.
# A partition whose registers then fall more than the skew limit ahead of the
# top's mean gets a buffer ahead of its clk pin, one a round. The extracted
# routed layout reads the top's branches about 40 ps faster than the global
# routes, so a partition is not delayed any further than into the limit.
# The check is made again after the last route, since repair moves the mean.
set block      [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L

proc delay_early_partitions {stage} {
  for {set round 1} {$round <= 8} {incr round} {
    set mean  [mean_clock_arrival clk ss]
    set early {}
    foreach pin [partition_clock_pins] {
      lassign [partition_arrival ss $pin] arrival slew inside
      if {$arrival + $inside - $mean < -$::clock_skew} { lappend early $pin }
    }
    if {[llength $early] == 0} { return }

    global_route -start_incremental
    foreach pin $early {
      set partition [lindex [split $pin /] 0]
      set box [[[$::block findInst $partition] findITerm clk] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]
      set name ${partition}_clock_delay_$stage$round
      insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

delay_early_partitions first

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# The write data buses cross the partitions on M7 with no row on the way,
# so their drivers must be sized here. On the routed layout their slew came
# out a third above the estimate of the global routes, and sign-off read 24
# of them up to 63 ps over the limit after a repair with a margin of 30%.
# Every buffer weaker than x4 that drives a macro pin over more than half the
# partition height is therefore made an x4. A margin of 40% on every net met
# the slew too, but cost 88 ps of setup elsewhere.
unset_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 30 -cap_margin 10

set long_span [expr {[[[ord::get_db] findMaster icic_carrier] getHeight] / 2}]
set sized 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} { continue }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[[$net getTermBBox] dy] < $long_span} { continue }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} { continue }
    if {[regexp {^BUFx[23]_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> flavour]} {
      replace_cell [$driver getName] BUFx4_$flavour
      incr sized
    }
  }
}
puts "sized $sized drivers of macro pins to x4"
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50 {*}$hold_repair_args

# Hold repair puts the kit's weak hold cells at the head of some long nets,
# where their slew reached 912 ps and cost the setup of the paths behind.
# Design repair is run again on what it left.
repair_design -slew_margin 30 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $rpt.congestion -congestion_iterations 100 -allow_congestion -verbose
estimate_parasitics -global_routing
delay_early_partitions last

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max                                          > $rpt.slack
report_worst_slack -min                                         >> $rpt.slack
report_tns                                                      >> $rpt.slack
report_checks -path_delay max -group_path_count 10 -corner ss \
  -fields {slew cap fanout} -digits 1                            > $rpt.paths
report_checks -path_delay min -group_path_count 10 -corner ff \
  -fields {slew cap fanout} -digits 1                           >> $rpt.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv
report_clock_skew                                                > $rpt.tree
report_partition_clocks $reports/7_global_route_partitions.rpt
report_design_area                                               > $rpt.area
report_worst_slack -max
report_worst_slack -min

save_stage 7_global_route
