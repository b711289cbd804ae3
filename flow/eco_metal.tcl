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
set ::eco_gained  {}
set ::eco_dropped {}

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
  if {$old ne $net} { lappend ::eco_gained [list [$net getName] $iterm] }
  if {$old ne "NULL" && $old ne $net} {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      dict lappend ::eco_dropped [$old getName] [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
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
# Wire shapes
# ----------------------------------------------------------------------------
# With ECO_KEEP_BRANCHES=1 a net that lost a pin keeps its wires, less the
# dead-end branches that served only the pins it lost, and new branches keep
# to the change's layers. A net that also gains a pin keeps its lost branch
# as far as the point on the change's layers nearest to the new pin, so
# that the route joins it there.
set ::eco_keep_branches [expr {[info exists ::env(ECO_KEEP_BRANCHES)] && $::env(ECO_KEEP_BRANCHES) eq "1"}]
set ::eco_trimmed {}
set ::eco_above   {}
set ::eco_routed_above {}
set ::eco_rest    0
set ::eco_anchors {}

# The wire as a list of shapes, each a segment, a via or a patch:
#   seg  layer x1 y1 ext1 x2 y2 ext2 type rule
#   via  via x y type rule
#   rect layer x y dx1 dy1 dx2 dy2 type rule
# An empty ext is the layer's default extension.
proc eco_wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer ""
  set point {}
  set type ROUTED
  set rule NULL
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op {
      0 {
        set layer [$decoder getLayer]
        set type  [$decoder getWireType]
        set rule  NULL
        set point {}
      }
      11 { set rule [$decoder getRule] }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext ""
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point] && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
          lassign $point px py pext
          if {$x != $px && $y != $py} { error "diagonal wire" }
          lappend shapes [list seg $layer $px $py $pext $x $y $ext $type $rule]
        }
        set point [list $x $y $ext]
      }
      7 {
        if {![llength $point]} { error "via without a point" }
        set via [$decoder getTechVia]
        lappend shapes [list via $via {*}[lrange $point 0 1] $type $rule]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set point [list {*}[lrange $point 0 1] ""]
      }
      8 {
        if {![llength $point]} { error "patch without a point" }
        lappend shapes [list rect $layer {*}[lrange $point 0 1] {*}[$decoder getRect] $type $rule]
      }
      default { error "wire opcode $op is not read" }
    }
  }
  return $shapes
}

proc eco_wire_write {wire shapes} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    lassign [lrange $shape end-1 end] type rule
    set layer [expr {[lindex $shape 0] eq "via" ? [[lindex $shape 1] getBottomLayer] : [lindex $shape 1]}]
    if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
    switch -- [lindex $shape 0] {
      seg {
        lassign $shape - - x1 y1 ext1 x2 y2 ext2
        if {$ext1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 0 }
        if {$ext2 eq ""} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 0 }
      }
      via {
        lassign $shape - via x y
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      rect {
        lassign $shape - - x y dx1 dy1 dx2 dy2
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# The highest routing level that a shape reaches.
proc eco_shape_level {shape} {
  set layer [expr {[lindex $shape 0] eq "via" ? [[lindex $shape 1] getTopLayer] : [lindex $shape 1]}]
  return [$layer getRoutingLevel]
}

proc eco_cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} { return [$layer getName] }
  }
  return [$via getName]
}

# ----------------------------------------------------------------------------
# Wire graph
# ----------------------------------------------------------------------------
# Shapes of the net's cells and ports, one list a pin, as level x0 y0 x1 y1.
proc eco_pin_boxes {net {skip {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $skip $iterm] >= 0} { continue }
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getRoutingLevel] == 0} { continue }
      lappend boxes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [list $iterm $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { continue }
        lappend boxes [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list $bterm $boxes]
  }
  return $pins
}

proc eco_link {graph a b} {
  upvar $graph adjacent
  if {$a eq $b} { return }
  dict set adjacent $a $b 1
  dict set adjacent $b $a 1
}

# The shapes as a graph of points (level x y) joined by segment pieces and
# vias, with a node "pin N" for each pin. Points are the ends of segments,
# the ends of vias, crossings on one level and, where a segment runs through
# a pin shape, a point inside it. Patches join nothing. Returns the graph
# and, for each segment, its index and the points along it.
proc eco_graph {shapes pins} {
  set points {}
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      seg {
        lassign $shape - layer x1 y1 - x2 y2
        set level [$layer getRoutingLevel]
        dict set points $level "$x1 $y1" 1
        dict set points $level "$x2 $y2" 1
      }
      via {
        lassign $shape - via x y
        dict set points [[$via getBottomLayer] getRoutingLevel] "$x $y" 1
        dict set points [[$via getTopLayer] getRoutingLevel] "$x $y" 1
      }
    }
  }

  # Crossings and pin points
  set segments [lsearch -all -inline -index 0 $shapes seg]
  foreach first $segments {
    lassign $first - layer ax1 ay1 - ax2 ay2
    if {$ay1 != $ay2} { continue }
    foreach second $segments {
      lassign $second - other bx1 by1 - bx2 by2
      if {$other ne $layer || $bx1 != $bx2} { continue }
      if {$bx1 >= min($ax1, $ax2) && $bx1 <= max($ax1, $ax2) && $ay1 >= min($by1, $by2) && $ay1 <= max($by1, $by2)} {
        dict set points [$layer getRoutingLevel] "$bx1 $ay1" 1
      }
    }
  }
  foreach pin $pins {
    foreach box [lindex $pin 1] {
      lassign $box level px0 py0 px1 py1
      foreach shape $segments {
        lassign $shape - layer x1 y1 - x2 y2
        if {[$layer getRoutingLevel] != $level} { continue }
        set cx [expr {max($px0, min($px1, max(min($x1, $x2), min(max($x1, $x2), ($px0 + $px1) / 2))))}]
        set cy [expr {max($py0, min($py1, max(min($y1, $y2), min(max($y1, $y2), ($py0 + $py1) / 2))))}]
        if {($x1 == $x2 && $cx != $x1) || ($y1 == $y2 && $cy != $y1)} { continue }
        if {$cx < min($x1, $x2) || $cx > max($x1, $x2) || $cy < min($y1, $y2) || $cy > max($y1, $y2)} { continue }
        dict set points $level "$cx $cy" 1
      }
    }
  }

  # Segment pieces, vias and pins
  set graph {}
  set pieces {}
  set index -1
  foreach shape $shapes {
    incr index
    switch -- [lindex $shape 0] {
      seg {
        lassign $shape - layer x1 y1 - x2 y2
        set level [$layer getRoutingLevel]
        set vertical [expr {$x1 == $x2}]
        set fixed [expr {$vertical ? $x1 : $y1}]
        set low   [expr {$vertical ? min($y1, $y2) : min($x1, $x2)}]
        set high  [expr {$vertical ? max($y1, $y2) : max($x1, $x2)}]
        set stops {}
        foreach point [dict keys [dict get $points $level]] {
          lassign $point x y
          if {($vertical ? $x : $y) != $fixed} { continue }
          set along [expr {$vertical ? $y : $x}]
          if {$along >= $low && $along <= $high} { lappend stops $along }
        }
        set keys [lmap along [lsort -integer -unique $stops] { expr {$vertical ? "$level $fixed $along" : "$level $along $fixed"} }]
        for {set i 1} {$i < [llength $keys]} {incr i} {
          eco_link graph [lindex $keys [expr {$i - 1}]] [lindex $keys $i]
        }
        lappend pieces [list $index $keys]
      }
      via {
        lassign $shape - via x y
        eco_link graph "[[$via getBottomLayer] getRoutingLevel] $x $y" "[[$via getTopLayer] getRoutingLevel] $x $y"
      }
    }
  }
  set number 0
  foreach pin $pins {
    set node "pin $number"
    dict set graph $node {}
    foreach box [lindex $pin 1] {
      lassign $box level px0 py0 px1 py1
      if {![dict exists $points $level]} { continue }
      foreach point [dict keys [dict get $points $level]] {
        lassign $point x y
        if {$x >= $px0 && $x <= $px1 && $y >= $py0 && $y <= $py1} { eco_link graph $node "$level $x $y" }
      }
    }
    incr number
  }
  return [list $graph $pieces]
}

# Nodes that a node reaches.
proc eco_reach {graph start} {
  set reached [dict create $start 1]
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach next [dict keys [dict get $graph $node]] {
      if {![dict exists $reached $next]} {
        dict set reached $next 1
        lappend queue $next
      }
    }
  }
  return $reached
}

# The graph less its dead ends: points of degree one that are no pin are
# taken off until none is left, on the given level and below.
proc eco_prune {graph {top_level 99}} {
  set queue {}
  dict for {node next} $graph {
    if {[eco_prunable $node $top_level] && [dict size $next] <= 1} { lappend queue $node }
  }
  while {[llength $queue]} {
    set queue [lassign $queue node]
    if {![dict exists $graph $node]} { continue }
    foreach next [dict keys [dict get $graph $node]] {
      dict unset graph $next $node
      if {[eco_prunable $next $top_level] && [dict size [dict get $graph $next]] <= 1} { lappend queue $next }
    }
    dict unset graph $node
  }
  return $graph
}

proc eco_prunable {node top_level} {
  return [expr {[lindex $node 0] ne "pin" && [lindex $node 0] <= $top_level}]
}

# The shapes that lie between the given nodes, and those that do not. A
# segment that is cut short keeps its own extension at the ends that stay.
proc eco_select {shapes pieces nodes} {
  set kept {}
  set dropped {}
  foreach piece $pieces {
    lassign $piece index keys
    lassign [lindex $shapes $index] - layer x1 y1 ext1 x2 y2 ext2 type rule
    set runs {}
    set run {}
    for {set i 1} {$i < [llength $keys]} {incr i} {
      set a [lindex $keys [expr {$i - 1}]]
      set b [lindex $keys $i]
      if {[dict exists $nodes $a] && [dict exists $nodes $b]} {
        if {![llength $run]} { set run [list $a] }
        lappend run $b
        continue
      }
      if {[llength $run]} { lappend runs $run }
      set run {}
      lappend dropped [list seg $layer {*}[lrange $a 1 2] "" {*}[lrange $b 1 2] "" $type $rule]
    }
    if {[llength $run]} { lappend runs $run }
    if {[llength $runs] == 1 && [llength [lindex $runs 0]] == [llength $keys]} {
      lappend kept [lindex $shapes $index]
      continue
    }
    foreach run $runs {
      set ends {}
      foreach key [list [lindex $run 0] [lindex $run end]] {
        lassign $key - x y
        set ext [expr {"$x $y" eq "$x1 $y1" ? $ext1 : ("$x $y" eq "$x2 $y2" ? $ext2 : "")}]
        lappend ends $x $y $ext
      }
      lappend kept [list seg $layer {*}$ends $type $rule]
    }
  }
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      via {
        lassign $shape - via x y
        set inside [expr {[dict exists $nodes "[[$via getBottomLayer] getRoutingLevel] $x $y"] &&
                          [dict exists $nodes "[[$via getTopLayer] getRoutingLevel] $x $y"]}]
      }
      rect {
        lassign $shape - layer x y
        set inside [dict exists $nodes "[$layer getRoutingLevel] $x $y"]
      }
      default { continue }
    }
    if {$inside} { lappend kept $shape } else { lappend dropped $shape }
  }
  return [list $kept $dropped]
}

# ----------------------------------------------------------------------------
# Trimming
# ----------------------------------------------------------------------------
# Cuts the net's wire back to what joins the pins it still has, less those
# that it gains, on the given level and below. Returns the removed shapes, or
# "whole" where the wire could not be read or does not join the pins that
# stay, so that the caller routes the net again. Given an anchor level, the
# wire also keeps its way to the point at or below that level nearest to
# each pin that the net gains, which is kept in ::eco_anchors. A point within
# a wire's width and spacing of a pin that the net lost is no anchor, for
# that pin now belongs to another net.
proc eco_trim {net gained {top_level 99} {anchor_level 0}} {
  set wire [$net getWire]
  if {[catch {eco_wire_shapes $wire} shapes]} {
    set ::eco_why $shapes
    return whole
  }
  set pins [eco_pin_boxes $net $gained]
  lassign [eco_graph $shapes $pins] graph pieces

  if {[llength $pins] > 1} {
    set reached [eco_reach $graph "pin 0"]
    for {set i 1} {$i < [llength $pins]} {incr i} {
      if {![dict exists $reached "pin $i"]} {
        set ::eco_why "its wire as read does not join the pins that stay"
        return whole
      }
    }
  }

  if {$anchor_level} {
    set number 0
    foreach iterm $gained {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_distance -1
      set dropped [expr {[dict exists $::eco_dropped [$net getName]] ? [dict get $::eco_dropped [$net getName]] : {}}]
      foreach node [dict keys $graph] {
        lassign $node level px py
        if {$level eq "pin" || $level < 2 || $level > $anchor_level} { continue }
        set layer [[ord::get_db_tech] findRoutingLayer $level]
        set reach [expr {[$layer getWidth] + [$layer getSpacing]}]
        set near 0
        foreach box $dropped {
          lassign $box box_level x0 y0 x1 y1
          if {$box_level == $level && $px >= $x0 - $reach && $px <= $x1 + $reach && $py >= $y0 - $reach && $py <= $y1 + $reach} {
            set near 1
          }
        }
        if {$near} { continue }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $node
          set best_distance $distance
        }
      }
      if {$best eq ""} { continue }
      eco_link graph "pin anchor[incr number]" $best
      dict lappend ::eco_anchors [$net getName] $best
    }
  }

  lassign [eco_select $shapes $pieces [eco_prune $graph $top_level]] kept removed
  if {![llength [lsearch -all -inline -not -index 0 $kept rect]]} {
    odb::dbWire_destroy $wire
  } elseif {[llength $removed]} {
    eco_wire_write $wire $kept
  }
  return $removed
}

# Trimmed nets go into the record, and a removed shape above the change's
# top layer is reported with its net and layer.
proc eco_trim_note {net removed top_level} {
  set layers {}
  set above  {}
  foreach shape $removed {
    set name [expr {[lindex $shape 0] eq "via" ? [eco_cut_layer [lindex $shape 1]] : [[lindex $shape 1] getName]}]
    lappend layers $name
    if {[eco_shape_level $shape] > $top_level} { lappend above $name }
  }
  set layers [lsort -unique $layers]
  set above  [lsort -unique $above]
  dict set ::eco_trimmed [$net getName] [list [llength $removed] $layers]
  if {![llength $removed]} {
    eco_note "[$net getName]: keeps its wires"
    return
  }
  eco_note "[$net getName]: [llength $removed] shapes of its lost branch removed on [join $layers {, }]"
  if {[llength $above]} {
    dict set ::eco_above [$net getName] $above
    eco_note "[$net getName]: its lost branch lies above the change's layers, on [join $above {, }]"
  }
}

# ----------------------------------------------------------------------------
# Setting wire aside
# ----------------------------------------------------------------------------
# The router routes a net anew if it has wire above the top layer of the
# route, and otherwise takes a new branch to the nearest metal of its net. A
# net that gains a pin and has wire above the change's layers therefore
# keeps, for the route, only the part at or below them that joins some of
# its pins and lies nearest to the new pins. The rest of its wire and the
# pins on it go to a net of their own, held with the others, and come back
# after the route.
proc eco_move_iterm {iterm net} {
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $marked { $object setDoNotTouch 1 }
}

# A port of the net for the route only, so that the router takes the wire
# that reaches it for no dead end.
set ::eco_ports {}
proc eco_port {net layer x0 y0 x1 y1} {
  set port [odb::dbBTerm_create $net "eco_port_[incr ::eco_rest]"]
  $port setIoType INOUT
  set bpin [odb::dbBPin_create $port]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  lappend ::eco_ports $port
}

# The points that a net keeps its wire to for the pins that it gains stand
# as ports, a wire width square, until the route has joined them.
proc eco_anchor_ports {net anchors} {
  set tech [ord::get_db_tech]
  foreach anchor $anchors {
    lassign $anchor level x y
    set layer [$tech findRoutingLayer $level]
    set half [expr {[$layer getWidth] / 2}]
    eco_port $net $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
}

# Returns the net that holds the rest, or "" where nothing is set aside.
proc eco_set_aside {net gained top_level} {
  if {[llength [lsearch -all -not -glob [lmap bterm [$net getBTerms] { $bterm getName }] eco_port_*]]} { return "" }
  set shapes [eco_wire_shapes [$net getWire]]
  set low [lmap shape $shapes { expr {[eco_shape_level $shape] <= $top_level ? $shape : [continue]} }]
  if {[llength $low] == [llength $shapes]} { return "" }
  set pins [eco_pin_boxes $net $gained]
  lassign [eco_graph $low $pins] graph pieces

  # The part of the wire with a pin on it that lies nearest to the new pins
  set x 0
  set y 0
  foreach iterm $gained {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $gained]}]
  set y [expr {$y / [llength $gained]}]
  set best {}
  set best_distance -1
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set part [eco_reach $graph "pin $i"]
    foreach node [dict keys $part] {
      if {[lindex $node 0] eq "pin"} { continue }
      lassign $node - px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $part
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} { return "" }

  # The kept part ends at the vias that climb to the rest. The router cuts
  # an end that leads to no pin, so each of those vias stands, for the route,
  # as a port of the net the size of its cut on its lower metal, and stays
  # out of either net.
  lassign [eco_select $low $pieces $best] kept -
  set loose {}
  set stacked {}
  set rest {}
  foreach shape $shapes {
    if {[lsearch -exact $kept $shape] >= 0} { continue }
    lassign $shape kind via x y
    if {$kind eq "via" && [dict exists $best "[[$via getBottomLayer] getRoutingLevel] $x $y"]} {
      lappend loose $shape
    } else {
      lappend rest $shape
    }
  }

  # A via stacked on such a via goes with it, where no wire of the rest
  # meets it, for the rest's metal there would be below the rule's area.
  set tops [lmap shape $loose { lassign $shape - via x y; list [[$via getTopLayer] getRoutingLevel] $x $y }]
  while {[llength $tops]} {
    set tops [lassign $tops node]
    lassign $node level x y
    set wired 0
    foreach shape $rest {
      lassign $shape kind layer x1 y1 - x2 y2
      if {$kind eq "seg" && [$layer getRoutingLevel] == $level &&
          $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        set wired 1
        break
      }
    }
    if {$wired} { continue }
    foreach shape $rest {
      lassign $shape kind via vx vy
      if {$kind ne "via" || $vx != $x || $vy != $y || [[$via getBottomLayer] getRoutingLevel] != $level} { continue }
      lappend stacked $shape
      lappend tops [list [[$via getTopLayer] getRoutingLevel] $x $y]
    }
    set rest [lmap shape $rest { expr {[lsearch -exact $stacked $shape] < 0 ? $shape : [continue]} }]
  }

  set block [ord::get_db_block]
  foreach shape $loose {
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] ne "CUT"} { continue }
      eco_port $net [$via getBottomLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
  set other [odb::dbNet_create $block "eco_rest_[incr ::eco_rest]"]
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[dict exists $best "pin $i"]} { continue }
    set object [lindex $pins $i 0]
    if {[string match *dbBTerm $object]} {
      set ::eco_ports [lsearch -all -inline -not -exact $::eco_ports $object]
      odb::dbBTerm_destroy $object
    } else {
      eco_move_iterm $object $other
    }
  }
  eco_wire_write [$net getWire] $kept
  eco_wire_write [odb::dbWire_create $other] $rest
  $other setSpecial
  set ::eco_loose([$net getName]) [concat $loose $stacked]

  eco_note [format "%s: new branches join its wire at or below the change's layers, %.1f um from the new pins; %d pins and %d shapes set aside for the route" \
    [$net getName] [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}] \
    [llength [$other getITerms]] [expr {[llength $rest] + [llength $loose] + [llength $stacked]}]]
  return $other
}

# The loose shapes go back where the route left no shape of the net over
# them, and the rest with them.
proc eco_take_back {net other} {
  foreach iterm [$other getITerms] { eco_move_iterm $iterm $net }
  set shapes [expr {[$net getWire] eq "NULL" ? {} : [eco_wire_shapes [$net getWire]]}]
  set back {}
  foreach shape $::eco_loose([$net getName]) {
    if {[lsearch -exact $shapes $shape] >= 0} { continue }
    if {[lindex $shape 0] ne "seg"} {
      lappend back $shape
      continue
    }
    lappend back {*}[eco_uncovered $shape $shapes]
  }
  set wire [expr {[$net getWire] eq "NULL" ? [odb::dbWire_create $net] : [$net getWire]}]
  eco_wire_write $wire [concat $shapes $back [eco_wire_shapes [$other getWire]]]
  odb::dbNet_destroy $other
}

# The parts of a segment that no segment of a list on its layer and line
# covers.
proc eco_uncovered {segment shapes} {
  lassign $segment - layer x1 y1 ext1 x2 y2 ext2 type rule
  set vertical [expr {$x1 == $x2}]
  set fixed [expr {$vertical ? $x1 : $y1}]
  set low   [expr {$vertical ? min($y1, $y2) : min($x1, $x2)}]
  set high  [expr {$vertical ? max($y1, $y2) : max($x1, $x2)}]
  set free [list [list $low $high]]
  foreach shape $shapes {
    lassign $shape kind other a1 b1 - a2 b2
    if {$kind ne "seg" || $other ne $layer || ($a1 == $a2) != $vertical} { continue }
    if {($vertical ? $a1 : $b1) != $fixed} { continue }
    set from [expr {$vertical ? min($b1, $b2) : min($a1, $a2)}]
    set to   [expr {$vertical ? max($b1, $b2) : max($a1, $a2)}]
    set next {}
    foreach span $free {
      lassign $span start end
      if {$to <= $start || $from >= $end} {
        lappend next $span
        continue
      }
      if {$from > $start} { lappend next [list $start $from] }
      if {$to < $end} { lappend next [list $to $end] }
    }
    set free $next
  }
  set parts {}
  foreach span $free {
    set ends {}
    foreach along $span {
      set x [expr {$vertical ? $fixed : $along}]
      set y [expr {$vertical ? $along : $fixed}]
      set ext [expr {"$x $y" eq "$x1 $y1" ? $ext1 : ("$x $y" eq "$x2 $y2" ? $ext2 : "")}]
      lappend ends $x $y $ext
    }
    lappend parts [list seg $layer {*}$ends $type $rule]
  }
  return $parts
}

# Shapes of the touched nets above the change's layers, by net.
proc eco_upper_shapes {top_level} {
  set block [ord::get_db_block]
  set upper {}
  foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    foreach shape [eco_wire_shapes [$net getWire]] {
      if {[eco_shape_level $shape] > $top_level} { dict lappend upper $name $shape }
    }
  }
  return $upper
}

# ----------------------------------------------------------------------------
# Violation reports
# ----------------------------------------------------------------------------
# The entries of a report, and the objects that one names in its srcs line.
proc eco_report_read {path} {
  if {![file exists $path]} { return {} }
  set file [open $path]
  set text [read $file]
  close $file
  return [lrange [split [string map [list "violation type:" "\x01violation type:"] $text] "\x01"] 1 end]
}

proc eco_report_sources {entry} {
  if {![regexp {srcs:([^\n]*)} $entry -> sources]} { return {} }
  return [string trim $sources]
}

proc eco_report_write {path entries} {
  set file [open $path w]
  puts -nonewline $file [join $entries ""]
  close $file
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A net that lost a pin loses its wires and is routed again, or with
# ECO_KEEP_BRANCHES=1 only the branch to that pin. A net that only gained a
# pin keeps its wires, and the router adds the branch to the new pin. Cells,
# fill and every other wire stay.
proc eco_route {bottom top drc {change_layers {}}} {
  set block [ord::get_db_block]
  set keep [expr {$::eco_keep_branches && [llength $change_layers]}]
  if {$keep} {
    lassign $change_layers - change_top
    set top_level [[[ord::get_db_tech] findLayer $change_top] getRoutingLevel]
  }
  set gained {}
  foreach pair $::eco_gained {
    lassign $pair name iterm
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} { dict lappend gained $name $iterm }
  }
  foreach name $::eco_lost {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    if {$keep} {
      set removed [eco_trim $net [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}] 99 $top_level]
      if {$removed ne "whole"} {
        eco_trim_note $net $removed $top_level
        if {[dict exists $::eco_anchors $name]} { eco_anchor_ports $net [dict get $::eco_anchors $name] }
        continue
      }
      eco_note "$name: $::eco_why, routed again whole"
      set above {}
      if {[catch {eco_wire_shapes [$net getWire]} shapes]} { set shapes {} }
      foreach shape $shapes {
        if {[eco_shape_level $shape] <= $top_level} { continue }
        lappend above [expr {[lindex $shape 0] eq "via" ? [eco_cut_layer [lindex $shape 1]] : [[lindex $shape 1] getName]}]
      }
      if {[llength $above]} { dict set ::eco_above $name [lsort -unique $above] }
    }
    odb::dbWire_destroy [$net getWire]
  }

  # The detailed route keeps to the change's layers. It would route anew a
  # net with wire above them, so a touched net that gains no pin is held with
  # the others, and one that gains a pin has that wire set aside.
  set aside {}
  set idle {}
  set route_top $top
  if {$keep} {
    set route_top $change_top
    set upper_before [eco_upper_shapes $top_level]
    foreach name $::eco_touched {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $upper_before $name]} { continue }
      if {![dict exists $gained $name]} {
        lappend idle $net
        continue
      }
      set other [eco_set_aside $net [dict get $gained $name] $top_level]
      if {$other eq ""} {
        eco_note "$name: its wire above $change_top cannot be set aside, so the route keeps the design's layers"
        set route_top $top
        continue
      }
      dict set aside $name $other
    }
  }
  set routed {}
  foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { dict set routed $name [eco_wire_shapes [$net getWire]] }
  }
  global_route -end_incremental

  # The router moves neighbours to clear its own faults, so every other
  # signal net is marked special for the detailed route: its wires then stand
  # as fixed shapes. The marks are taken off afterwards.
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || ([lsearch -exact $::eco_touched [$net getName]] >= 0 && [lsearch -exact $idle $net] < 0)} { continue }
    if {[$net getWire] eq "NULL"} { continue }
    $net setSpecial
    lappend held $net
  }
  eco_note "[llength $held] nets held during the detailed route"
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $route_top -droute_time_limit 1800 \
    -output_drc $drc
  foreach net $held { $net clearSpecial }
  if {!$keep} {
    eco_faults_left [eco_mend_faults $bottom $top $drc 99] $drc
    return
  }
  foreach port $::eco_ports { odb::dbBTerm_destroy $port }
  set ::eco_ports {}

  # The set-aside parts exist only during the route, and their ends at the
  # vias that stood out can fall below the area rule there. Violations of
  # theirs alone go to a report of their own; the check after the route
  # covers the joined nets.
  if {[dict size $aside]} {
    set own {}
    set apart {}
    foreach entry [eco_report_read $drc] {
      set sources [eco_report_sources $entry]
      if {[llength $sources] && [llength [lsearch -all -not -glob $sources net:eco_rest_*]] == 0} {
        lappend apart $entry
      } else {
        lappend own $entry
      }
    }
    eco_report_write $drc $own
    eco_report_write [file rootname $drc].aside.drc $apart
    eco_note "[llength $apart] violations of the set-aside parts alone during the route"
  }

  dict for {name other} $aside { eco_take_back [$block findNet $name] $other }

  # The router does not count its faults against cells and blocks. A net that
  # the route left in such a fault on the change's layers alone goes again,
  # from the wire that it had, over the design's layers.
  if {$route_top ne $top} {
    drt::check_drc -output_file $drc.check
    set file [open $drc.check]
    set again {}
    foreach line [split [read $file] "\n"] {
      foreach word [lrange [split [string trim $line]] 1 end] {
        if {[string match net:* $word] && [lsearch -exact $::eco_touched [string range $word 4 end]] >= 0} {
          lappend again [string range $word 4 end]
        }
      }
    }
    close $file
    file delete $drc.check
    set again [lsort -unique [lmap name $again { expr {[dict exists $aside $name] ? [continue] : $name} }]]
    if {[llength $again]} {
      set held {}
      foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact $again [$net getName]] >= 0 || [$net getWire] eq "NULL"} { continue }
        $net setSpecial
        lappend held $net
      }
      foreach name $again {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {[dict exists $routed $name]} { eco_wire_write [odb::dbWire_create $net] [dict get $routed $name] }
        eco_note "$name: routed again over the design's layers, since the route on the change's layers left a fault"
      }
      detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit 1800 \
        -output_drc $drc.again
      foreach net $held { $net clearSpecial }

      # The first route's violations of these nets give way to the second's.
      set own {}
      foreach entry [eco_report_read $drc] {
        set names [lmap source [eco_report_sources $entry] { string range $source 4 end }]
        if {![llength [lmap name $again { expr {[lsearch -exact $names $name] >= 0 ? 1 : [continue]} }]]} { lappend own $entry }
      }
      eco_report_write $drc [concat $own [eco_report_read $drc.again]]
      file delete $drc.again
    }
  }

  # The router may leave short dead ends where it met the ports that stood
  # for the set-aside wire or the anchors; they are cut back as a lost
  # branch is.
  foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { continue }
    set removed [eco_trim $net {} $top_level]
    if {$removed eq "whole"} {
      eco_note "$name: after the route, $::eco_why"
    } elseif {[llength $removed]} {
      eco_note "$name: [llength $removed] dead-end shapes that the route left are removed"
    }
  }
  set left [eco_mend_faults $bottom $top $drc $top_level]
  set upper_after [eco_upper_shapes $top_level]
  foreach name $::eco_touched {
    set before [expr {[dict exists $upper_before $name] ? [lsort [dict get $upper_before $name]] : {}}]
    set after  [expr {[dict exists $upper_after $name] ? [lsort [dict get $upper_after $name]] : {}}]
    if {$before ne $after} {
      set layers {}
      foreach shape [concat $before $after] {
        if {[lsearch -exact $before $shape] < 0 || [lsearch -exact $after $shape] < 0} {
          lappend layers [expr {[lindex $shape 0] eq "via" ? [eco_cut_layer [lindex $shape 1]] : [[lindex $shape 1] getName]}]
        }
      }
      set layers [lsort -unique $layers]
      eco_note "$name: the route changed its wire above $change_top, on [join $layers {, }]"
      dict set ::eco_routed_above $name $layers
    }
  }
  eco_faults_left $left $drc
}

# ----------------------------------------------------------------------------
# Faults after the route
# ----------------------------------------------------------------------------
# The router drops a net's patches where it routes the net again, and the
# loose vias and set-aside wire that come back after the route were not
# there for it to see. A new branch can so end beside another net's line end
# where a rule fails, such as M4's corner spacing. The whole layout is
# therefore checked after the route. The change's nets that the faults name
# are routed again together, over the design's layers and with every other
# net held, so that the router mends its own faults on them. A net whose
# wire above the change's layers that route alters gets its first wire back
# and is not tried again. ECO_MEND_ROUNDS bounds the rounds; the faults that
# are left are returned.
set ::eco_mend_rounds [expr {[info exists ::env(ECO_MEND_ROUNDS)] ? $::env(ECO_MEND_ROUNDS) : 3}]

# A fault counts where it names a signal net. The router's check also reads
# the grid's straps over a macro's obstructions as shorts; the change alters
# neither, and the revision's layout has them too.
proc eco_check {path} {
  drt::check_drc -output_file $path
  set block [ord::get_db_block]
  set entries {}
  set other 0
  foreach entry [eco_report_read $path] {
    set signal 0
    foreach source [eco_report_sources $entry] {
      if {![string match net:* $source]} { continue }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} { set signal 1 }
    }
    if {$signal} { lappend entries $entry } else { incr other }
  }
  file delete $path
  if {$other} { eco_note "$other faults of the check name no signal net, so they are not the change's" }
  return $entries
}

proc eco_upper_of {shapes top_level} {
  return [lsort [lmap shape $shapes { expr {[eco_shape_level $shape] > $top_level ? $shape : [continue]} }]]
}

proc eco_mend_faults {bottom top drc top_level} {
  set block [ord::get_db_block]
  set stuck {}
  for {set round 1} {1} {incr round} {
    set entries [eco_check $drc.check]
    if {![llength $entries] || $round > $::eco_mend_rounds} { return $entries }
    set free {}
    foreach entry $entries {
      foreach source [eco_report_sources $entry] {
        set name [string range $source 4 end]
        if {[string match net:* $source] && [lsearch -exact $::eco_touched $name] >= 0 &&
            [lsearch -exact $stuck $name] < 0} {
          lappend free $name
        }
      }
    }
    set free [lsort -unique $free]
    eco_note "round $round after the route: [llength $entries] faults, the change's nets among them: [expr {[llength $free] ? [join $free {, }] : {none}}]"
    if {![llength $free]} { return $entries }
    set before {}
    foreach name $free {
      set net [$block findNet $name]
      dict set before $name [expr {[$net getWire] eq "NULL" ? {} : [eco_wire_shapes [$net getWire]]}]
    }
    set held {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [lsearch -exact $free [$net getName]] >= 0 || [$net getWire] eq "NULL"} { continue }
      $net setSpecial
      lappend held $net
    }
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit 1800 \
      -output_drc $drc.mend
    foreach net $held { $net clearSpecial }
    file delete $drc.mend
    foreach name $free {
      set net [$block findNet $name]
      set after [expr {[$net getWire] eq "NULL" ? {} : [eco_wire_shapes [$net getWire]]}]
      if {[eco_upper_of [dict get $before $name] $top_level] eq [eco_upper_of $after $top_level]} {
        eco_note "$name: routed again to mend the faults that named it"
        continue
      }
      eco_note "$name: the route that was to mend its faults altered its wire above the change's layers, so it keeps its wire"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      eco_wire_write [odb::dbWire_create $net] [dict get $before $name]
      lappend stuck $name
    }
  }
}

# Faults that are left stop the stage, listed in the route's report folder.
proc eco_faults_left {entries drc} {
  if {![llength $entries]} {
    eco_note "no faults after the route"
    return
  }
  set path [file rootname $drc].left.drc
  eco_report_write $path $entries
  error "eco: [llength $entries] faults are left after the route, listed in $path"
}

proc eco_write_record {path} {
  set file [open $path w]
  puts $file "# spares used"
  foreach name $::eco_used { puts $file "spare $name" }
  puts $file [expr {$::eco_keep_branches ? "# nets whose pins changed" : "# nets whose pins changed; those that lost a pin lost their wires"}]
  foreach name $::eco_touched {
    puts $file "net $name[expr {[lsearch -exact $::eco_lost $name] >= 0 ? " lost" : ""}]"
  }
  if {$::eco_keep_branches} {
    puts $file "# nets that lost a pin keep their wires but for the lost branch; shapes removed and their layers"
    dict for {name figures} $::eco_trimmed { puts $file "trim $name [lindex $figures 0] [join [lindex $figures 1]]" }
    puts $file "# layers above the change's own that a removed branch or the route altered"
    dict for {name layers} $::eco_above { puts $file "above $name removed [join $layers]" }
    dict for {name layers} $::eco_routed_above { puts $file "above $name routed [join $layers]" }
  }
  puts $file "# edits"
  foreach line $::eco_log { puts $file "log $line" }
  close $file
}
