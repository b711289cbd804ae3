# ============================================================================
# 8_detail_route.tcl : detailed route and fill of icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]

load_stage 7_global_route 1
set reports $build/reports
file mkdir $reports
set rpt $reports/8_detail_route

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
# The database keeps no guides, so the global route of the stage before is
# made again with the same settings.
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -congestion_iterations 100 -allow_congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $rpt.drc \
  -droute_time_limit    3000 \
  -spread_off_track

# The router stops when its count no longer falls, and a further call goes
# on from the wires that it left. The 64QAM revision's top, laid out in the
# base's floorplan, stopped its first call at 43 violations at the south
# mouth of channel 1, where the input and handover banks of carriers 1 and
# 2 meet the lower deskew macros' buses. The base closes in the first call.
proc violation_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

for {set call 2} {$call <= 3 && [violation_count $rpt.drc] > 0} {incr call} {
  puts "detail route: call $call goes on from [violation_count $rpt.drc] violations"
  detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $rpt.drc \
    -droute_time_limit    1800
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is saved first.
save_stage 8_detail_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max                                          > $rpt.slack
report_worst_slack -min                                         >> $rpt.slack
report_tns                                                      >> $rpt.slack
report_checks -path_delay max -group_path_count 10 -corner ss \
  -fields {slew cap fanout} -digits 1                            > $rpt.paths
report_checks -path_delay min -group_path_count 10 -corner ff \
  -fields {slew cap fanout} -digits 1                           >> $rpt.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv
report_clock_skew                                                > $rpt.tree
report_partition_clocks $reports/8_detail_route_partitions.rpt
report_design_area                                               > $rpt.area
