# ============================================================================
# 7_cts.tcl : icic_carrier clock tree and timing repair
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 6_repair {SS FF}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The platform's clock wire estimate is an average over layers, about three
# times M5's resistance, and oversizes the tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_slew  $clock_slew \
  -max_skew  $clock_skew
set_propagated_clock [all_clocks]

# Port delays count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set rpt $build_dir/reports/7_cts
report_worst_slack -max                                        > $rpt.slack
report_worst_slack -min                                       >> $rpt.slack
report_tns                                                    >> $rpt.slack
report_clock_skew                                              > $rpt.skew
report_clock_latency                                          >> $rpt.skew
report_checks -path_delay max -group_path_count 5 -corner ss   > $rpt.paths
report_checks -path_delay min -group_path_count 5 -corner ff  >> $rpt.paths
report_design_area                                             > $rpt.area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv

save_stage 7_cts
