# ============================================================================
# 8_route.tcl : icic_carrier global and detailed routing
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 7_cts {SS FF} 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_wire_rc -clock -layer M5
file mkdir $build_dir/reports
set rpt $build_dir/reports/8_route

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $rpt.congestion
estimate_parasitics -global_routing

# A clock gate's enable that crosses the partition, to the window's gates
# in both halves, kept 0.50 ns of slew against 0.32 after the spares came in.
# Slew and load are repaired once more on the routes' estimate.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin {*}$routed_hold_options
detailed_placement
global_route -congestion_report_file $rpt.congestion

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer    $max_layer \
  -output_drc           $rpt.drc
source $flow_dir/../spares.tcl
spare_access_repair $min_layer $max_layer $rpt.drc
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is saved first.
save_stage 8_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max  > $rpt.slack
report_worst_slack -min >> $rpt.slack
report_tns              >> $rpt.slack
report_checks -path_delay max -group_path_count 5 -corner ss  > $rpt.paths
report_checks -path_delay min -group_path_count 5 -corner ff >> $rpt.paths
report_design_area       > $rpt.area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv
