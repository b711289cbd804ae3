# ============================================================================
# check_floorplan_top.tcl : icic_top floorplan and scan targets
# ============================================================================
# Usage: PNR -exit scripts/check_floorplan_top.tcl with CHECK_DEF=placed.def

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/top/settings.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set failures 0

proc result {name ok detail} {
  global failures
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc um {value} { return [ord::dbu_to_microns $value] }

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} { return {} }
  return [[lindex [$bterm getBPins] 0] getBBox]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
result die_aspect [expr {abs($aspect - 2.5) <= 0.05}] \
  [format "%.3f x %.3f um, %.3f:1 (2.5:1 within 0.05)" $die_width $die_height $aspect]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "icic_carrier"} {
    regexp {carrier([0-9]+)$} [$inst getName] -> number
    lappend partitions [list $number $inst [um [[$inst getBBox] xMin]]]
  }
}
set by_number [lsort -integer -index 0 $partitions]
set by_x      [lsort -real -index 2 $partitions]
result partition_count [expr {[llength $partitions] == 4}] "[llength $partitions] of icic_carrier"

set row_ok 1
set order_ok 1
set y0 [[[lindex $by_number 0 1] getBBox] yMin]
foreach a $by_number b $by_x {
  set inst [lindex $a 1]
  if {[[$inst getBBox] yMin] != $y0 || [$inst getOrient] ne "R0" || ![$inst isFixed]} { set row_ok 0 }
  if {[lindex $a 0] != [lindex $b 0]} { set order_ok 0 }
}
result partition_row   $row_ok   "one row, R0, fixed"
result partition_order $order_ok "carriers [join [lmap p $by_x {lindex $p 0}] { }] from west to east"

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Every gap between partitions, and between a partition and the die edge.
set gaps {}
set edge [$die xMin]
foreach entry $by_x {
  set box [[lindex $entry 1] getBBox]
  lappend gaps [um [expr {[$box xMin] - $edge}]]
  set edge [$box xMax]
}
lappend gaps [um [expr {[$die xMax] - $edge}]]
set box [[lindex $by_x 0 1] getBBox]
lappend gaps [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$box yMax]}]]
set widest [tcl::mathfunc::max {*}$gaps]
set narrowest [tcl::mathfunc::min {*}$gaps]
result channels [expr {$widest <= $channel_limit && $narrowest > 0}] \
  [format "widths %s um (limit %.1f)" [join [lmap gap $gaps {format %.3f $gap}] { }] $channel_limit]

# ----------------------------------------------------------------------------
# Deskew macros
# ----------------------------------------------------------------------------
# Inside the die, on the manufacturing grid, overlapping nothing, and upright
# in a vertical channel beside their own partition: banks 0 and 1 in the
# channel west of it, banks 2 and 3 in the channel east of it, banks 0 and 2
# within the partition's lower third and banks 1 and 3 within its upper
# third, pins toward the partition (MY or R180 west of it, R0 or MX east of
# it) and data pins toward the nearer die edge.
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend macros $inst }
}
result macro_count [expr {[llength $macros] == 16}] "[llength $macros] of fakeregfile_64x64"

set legal 1
set placed_right 1
set legal_details {}
set slot_details {}
set blocks [concat $macros [lmap p $partitions {lindex $p 1}]]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set legal 0; lappend legal_details "[$inst getName] outside the die"
  }
  if {$x % $grid != 0 || $y % $grid != 0 || ![$inst isFixed]} {
    set legal 0; lappend legal_details "[$inst getName] off grid or not fixed"
  }
  foreach other $blocks {
    if {$other eq $inst} { continue }
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      set legal 0; lappend legal_details "[$inst getName] overlaps [$other getName]"
    }
  }
  regexp {deskew([0-9]+)_bank([0-9]+)} [$inst getName] -> carrier bank
  set partition [[lindex [lsearch -inline -index 0 $partitions $carrier] 1] getBBox]
  set east_side [expr {$bank >= 2}]
  set upper     [expr {$bank % 2}]
  if {$east_side} {
    set beside [expr {[$box xMin] >= [$partition xMax] && [$box xMax] - [$partition xMax] <= [ord::microns_to_dbu 10.0]}]
    set orientation [expr {$upper ? "MX" : "R0"}]
  } else {
    set beside [expr {[$box xMax] <= [$partition xMin] && [$partition xMin] - [$box xMin] <= [ord::microns_to_dbu 10.0]}]
    set orientation [expr {$upper ? "R180" : "MY"}]
  }
  set third [expr {[$partition dy] / 3}]
  if {$upper} {
    set height_right [expr {[$box yMin] >= [$partition yMax] - $third && [$box yMax] <= [$partition yMax]}]
  } else {
    set height_right [expr {[$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMin] + $third}]
  }
  if {[$inst getOrient] ne $orientation || !$beside || !$height_right} {
    set placed_right 0; lappend slot_details "[$inst getName] [$inst getOrient] not in its slot"
  }
}
result macro_legality  $legal        [expr {$legal ? "inside, on grid, fixed, no overlap" : [join $legal_details "; "]}]
result macro_placement $placed_right [expr {$placed_right ? "upright beside own partition, banks 0 and 1 west, 2 and 3 east, pins toward it" : [join $slot_details "; "]}]

# ----------------------------------------------------------------------------
# Block pins on tracks
# ----------------------------------------------------------------------------
# Every signal pin of a partition or macro must lie on a track of the top, on
# its own layer across the preferred direction, and a macro pin also on an M5
# track, from which it is reached. A pin between tracks has no access point.
proc track_axis {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  return [list $origin $step]
}

proc on_track {value axis_pattern} {
  lassign $axis_pattern origin step
  return [expr {($value - $origin) % $step == 0}]
}

set m4_rows    [track_axis M4 y]
set m5_columns [track_axis M5 x]
set off_track  {}
set pin_count  0
foreach inst $blocks {
  set is_macro [expr {[[$inst getMaster] getName] eq "fakeregfile_64x64"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    set box   [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pin_count
    set ok [expr {$layer eq "M4" ? [on_track $y $m4_rows] : [on_track $x $m5_columns]}]
    if {$is_macro} { set ok [expr {$ok && [on_track $x $m5_columns]}] }
    if {!$ok} { lappend off_track "[$inst getName]/[[$iterm getMTerm] getName] on $layer" }
  }
}
result block_pin_tracks [expr {[llength $off_track] == 0}] \
  [expr {[llength $off_track] ? "[llength $off_track] off track: [join [lrange $off_track 0 4] {; }]" : "$pin_count partition and macro pins on the top's M4 and M5 tracks"}]

# ----------------------------------------------------------------------------
# Datapath registers
# ----------------------------------------------------------------------------
# The input and handover registers of carrier N are fixed in the south channel
# under partition N.
set register_count 0
set register_errors {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(input|handover)([1-4])\.(input_data|sample_data|config_data|config_address)\\\[} [$inst getName] -> module carrier field]} {
    continue
  }
  incr register_count
  set box [$inst getBBox]
  set partition [[lindex [lsearch -inline -index 0 $partitions $carrier] 1] getBBox]
  if {![$inst isFixed] || [$box yMax] > [$partition yMin] ||
      [$box xMin] < [$partition xMin] || [$box xMax] > [$partition xMax]} {
    lappend register_errors "[$inst getName] not fixed under partition $carrier"
  }
}
set expected 0
foreach mterm [[[lindex $partitions 0 1] getMaster] getMTerms] {
  switch -glob [$mterm getName] {
    sample_data*    { incr expected 2 }
    config_data*    -
    config_address* { incr expected }
  }
}
set expected [expr {4 * $expected}]
result datapath_registers [expr {$register_count == $expected && [llength $register_errors] == 0}] \
  [expr {[llength $register_errors] ? [join [lrange $register_errors 0 4] "; "] : "$register_count of $expected fixed in the south channel under their partition"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Equalizer ports on the south edge under their partition, FEC ports on the
# north edge over it, clock, reset and test on the south edge.
set side_errors {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set box [pin_box $name]
  if {$box eq {}} { lappend side_errors "$name unplaced"; continue }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(eq|fec)([1-4])_} $name -> kind carrier]} {
    set partition [[lindex [lsearch -inline -index 0 $partitions $carrier] 1] getBBox]
    set want_y [expr {$kind eq "eq" ? [$die yMin] : [$die yMax]}]
    set on_edge [expr {$kind eq "eq" ? [$box yMin] == $want_y : [$box yMax] == $want_y}]
    if {!$on_edge || $center_x < [$partition xMin] || $center_x > [$partition xMax]} {
      lappend side_errors "$name not on its edge over partition $carrier"
    }
  } elseif {[$box yMin] != [$die yMin]} {
    lappend side_errors "$name not on the south edge"
  }
}
result pin_sides [expr {[llength $side_errors] == 0}] \
  [expr {[llength $side_errors] ? [join [lrange $side_errors 0 4] "; "] : "eqN south and fecN north over partition N, others south"}]

# ----------------------------------------------------------------------------
# Layers and supply pins
# ----------------------------------------------------------------------------
set top_layer [lindex [split $signal_layers -] end]
result routing_layers [expr {$top_layer eq "M7"}] "signal layers $signal_layers"

set supply_ok 1
set supply_detail {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} { set supply_ok 0; lappend supply_detail "$net has no pin"; continue }
  set full 0
  array unset extra_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M9"} {
        set supply_ok 0
        incr extra_pins($layer)
      } elseif {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
        incr full
      }
    }
  }
  if {$full == 0} { set supply_ok 0 }
  lappend supply_detail "$net $full full-height M9 straps"
  foreach layer [lsort [array names extra_pins]] { lappend supply_detail "$net $extra_pins($layer) pins on $layer" }
}
result supply_pins $supply_ok [join $supply_detail ", "]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each top chain is walked from scan_in[32+k] through SI and QN to scan_out,
# across the buffers and inverters that repair puts on its nets.
proc scan_loads {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_frontier [$output getNet] }
          }
        }
      }
    }
    if {[llength $found] > 0} { return $found }
    set frontier $next_frontier
  }
  return $found
}

set lengths {}
set chain_errors {}
for {set chain 0} {$chain < 4} {incr chain} {
  set bit  [expr {32 + $chain}]
  set net  [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set seen 0
  set ends 0
  while {$net ne "NULL" && $seen < 100000} {
    set loads [scan_loads $net]
    set flop [lsearch -inline -index 0 $loads flop]
    if {$flop eq {}} {
      set ends [expr {[lsearch -exact [lmap load $loads {lindex $load 1}] "scan_out\[$bit\]"] >= 0}]
      break
    }
    set inst [lindex $flop 1]
    if {[string match "u_reset_sync*" [$inst getName]]} { lappend chain_errors "chain $chain enters [$inst getName]" }
    incr seen
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ends} { lappend chain_errors "chain $chain stops after $seen flops short of scan_out\[$bit\]" }
  lappend lengths $seen
}
set balanced [expr {[tcl::mathfunc::min {*}$lengths] > 0 &&
                    [tcl::mathfunc::max {*}$lengths] <= 1.05 * [tcl::mathfunc::min {*}$lengths]}]
result scan_chains [expr {[llength $chain_errors] == 0 && $balanced}] \
  [expr {[llength $chain_errors] ? [join $chain_errors "; "] : "4 chains of [join $lengths {, }] flops"}]

# ----------------------------------------------------------------------------
# Channel use
# ----------------------------------------------------------------------------
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "INFO  channel_use            %.0f um2 of cells and taps in %.0f um2 of rows, %.1f %%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

puts "check_floorplan_top: $failures failed"
if {$failures > 0} { exit 1 }
