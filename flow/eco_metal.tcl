# ============================================================================
# eco_metal.tcl : spare lookup and rewiring for metal-only changes
# ============================================================================
# A change script names the nets it needs through the registers and cells
# around them, takes spares with spare_take and rewires pins with
# eco_connect. Every net whose pins change is routed again by eco_route, and
# no other.

set ::eco_touched {}
set ::eco_lost    {}
set ::eco_used    {}
set ::eco_log     {}

# Spares that a change must not take, such as one whose output pin the base
# layers' wires have shut in (the router's DRT-0073).
set ::eco_avoid [expr {[info exists ::env(ECO_AVOID)] ? $::env(ECO_AVOID) : ""}]

proc eco_note {text} {
  lappend ::eco_log $text
  puts "eco: $text"
}

# ----------------------------------------------------------------------------
# Lookup
# ----------------------------------------------------------------------------
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A spare is free while every input but a flop's clock is on its tie net.
proc spare_free {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie"} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# The free spare of a master, such as NAND2x1, nearest to a point.
proc spare_take {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    if {![string match "${kind}_*" [[$inst getMaster] getName]]} { continue }
    if {[lsearch -exact $::eco_used [$inst getName]] >= 0 || ![spare_free $inst]} { continue }
    if {[lsearch -exact $::eco_avoid [$inst getName]] >= 0} { continue }
    lassign [eco_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no free spare $kind" }
  lappend ::eco_used [$best getName]
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  eco_note [format "spare %s (%s) at %.1f um from its point" [$best getName] $kind [expr {double($best_distance) / $microns}]]
  return $best
}

# Free spares of the given masters, all from the one cluster nearest to a
# point that holds them all, so that the gates of one part stand together.
proc spare_group {kinds x y} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} { continue }
    if {[lsearch -exact $::eco_used [$inst getName]] >= 0 || [lsearch -exact $::eco_avoid [$inst getName]] >= 0} { continue }
    if {![spare_free $inst]} { continue }
    dict lappend clusters $cluster $inst
  }
  set best ""
  set best_distance 0
  dict for {cluster insts} $clusters {
    set pick {}
    set left $insts
    foreach kind $kinds {
      set index -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        if {[string match "${kind}_*" [[[lindex $left $i] getMaster] getName]]} { set index $i; break }
      }
      if {$index < 0} { set pick ""; break }
      lappend pick [lindex $left $index]
      set left [lreplace $left $index $index]
    }
    if {$pick eq ""} { continue }
    lassign [eco_middle $pick] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $pick
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no cluster holds $kinds" }
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst $best { lappend ::eco_used [$inst getName] }
  eco_note [format "spares %s at %.1f um from their point" [lmap inst $best { $inst getName }] \
    [expr {double($best_distance) / $microns}]]
  return $best
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched [$net getName]] < 0} {
    lappend ::eco_touched [$net getName]
  }
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  set net [odb::dbNet_create $block $name]
  eco_touch $net
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  eco_touch $old
  if {$old ne "NULL" && [lsearch -exact $::eco_lost [$old getName]] < 0} {
    lappend ::eco_lost [$old getName]
  }

  # Spares and their tie nets are dont_touch, which the database enforces on
  # every edit, so the marks are lifted around it and set again.
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  foreach object $marked { $object setDoNotTouch 1 }
  eco_touch $net
  eco_note "[$inst getName]/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A net that lost a pin loses its wires and is routed again. A net that only
# gained a pin keeps its wires, and the router adds the branch to the new
# pin. Cells, fill and every other wire stay.
proc eco_route {bottom top drc} {
  set block [ord::get_db_block]
  foreach name $::eco_lost {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  # The router moves neighbours to clear its own faults, so every other
  # signal net is marked special for the detailed route: its wires then stand
  # as fixed shapes. The marks are taken off afterwards.
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $::eco_touched [$net getName]] >= 0} { continue }
    if {[$net getWire] eq "NULL"} { continue }
    $net setSpecial
    lappend held $net
  }
  eco_note "[llength $held] nets held during the detailed route"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit 1800 \
    -output_drc $drc
  foreach net $held { $net clearSpecial }
}

proc eco_write_record {path} {
  set file [open $path w]
  puts $file "# spares used"
  foreach name $::eco_used { puts $file "spare $name" }
  puts $file "# nets whose pins changed; those that lost a pin lost their wires"
  foreach name $::eco_touched {
    puts $file "net $name[expr {[lsearch -exact $::eco_lost $name] >= 0 ? " lost" : ""}]"
  }
  puts $file "# edits"
  foreach line $::eco_log { puts $file "log $line" }
  close $file
}
