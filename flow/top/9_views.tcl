# ============================================================================
# 9_views.tcl : icic_top abstract and timing view of one corner
# ============================================================================
# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which would hide hold at the next level.
set view_corner $::env(TOP_CORNER)
set corners     [dict get {slow SS typical TT fast FF} $view_corner]

# The driving cell of the constraints would be counted into every arc.
set ::env(ICIC_TIMING_VIEW) 1
source [file join [file dirname [info script]] settings.tcl]

# A metal-only change writes its views from its own stage.
load_stage [expr {[info exists ::env(TOP_VIEW_STAGE)] ? $::env(TOP_VIEW_STAGE) : "8_eco"}] 1
file mkdir $build/views

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name icic_top_$view_corner -cell_name icic_top \
  $build/views/icic_top_$view_corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/icic_top.lef
}
