# ============================================================================
# 9_views.tcl : icic_carrier abstract and timing view of one corner
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which would hide hold at the top.
set corner $::env(CARRIER_CORNER)
set corner_lib [dict get {slow SS typical TT fast FF} $corner]

# The driving cell of the constraints would be counted into every arc.
set ::env(ICIC_TIMING_VIEW) 1
# A metal-only change writes its views from its own stage.
set stage [expr {[info exists ::env(CARRIER_VIEW_STAGE)] ? $::env(CARRIER_VIEW_STAGE) : "8_route"}]
open_stage $stage $corner_lib 1
file mkdir $build_dir/views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract $build_dir/views/$design.lef
}
