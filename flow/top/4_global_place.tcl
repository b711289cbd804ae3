# ============================================================================
# 4_global_place.tcl : global placement and scan stitching
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power

set place_density 0.70
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Release guides
# ----------------------------------------------------------------------------
# Every carrier keeps its own copy of the release decision, which drives the
# read enable and address of that carrier's four macros. Each copy is held to
# the south channel under its partition, so that only the status bits cross
# the die. Left free, the copies drift into the vertical channels and the
# placed slack is some 70 ps worse.
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![regexp {carrier([0-9]+)$} [$inst getName] -> number]} {
    continue
  }
  set box     [$inst getBBox]
  set channel [expr {[$box yMin] - [$die yMin]}]
  set left    [expr {max([$die xMin], [$box xMin] - $channel / 2)}]
  set right   [expr {min([$die xMax], [$box xMax] + $channel / 2)}]
  set region  [odb::dbRegion_create $block "release_region$number"]
  odb::dbBox_create $region $left [$die yMin] $right [$box yMin]
  set group   [odb::dbGroup_create $region "release_group$number"]
  foreach module [list u_deskew_control$number] {
    foreach member [get_cells "${module}*"] {
      $group addInst [$block findInst [get_full_name $member]]
    }
  }
}

# ----------------------------------------------------------------------------
# First pass for the chain order
# ----------------------------------------------------------------------------
global_placement -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Timing-driven pass
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

save_stage 4_global_place
