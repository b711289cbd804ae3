# ============================================================================
# 5_place.tcl : icic_carrier global placement and scan stitching
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

open_stage 4_scan
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer

# ----------------------------------------------------------------------------
# Port register bands
# ----------------------------------------------------------------------------
# Left alone, the placer pulls the input and result registers some 60 um
# inward, toward the sample buffer and the FIR. Guides hold them in a band
# along their own edge, so the top's port budgets see a short wire.
proc port_register {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [[$block findBTerm $port] getIoType] eq "INPUT"} {
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
      }
      if {[$iterm isOutputSignal] && [[$block findBTerm $port] getIoType] eq "OUTPUT"} {
        if {[string match SDF* $master]} { return $inst }
        set inputs [lmap term [$inst getITerms] {
          expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
        }]
        if {[llength $inputs] == 1} { set next [lindex $inputs 0] }
      }
    }
    set net $next
  }
  return ""
}

proc port_band {block name y_low y_high ports} {
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $y_low [$core xMax] $y_high
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]]} { continue }
    set inst [port_register $block [$bterm getName]]
    if {$inst ne ""} {
      $group addInst $inst
      incr count
    }
  }
  puts "$name: $count registers"
}

set core  [$block getCoreArea]
set band  [expr {round($port_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
port_band $block south_inputs  [$core yMin] [expr {[$core yMin] + $band}] {sample_*}
port_band $block north_results [expr {[$core yMax] - $band}] [$core yMax] {result_*}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Flops are cut into equal vertical strips, one chain each, west to east.
# Each chain climbs the west half of its strip and returns down the east
# half, so it starts and ends near its pins on the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst QN]
  }

  # The RTL ties scan_out low. Free the port from the tie and drive it from
  # the last flop of the chain.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    if {[llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $out_term connect $previous

  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length inversions $length"
  foreach entry $order {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $report
puts "scan chains: $scan_chains, flops $total"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A grid of 4 columns by 7 rows over the core. The columns at 3/8 and 5/8 of
# the width stay clear of the macro column on the axis. The chains are
# stitched first, so the spare flops stay out of them.
if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  source $flow_dir/../spares.tcl
  set points {}
  for {set row 0} {$row < 7} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      lappend points [list \
        [expr {[$core xMin] + round((2 * $column + 1) * [$core dx] / 8.0)}] \
        [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / 7.0)}]]
    }
  }
  spare_insert $block $points [[$block findBTerm clk] getNet]
}

save_stage 5_place
