# ============================================================================
# route_demand.tcl : global-route demand at the top's channel cuts
# ============================================================================
# Usage: PNR -exit scripts/route_demand.tcl with DEMAND_DB=7_global_route.odb,
# DEMAND_OUT=report.txt, CARRIER_LEF and FLOW_HOME set.
#
# Each cut is a line across a channel. A net is counted on a layer when one
# of its route guides on that layer spans the line, and the tracks of that
# layer across the line are counted with those under supply wires and
# blockages taken out.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(CARRIER_LEF)
read_db $::env(DEMAND_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# ----------------------------------------------------------------------------
# Floorplan objects
# ----------------------------------------------------------------------------
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    icic_carrier      { lappend partitions [list [[$inst getBBox] xMin] $inst] }
    fakeregfile_64x64 { lappend macros $inst }
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set die [$block getDieArea]
set first [[lindex $partitions 0] getBBox]
set part_low  [$first yMin]
set part_high [$first yMax]

# gcell rows and columns, so that a cut runs through gcell centres
set gcell_grid [$block getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
proc gcell_centre {grid value} {
  for {set i 0} {$i < [llength $grid] - 1} {incr i} {
    set low  [lindex $grid $i]
    set high [lindex $grid [expr {$i + 1}]]
    if {$value >= $low && $value < $high} { return [expr {($low + $high) / 2}] }
  }
  return $value
}

# ----------------------------------------------------------------------------
# Net groups
# ----------------------------------------------------------------------------
proc net_group {net} {
  if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} { return clock }
  set group ""
  set scan_loads 0
  set other_loads 0
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {$master eq "fakeregfile_64x64"} {
      regexp {bank([0-9])} [$inst getName] -> bank
      set level [expr {$bank % 2 ? "upper" : "lower"}]
      set side  [expr {[$iterm isOutputSignal] ? "read" : "write"}]
      if {$pin eq "clk"} { return clock }
      return "deskew $level $side"
    }
    if {$master eq "icic_carrier"} {
      switch -glob $pin {
        clk       { return clock }
        sample_*  -
        config_*  { set group sample }
        result_*  { set group result }
        west_*    -
        east_*    { set group exchange }
        scan_*    { set group scan }
      }
    }
    if {[$iterm isInputSignal]} {
      if {$pin in {SI SE}} { incr scan_loads } else { incr other_loads }
    }
  }
  if {$group ne ""} { return $group }
  if {$scan_loads > 0 && $other_loads == 0} { return scan }
  foreach bterm [$net getBTerms] {
    switch -glob [$bterm getName] {
      eq*   { return sample }
      fec*  { return result }
      scan* { return scan }
    }
  }
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL"} {
    set upstream [buffer_input $driver]
    if {$upstream ne ""} { return [traced_group $upstream] }
    switch -regexp [$driver getName] {
      {^u_queue}          { return queue }
      {^u_exchange}       { return exchange }
      {^u_(input|handover)} { return sample }
      {^u_deskew}         { return "deskew control" }
      {^u_(release|fec|output)} { return result }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set downstream [buffer_output [$iterm getInst]]
    if {$downstream ne ""} { return [traced_group $downstream] }
  }
  return other
}

# Repair buffers and inverters pass their net's group on, looked up through
# up to eight of them in either direction.
proc buffer_input {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

proc buffer_output {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

set trace_depth 0
proc traced_group {net} {
  global trace_depth group_memo
  set name [$net getName]
  if {[info exists group_memo($name)]} { return $group_memo($name) }
  if {$trace_depth >= 8} { return other }
  incr trace_depth
  set group [net_group $net]
  incr trace_depth -1
  set group_memo($name) $group
  return $group
}

# ----------------------------------------------------------------------------
# Blocked tracks
# ----------------------------------------------------------------------------
# Supply wires and instance obstructions per layer, as boxes in dbu.
array set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} { continue }
      lappend blocked([[$sbox getTechLayer] getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
foreach inst [concat $macros $partitions] {
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} { continue }
    set rect [odb::Rect [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    $transform apply $rect
    lappend blocked([$layer getName]) [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# Tracks of a layer across a cut from (x0,y0) to (x1,y1), one of them fixed,
# and how many of them pass under a blocking box at the cut.
proc cut_tracks {layer_name x0 y0 x1 y1} {
  global block tech blocked
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set horizontal [expr {$x0 == $x1}]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low    [expr {$horizontal ? $y0 : $x0}]
  set high   [expr {$horizontal ? $y1 : $x1}]
  set at     [expr {$horizontal ? $x0 : $y0}]
  set half   [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set total 0
  set free 0
  foreach track $tracks {
    if {$track < $low || $track > $high} { continue }
    incr total
    set open 1
    if {[info exists blocked($layer_name)]} {
      foreach box $blocked($layer_name) {
        lassign $box bx0 by0 bx1 by1
        if {$horizontal} {
          if {$at >= $bx0 && $at <= $bx1 && $track > $by0 - $half && $track < $by1 + $half} { set open 0; break }
        } else {
          if {$at >= $by0 && $at <= $by1 && $track > $bx0 - $half && $track < $bx1 + $half} { set open 0; break }
        }
      }
    }
    incr free $open
  }
  return [list $total $free]
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------
# A cut is a name, the line and the layers that cross it: vertical layers
# cross a horizontal line and horizontal layers a vertical one.
set cuts {}
set edges [list [$die xMin]]
foreach partition $partitions {
  set box [$partition getBBox]
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$die xMax]
set mouth_y [gcell_centre $gcell_y [expr {$part_low + [ord::microns_to_dbu 1.0]}]]
set below_y [gcell_centre $gcell_y [expr {$part_low - [ord::microns_to_dbu 2.0]}]]
set reach   [ord::microns_to_dbu 10.0]
set south_mid [gcell_centre $gcell_y [expr {$part_low / 2}]]
for {set channel 0} {$channel <= 4} {incr channel} {
  set left  [lindex $edges [expr {2 * $channel}]]
  set right [lindex $edges [expr {2 * $channel + 1}]]
  lappend cuts [list "mouth $channel" $left $mouth_y $right $mouth_y {M3 M5 M7}]
  lappend cuts [list "south channel below mouth $channel" [expr {max($left - $reach, [$die xMin])}] $below_y \
    [expr {min($right + $reach, [$die xMax])}] $below_y {M3 M5 M7}]
  set x [gcell_centre $gcell_x [expr {($left + $right) / 2}]]
  lappend cuts [list "south channel under mouth $channel" $x [$die yMin] $x $part_low {M2 M4 M6}]
}
set north_low [gcell_centre $gcell_y [expr {$part_high - [ord::microns_to_dbu 1.0]}]]
foreach number {1 2 3 4} {
  set box [[lindex $partitions [expr {$number - 1}]] getBBox]
  set x18 [gcell_centre $gcell_x [expr {[$box xMin] + [ord::microns_to_dbu 18.0]}]]
  set xmid [gcell_centre $gcell_x [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend cuts [list "north channel, 18 um into u_carrier$number" $x18 $part_high $x18 [$die yMax] {M2 M4 M6}]
  lappend cuts [list "north channel, middle of u_carrier$number" $xmid $part_high $xmid [$die yMax] {M2 M4 M6}]
  set ymid [gcell_centre $gcell_y [expr {($part_low + $part_high) / 2}]]
  lappend cuts [list "over u_carrier$number, middle height" [$box xMin] $ymid [$box xMax] $ymid {M7}]
  lappend cuts [list "over u_carrier$number, north edge" [$box xMin] $north_low [$box xMax] $north_low {M7}]
}

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
array set group_of {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set group_of([$net getName]) [traced_group $net]
}
if {[info exists ::env(DEMAND_GROUPS)]} {
  set file [open $::env(DEMAND_GROUPS) w]
  foreach name [lsort [array names group_of]] { puts $file "$name\t$group_of($name)" }
  close $file
}

array set count {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists group_of($name)]} { continue }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box   [$guide getBox]
    foreach cut $cuts {
      lassign $cut cut_name x0 y0 x1 y1 layers
      if {$layer ni $layers} { continue }
      if {$x0 == $x1} {
        set hit [expr {[$box xMin] < $x0 && [$box xMax] > $x0 && [$box yMax] > $y0 && [$box yMin] < $y1}]
      } else {
        set hit [expr {[$box yMin] < $y0 && [$box yMax] > $y0 && [$box xMax] > $x0 && [$box xMin] < $x1}]
      }
      if {$hit} { set count($cut_name,$layer,$name) $group_of($name) }
    }
  }
}

set groups {"deskew lower write" "deskew lower read" "deskew upper write" "deskew upper read"
            sample result exchange queue "deskew control" scan clock other}
set out [open $::env(DEMAND_OUT) w]
puts $out [format "%-40s %-5s %6s %6s %6s  %s" cut layer tracks free nets \
  [join [lmap group $groups {string map {"deskew " "" " " "_"} $group}] " "]]
foreach cut $cuts {
  lassign $cut cut_name x0 y0 x1 y1 layers
  foreach layer $layers {
    lassign [cut_tracks $layer $x0 $y0 $x1 $y1] total free
    array unset tally
    set nets 0
    foreach key [array names count "$cut_name,$layer,*"] {
      incr tally($count($key))
      incr nets
    }
    set cells [lmap group $groups {expr {[info exists tally($group)] ? $tally($group) : 0}}]
    puts $out [format "%-40s %-5s %6d %6d %6d  %s" $cut_name $layer $total $free $nets [join $cells " "]]
  }
  puts $out [format "%-40s line (%s, %s) to (%s, %s) um" "" [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $out
puts "route_demand: [llength $cuts] cuts written to $::env(DEMAND_OUT)"
