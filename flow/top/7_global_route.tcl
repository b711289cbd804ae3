# ============================================================================
# 7_global_route.tcl : global route and repair of icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_cts 1
set_wire_rc -clock -layer M5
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

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells */HB*]
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
detailed_placement
check_placement -verbose
global_route -congestion_report_file $rpt.congestion -congestion_iterations 100 -allow_congestion -verbose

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
