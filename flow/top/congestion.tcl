# ============================================================================
# congestion.tcl : trial global route of the placed top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_place
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The layout is not saved, since routing is a stage of its own once the
# clock tree stands.
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max > $reports/congestion_timing.rpt
report_tns >> $reports/congestion_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/congestion_timing.rpt
report_worst_slack -max
report_tns
