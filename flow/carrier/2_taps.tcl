# ============================================================================
# 2_taps.tcl : icic_carrier row cuts and well taps
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Row cuts and taps
# ----------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

# ----------------------------------------------------------------------------
# Short rows
# ----------------------------------------------------------------------------
# tapcell drops taps from row pieces shorter than about 14 um. Any such piece
# left beside the macro column gets a tap at each end here.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [$tap_master getWidth]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set inside 0
  foreach x [expr {[dict exists $tapped [$box yMin]] ? [dict get $tapped [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} { set inside 1; break }
  }
  if {$inside} { continue }
  foreach x [list [$box xMin] [expr {[$box xMax] - $tap_width}]] {
    set tap [odb::dbInst_create $block $tap_master "SHORT_ROW_TAP_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "taps added to short rows: $added"

save_stage 2_taps
