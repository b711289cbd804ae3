# ============================================================================
# 4_global_place.tcl : global placement and scan stitching
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_power

set place_density 0.70
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Datapath registers
# ----------------------------------------------------------------------------
# Each carrier's input register and its sample and configuration handover
# registers are placed here bit by bit under the partition pin that the bit
# feeds, and fixed: the input register in the six rows along the die edge over
# its eqN pins, the handover registers in the six rows under the partition.
# Their buses to the deskew macros then cross the partition straight on M7.
# Left to the placer, these registers spread into the vertical channels and
# their buses ran along the north channel to the macros.
set site      [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step  [$site getHeight]
set tap_cell  [[ord::get_db] findMaster $tap_master]

array set row_orient {}
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
array set row_taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    lappend row_taps($y) $x
  }
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Bits are dealt to the rows in turn in the order of their pins, and each row
# is filled from west to east around its taps.
proc place_bank {entries first_row row_count} {
  global site_step row_step row_orient row_taps tap_cell
  set tap_width [$tap_cell getWidth]
  array set cursor {}
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry target inst
    set y     [expr {($first_row + $index % $row_count) * $row_step}]
    set width [[$inst getMaster] getWidth]
    set x     [expr {($target - $width / 2) / $site_step * $site_step}]
    if {[info exists cursor($y)]} { set x [expr {max($x, $cursor($y))}] }
    if {[info exists row_taps($y)]} {
      foreach tap [lsort -integer $row_taps($y)] {
        if {$x < $tap + $tap_width && $tap < $x + $width} { set x [expr {$tap + $tap_width}] }
      }
    }
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor($y) [expr {$x + $width}]
    incr index
  }
}

set register_rows 6
set fixed 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "icic_carrier"} { continue }
  regexp {carrier([0-9]+)$} [$partition getName] -> number
  set input_bank    {}
  set handover_bank {}
  foreach inst [$block getInsts] {
    if {![regexp "^u_(input|handover)$number\\.(\[a-z_\]+)\\\\\\\[(\[0-9\]+)\\\\\\\]" [$inst getName] -> module field bit]} {
      continue
    }
    switch $field {
      input_data     { lappend input_bank    [list [pin_center $partition "sample_data\[$bit\]"] $inst] }
      sample_data    { lappend handover_bank [list [pin_center $partition "sample_data\[$bit\]"] $inst] }
      config_data    -
      config_address { lappend handover_bank [list [pin_center $partition "${field}\[$bit\]"] $inst] }
    }
  }

  # The row that touches the partition is taken out by the tap halo.
  set halo_row [expr {[[$partition getBBox] yMin] / $row_step - 1}]
  place_bank $input_bank 0 $register_rows
  place_bank $handover_bank [expr {$halo_row - $register_rows}] $register_rows
  incr fixed [expr {[llength $input_bank] + [llength $handover_bank]}]
}
puts "global_place: $fixed datapath registers fixed under their pins"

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
