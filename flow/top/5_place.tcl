# ============================================================================
# 5_place.tcl : repair, legalization and placed timing of icic_top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Exchange bands
# ----------------------------------------------------------------------------
# The fences served global placement only. Without them, repair and clock
# buffers of the exchange registers can stand beside their loads in the band.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. The clock ports are
# left to the clock tree stage.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A fanout limit gives scan_en and the resets a buffer tree, since the kit's
# libraries set none.
set_max_fanout 24 [current_design]

# Design repair keeps a fifth of each slew and load limit in hand, because the
# global routes of the macro address nets run longer than the placement
# estimate.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max > $reports/5_place_wns.rpt
report_tns >> $reports/5_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt
report_worst_slack -max
report_tns

save_stage 5_place
