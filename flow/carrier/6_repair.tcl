# ============================================================================
# 6_repair.tcl : icic_carrier electrical repair and detailed placement
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 5_place
set_routing_layers -signal $min_layer-$max_layer
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every port gets a buffer of its own, so that no port meets logic directly.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Timing repair may split the scan_en port's net among several rebuffers
# (six in the outline of release 1.1), so the port gets its one buffer back.
set enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[llength [$enable_net getITerms]] > 1} {
  insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_port_net
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set rpt $build_dir/reports/6_repair
report_worst_slack -max                               > $rpt.slack
report_tns                                           >> $rpt.slack
report_checks -path_delay max -group_path_count 20 -format end > $rpt.ends
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $rpt.paths
report_design_area                                    > $rpt.area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv

if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  source $flow_dir/../spares.tcl
  spare_report [ord::get_db_block] $build_dir/reports/spares.rpt
}

save_stage 6_repair
