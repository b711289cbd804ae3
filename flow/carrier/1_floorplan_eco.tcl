# ============================================================================
# 1_floorplan_eco.tcl : icic_carrier floorplan of a revision, from the base's
# ============================================================================
# The revision's netlist is placed inside the base's frozen outline, rows,
# tracks, pins and sample-buffer column, read from the base's floorplan
# database (CARRIER_FROZEN_DEF). The later stages are the base's own, so the
# taps and the power grid are built again by the same scripts on the same
# outline and macros, and the frozen-layout check compares them after routing.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. frozen_floorplan.tcl]

read_kit
read_verilog $netlist
link_design $design
read_sdc $sdc_file

read_frozen_floorplan $::env(CARRIER_FROZEN_DEF) $build_dir

save_stage 1_floorplan
