# ============================================================================
# 8_eco.tcl : timing repair on the routed icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]

load_stage 8_detail_route 1
set reports $build/reports
file mkdir $reports
set rpt $reports/8_eco

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The fillers make way for the repair's cells and are laid again after it.
unset_dont_use [get_lib_cells */HB*]
remove_fillers
# Sign-off read one hold cell 1.5 ps over the slew limit of 320 ps after a
# repair without margin, so slew and load keep a tenth in hand here.
repair_routed_timing \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -hold_margin  $hold_margin \
  -design_args  {-slew_margin 10 -cap_margin 10} \
  -route_args   {-droute_time_limit 1800}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_eco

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
report_partition_clocks $reports/8_eco_partitions.rpt
check_wiring
drt::check_drc -output_file $rpt.drc
report_design_area                                               > $rpt.area
