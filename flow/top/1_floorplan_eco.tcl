# ============================================================================
# 1_floorplan_eco.tcl : icic_top floorplan of a revision, from the base's
# ============================================================================
# The revision's top netlist is placed inside the base top's frozen die, rows,
# tracks, pins, partition places and deskew macros, read from the base's
# floorplan database (TOP_FROZEN_DEF). The partitions enter as the revision
# partition's own abstract and timing views. The later stages are the base's
# own, so the power grid is built again by the same script on the same die and
# blocks, and the frozen-layout check compares it after routing.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. frozen_floorplan.tcl]

read_verilog $netlist
link_design icic_top
read_sdc $sdc_file
source $platform/setRC.tcl

read_frozen_floorplan $::env(TOP_FROZEN_DEF) $build

save_stage 1_floorplan
