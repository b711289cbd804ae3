# ============================================================================
# check_floorplan.tcl : icic_carrier floorplan and scan targets
# ============================================================================
# Usage: PNR -exit scripts/check_floorplan.tcl with CHECK_DEF=placed.def

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/carrier/settings.tcl

set def_file $::env(CHECK_DEF)
set max_utilization [expr {[info exists ::env(CHECK_MAX_UTIL)] ? $::env(CHECK_MAX_UTIL) : 66.0}]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set expected_width  [expr {$core_sites * 0.054 + 2 * $core_margin}]
set expected_height [expr {$core_rows * 0.27 + 2 * $core_margin}]
set width  [um [$die dx]]
set height [um [$die dy]]
result outline [expr {abs($width - $expected_width) < 0.001 && abs($height - $expected_height) < 0.001}] \
  [format "%.3f x %.3f um (settings %.3f x %.3f)" $width $height $expected_width $expected_height]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Lanes 0 to 7 (buffers 0 and 1) face west, lanes 8 to 15 face east, in one
# column on the north-south axis.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros"

set column_x {}
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  regexp {u_sample_buffer(\d)} $name -> index
  set expected [expr {$index < 2 ? "R0" : "MY"}]
  set orientation [$inst getOrient]
  result "orient $index" [expr {$orientation eq $expected}] "$name $orientation (expected $expected)"

  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set on_tracks [expr {[$box yMin] % 48 == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result "legal $index" [expr {$inside && $on_grid && $on_tracks && $fixed}] \
    "inside core $inside, grid $on_grid, M4 tracks $on_tracks, fixed $fixed"
  lappend column_x [$box xMin]
}
set axis_offset [expr {abs(([lindex $column_x 0] + [[[lindex $macros 0] getBBox] getDX] / 2.0) - ([$die xMin] + [$die xMax]) / 2.0)}]
result column [expr {[llength [lsort -unique $column_x]] == 1 && [um $axis_offset] < 0.5}] \
  [format "one column, %.3f um off the axis" [um $axis_offset]]

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
result macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ----------------------------------------------------------------------------
# Keep-outs and utilization
# ----------------------------------------------------------------------------
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders 0
set cell_area 0
set macro_area 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    continue
  }
  if {[$master getType] in {CORE_SPACER}} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo_x && [$box xMax] > [$m xMin] - $halo_x && \
        [$box yMin] < [$m yMax] + $halo_y && [$box yMax] > [$m yMin] - $halo_y} {
      incr intruders
    }
  }
}
result placed [expr {$unplaced == 0}] "$unplaced cells not placed"
result keep_out [expr {$intruders == 0}] "$intruders cells inside the macro halo"
set utilization [expr {100.0 * ($cell_area + $macro_area) / [$core area]}]
result utilization [expr {$utilization <= $max_utilization}] \
  [format "%.1f%% of the core (limit %.1f%%)" $utilization $max_utilization]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_of {name} {
  switch -glob $name {
    result_* { return north }
    west_*   { return west }
    east_*   { return east }
    default  { return south }
  }
}

set wrong_side {}
set wrong_layer {}
set height_of {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $name]
  switch $edge {
    south { set ok [expr {[$box yMin] == [$die yMin]}] }
    north { set ok [expr {[$box yMax] == [$die yMax]}] }
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$ok} { lappend wrong_side $name }
  set wanted [expr {$edge in {south north} ? $pin_layer_ns : $pin_layer_we}]
  if {$layer ne $wanted} { lappend wrong_layer $name }
  dict set height_of $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
result pin_sides  [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] on another layer [lrange $wrong_layer 0 4]"

# Each exchange output must face the neighbour's input across the channel.
set unpaired 0
foreach {a b} {west_out_valid east_in_valid west_in_valid east_out_valid} {
  if {[dict get $height_of $a] != [dict get $height_of $b]} { incr unpaired }
}
for {set bit 0} {$bit < 96} {incr bit} {
  foreach {a b} [list "west_out_dec\[$bit\]" "east_in_dec\[$bit\]" "west_in_dec\[$bit\]" "east_out_dec\[$bit\]"] {
    if {[dict get $height_of $a] != [dict get $height_of $b]} { incr unpaired }
  }
}
result exchange_pairs [expr {$unpaired == 0}] "$unpaired west and east pins at different heights"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set top_routing [[$tech findLayer $max_layer] getRoutingLevel]
result routing_layers [expr {$min_layer eq "M2" && $max_layer eq "M6"}] "signal routing $min_layer to $max_layer"

# Routed layers are read from the DEF text, which names the layer of every
# wire and special wire.
set high_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_routing} {
    lappend high_layers [$layer getName]
  }
}
set high 0
set def [open $def_file]
set section ""
while {[gets $def line] >= 0} {
  if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line -> section]} { continue }
  if {[regexp {^\s*END\s+(SPECIALNETS|NETS)} $line]} { set section ""; continue }
  if {$section eq ""} { continue }
  foreach word [regexp -all -inline {\S+} $line] {
    if {$word in $high_layers} { incr high }
  }
}
close $def

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result supply_pins [expr {$supply_pins eq "M6"}] "supply pins on [join $supply_pins {, }]"
result top_layer [expr {$high == 0}] "$high wires above $max_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Spare flops stay out of the chains. A spare flop is named spare_* and has
# its SE held low by a tie cell, so a functional flop left off a chain is
# still counted here.
proc spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set plain 0
set spares 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {![string match SDF* $master]} { continue }
  if {[spare_flop $inst]} {
    incr spares
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
result scan_swap [expr {$plain == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flops, $plain plain flops, $spares spare flops off the chains"

# Hold and repair buffers may stand between two flops of a chain, so the
# trace follows single-input cells to the next SI pin.
proc chain_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} { continue }
    foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend loads $inst }
        continue
      }
      set inputs 0
      set output "NULL"
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { incr inputs }
        if {[$term isOutputSignal]} { set output [$term getNet] }
      }
      if {$inputs == 1} { lappend nets $output }
    }
  }
  return [list $loads $ports]
}

set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ends_at_port 0
  while {1} {
    lassign [chain_loads $net] next ports
    if {[llength $next] != 1} {
      set ends_at_port [expr {[llength $next] == 0 && "scan_out\[$chain\]" in $ports}]
      break
    }
    set inst [lindex $next 0]
    if {[dict get $scan_flops [$inst getName]] != 0} { break }
    dict set scan_flops [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$ends_at_port || $length == 0} { lappend broken $chain }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} { incr unchained }
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_chains  [expr {[llength $broken] == 0}] "lengths [join $lengths { }], broken [llength $broken]"
result scan_balance [expr {$spread <= 1 && $unchained == 0}] "spread $spread, $unchained flops on no chain"

# scan_en must reach every SE pin through a tree of buffers and inverters.
set nets [list [[$block findBTerm scan_en] getNet]]
set port_loads [llength [[lindex $nets 0] getITerms]]
set enabled 0
set widest 0
set levels 0
while {[llength $nets] > 0} {
  set next {}
  incr levels
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
        incr enabled
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set nets $next
}
result scan_enable [expr {$enabled == [dict size $scan_flops] && $port_loads <= 4}] \
  "$enabled of [dict size $scan_flops] SE pins, port fanout $port_loads, $levels levels, widest fanout $widest"

puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
