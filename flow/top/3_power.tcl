# ============================================================================
# 3_power.tcl : well taps and power grid of icic_top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap
set block [ord::get_db_block]
set db    [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# tapcell cuts the rows again, with a halo of 2 um unless told otherwise, and
# that halo took a third of the channel rows. It is held to one row in y,
# since the rail of a row that touches a partition or macro would lie on that
# block's obstruction, and to eight sites in x, since a cell that abuts a
# partition's side has no way into its pins past the obstruction.
set tap_distance 25.0
set site         [[lindex [$block getRows] 0] getSite]
set row_height   [um [$site getHeight]]
set halo_x       [expr {8 * [um [$site getWidth]]}]
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $halo_x -halo_width_y $row_height

# Channel rows are 10 um pieces between macros, and the stock pattern can
# leave such a piece without a tap. Every row piece is walked here and gets a
# tap wherever a stretch of it lies farther than the tap distance from a tap
# in the same row, which holds the long rows to the same rule.
set tap_cell  [$db findMaster $tap_master]
set tap_width [um [$tap_cell getWidth]]
array set row_taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    lassign [$inst getLocation] x y
    lappend row_taps($y) [um $x]
  }
}

set added 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set left  [um [$box xMin]]
  set right [um [$box xMax]]
  set y     [$box yMin]
  set site_width [um [[$row getSite] getWidth]]
  set taps {}
  if {[info exists row_taps($y)]} {
    foreach x $row_taps($y) {
      if {$x >= $left && $x < $right} { lappend taps $x }
    }
  }
  set taps  [lsort -real $taps]
  set reach $left
  set new   {}
  foreach x [concat $taps [list [expr {$right + $tap_distance}]]] {
    while {$x - $reach > $tap_distance} {
      set target [expr {min($reach + $tap_distance, $right - $tap_width)}]
      set target [expr {$left + floor(($target - $left) / $site_width) * $site_width}]
      lappend new $target
      set reach [expr {$target + $tap_width + $tap_distance}]
    }
    set reach [expr {max($reach, $x + $tap_width + $tap_distance)}]
  }
  foreach x $new {
    set name "TAP_ROW_[$row getName]_[incr added]"
    set tap [odb::dbInst_create $block $tap_cell $name]
    $tap setOrient [$row getOrient]
    $tap setLocation [ord::microns_to_dbu $x] $y
    $tap setPlacementStatus LOCKED
  }
}
puts "power: $added taps added by the row walk"

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 straps repeat six times per partition pitch, so every partition sees
# the same pattern and each vertical channel holds one pair at its centre.
# The south channel gets a second, narrower pair half-way between those,
# since its rails ran 20.88 um between via stacks and dropped 23 mV at
# sign-off. The second pairs are drawn over the whole die and cut back below.
set partition_x [lsort -real [lmap cell [get_cells -filter "ref_name == icic_carrier" *] {
  um [[[$block findInst [get_name $cell]] getBBox] xMin]
}]]
set channel_x   [lindex $partition_x 0]
set period      [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]

set m7_width   0.544
set m7_spacing 1.0
set m7_pitch   [expr {$period / 6.0}]
set m7_offset  [expr {$channel_x / 2.0 - $m7_width - $m7_spacing / 2.0}]

# The second pairs are narrower, so that their stacks hold three columns of
# cuts and leave more of the channel's tracks free, and lie centred half-way.
set m7x_width  0.288
set m7x_offset [expr {$m7_offset + $m7_pitch / 2.0 + $m7_width - $m7x_width}]

# M8 and M9 carry no signal. M8 is dense, so that the M7 straps, which
# collect the current of the channels and the macros, reach it every
# 2.565 um. M9 lies over every M7 pair, the edge channels included.
set m8_width   0.76
set m8_spacing 0.52
set m8_pitch   2.565
set m8_offset  1.0

set m9_width   1.6
set m9_spacing 2.0
set m9_pitch   [expr {$m7_pitch / 2.0}]
set m9_offset  $m7_offset

define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M7 -width $m7x_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7x_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}

# Default via arrays put the V6 cuts of these stacks 34 nm apart, and the
# deck asks for 45 nm (17,242 markers at sign-off). The kit's generated V5
# rule allows one cut only, which put 11.8 ohm in every stack, so the V5
# level is built from arrays of the fixed via instead.
set stack_vias {-cut_pitch 0.078 -dont_use_vias {M6_M5$}}
add_pdn_connect -grid top -layers {M2 M7} {*}$stack_vias
add_pdn_connect -grid top -layers {M7 M8}

# Default via arrays between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partition's supply pins are its M6 straps, which the M7 straps cross.
# Vias between M6 and M7 need the wider cut pitch too.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells icic_carrier
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Deskew macros
# ----------------------------------------------------------------------------
# The macro's supply pins are M4 bars across its width, and each macro draws
# 11.7 mW at sign-off. With the channel's M7 pair alone over it, every bar was
# fed at one via stack and the macros dropped 37 mV. Two narrow M7 pairs,
# centred on the macro, feed every bar twice in about the M7 width of the
# one pair, and leave M5 and M6 over the macro to the buses from its pins.
define_pdn_grid -name deskew -voltage_domains CORE -macro -cells fakeregfile_64x64
add_pdn_stripe -grid deskew -layer M7 -width 0.288 -spacing $m7_spacing -pitch 4.18 -offset 1.3
add_pdn_connect -grid deskew -layers {M4 M7} {*}$stack_vias
add_pdn_connect -grid deskew -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# South channel straps
# ----------------------------------------------------------------------------
# The second M7 pairs are kept only over the two bands of south channel rows
# whose rails dropped most: from 0.2 to 3.04 um beside the die edge, where
# the input registers lie, and from 6.13 to 9.5 um under the partitions.
# Their wires and vias elsewhere are removed: M7 over the partitions stays
# free for the signals, and the north channel did not need them. A stack on
# every rail of both channels overflowed the global route by 3,238 tracks,
# and the upper band drawn up to the partitions' edge left M7 shorts where
# the macros' buses come down into the channel. The lowest rail is left
# out, since the input pins lie on M5 at the die edge.
set bands        [list [ord::microns_to_dbu 0.2] [ord::microns_to_dbu 3.04] \
                       [ord::microns_to_dbu 6.13] [ord::microns_to_dbu 9.5]]
set pair_period  [ord::microns_to_dbu $m7_pitch]
set pair_start   [ord::microns_to_dbu $m7x_offset]
set pair_width   [ord::microns_to_dbu [expr {2 * $m7x_width + $m7_spacing}]]
set kept_straps  0
set removed      0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set straps {}
    set doomed {}
    foreach box [$swire getWires] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set phase  [expr {(($centre - $pair_start) % $pair_period + $pair_period) % $pair_period}]
      if {$phase > $pair_width} { continue }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set in_band [expr {($y >= [lindex $bands 0] && $y <= [lindex $bands 1]) ||
                         ($y >= [lindex $bands 2] && $y <= [lindex $bands 3])}]
      if {[$box isVia]} {
        set via  [$box getBlockVia]
        set name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        if {[regexp {^via(8_9|1_2)_} $name]} { continue }
        if {!$in_band} { lappend doomed $box }
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M7"} {
          lappend straps $box
        } elseif {$layer in {M3 M4 M5 M6} && !$in_band} {
          lappend doomed $box
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
    foreach box $straps {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      odb::dbSBox_destroy $box
      foreach {low high} $bands {
        set low  [expr {max($y0, $low)}]
        set high [expr {min($y1, $high)}]
        if {$high > $low} {
          odb::dbSBox_create $swire $layer $x0 $low $x1 $high STRIPE
          incr kept_straps
        }
      }
    }
  }
}
puts "power: $kept_straps south channel straps kept, $removed vias and pads removed"

# pdngen makes a pin of every rail and strap that reaches the die edge, and
# the core fills the die here. The pins are rebuilt from the M9 straps alone,
# which stand for the bump array.
foreach net {VDD VSS} {
  set bterm  [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# M8 and M9 carry no resistance in the platform, which stops the grid
# analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power
