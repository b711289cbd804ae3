# ============================================================================
# spare_pins.tcl : reach of spare cell pins on a routed layout
# ============================================================================
# A spare pin is reachable when at least one of the access points that the
# router's pin_access finds for it is open. An access point is open when
#   1. the access via that the router gives it (VIA12 here) stands clear of
#      every shape of another net on each of its layers by that layer's
#      minimum spacing, and
#   2. the via's top pad can leave, either by a wire of one track pitch along
#      the layer's direction to either side or by a stacked via to the next
#      layer, both clear in the same way.
# Other nets are routed and special wires, every pin and obstruction of the
# other cells, and blockages. The spare's own cell is left to pin_access,
# which already judged the access points against it. The cluster's tie net
# is not counted either: a change that takes a spare moves at least one of
# its inputs off that net, and the metal-only stage then destroys and routes
# again every net that lost a pin. A flop's clock and any pin that a change
# has already wired stay on their nets and are not checked.

set db_path  $::env(SPARE_PINS_DB)
set report   $::env(SPARE_PINS_REPORT)
set label    [expr {[info exists ::env(SPARE_PINS_LABEL)] ? $::env(SPARE_PINS_LABEL) : [file tail $db_path]}]

if {![file exists $db_path]} {
  puts "FAIL  $label: no database $db_path"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set bin   1000

# ----------------------------------------------------------------------------
# Spare pins
# ----------------------------------------------------------------------------
set pins {}
set probes 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} { continue }
  if {$kind eq "tielox1"} { continue }
  set tie spare_${cluster}_tie
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] ne $tie} { continue }

    # pin_access passes over a pin without a net, so an open output gets
    # a net of its own for this session, which is never saved
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block spare_pins_probe_[incr probes]]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    lappend pins [list $inst $iterm $cluster [$net getName]]
  }
}
if {[llength $pins] == 0} {
  puts "FAIL  $label: no spare pins in $db_path"
  exit 1
}

pin_access

# ----------------------------------------------------------------------------
# Windows around the clusters
# ----------------------------------------------------------------------------
# Shapes are kept only in the bins that a spare cell touches, grown by a
# margin wider than any test below.
proc bin_range {x0 y0 x1 y1} {
  return [list [expr {$x0 / $::bin}] [expr {$y0 / $::bin}] [expr {$x1 / $::bin}] [expr {$y1 / $::bin}]]
}

set margin 200
array set wanted {}
foreach entry $pins {
  set box [[lindex $entry 0] getBBox]
  lassign [bin_range [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                     [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] bx0 by0 bx1 by1
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} { set wanted($bx,$by) 1 }
  }
}

# ----------------------------------------------------------------------------
# Shapes of the layout
# ----------------------------------------------------------------------------
set checked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 3} { lappend checked_layers [$layer getName] }
  if {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL" \
      && [[$layer getUpperLayer] getRoutingLevel] <= 3} { lappend checked_layers [$layer getName] }
}

array set shapes {}
proc add_shape {layer x0 y0 x1 y1 owner} {
  if {[lsearch -exact $::checked_layers $layer] < 0} { return }
  lassign [bin_range $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      if {[info exists ::wanted($bx,$by)]} {
        lappend ::shapes($layer,$bx,$by) [list $x0 $y0 $x1 $y1 $owner]
      }
    }
  }
}

proc add_via {via x y owner} {
  foreach box [$via getBoxes] {
    add_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
  }
}

# routed wires
set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set owner "net [$net getName]"
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      add_via $via $x $y $owner
    } else {
      add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $owner
    }
  }
}

# special wires
foreach net [$block getNets] {
  set owner "net [$net getName]"
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          add_shape [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax] $owner
        }
      } else {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}

# pins and obstructions of cells
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lassign [bin_range [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
  set near 0
  for {set bx $bx0} {$bx <= $bx1 && !$near} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      if {[info exists wanted($bx,$by)]} { set near 1; break }
    }
  }
  if {!$near} { continue }
  set owner "cell [$inst getName]"
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
    }
  }
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL"} { continue }
    set rect [$obstruction getBox]
    $transform apply $rect
    add_shape [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
  }
}

# blockages
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL"} { continue }
  add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
}

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
# The first other owner whose shape comes within the layer's spacing of the
# box, or an empty string.
proc blocker {layer x0 y0 x1 y1 ignored} {
  set space [[$::tech findLayer $layer] getSpacing]
  set x0 [expr {$x0 - $space}]
  set y0 [expr {$y0 - $space}]
  set x1 [expr {$x1 + $space}]
  set y1 [expr {$y1 + $space}]
  lassign [bin_range $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
  for {set bx $bx0} {$bx <= $bx1} {incr bx} {
    for {set by $by0} {$by <= $by1} {incr by} {
      if {![info exists ::shapes($layer,$bx,$by)]} { continue }
      foreach entry $::shapes($layer,$bx,$by) {
        lassign $entry sx0 sy0 sx1 sy1 owner
        if {$sx0 >= $x1 || $sx1 <= $x0 || $sy0 >= $y1 || $sy1 <= $y0} { continue }
        if {[lsearch -exact $ignored $owner] >= 0} { continue }
        return "$owner on $layer"
      }
    }
  }
  return ""
}

proc via_blocker {via x y ignored} {
  foreach box [$via getBoxes] {
    set found [blocker [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $ignored]
    if {$found ne ""} { return $found }
  }
  return ""
}

# The library's default via from a routing layer to the one above.
proc via_up {layer} {
  foreach via [$::tech getVias] {
    if {[$via getBottomLayer] eq $layer && [$via isDefault]} { return $via }
  }
  foreach via [$::tech getVias] {
    if {[$via getBottomLayer] eq $layer} { return $via }
  }
  return NULL
}

# Blockers of the pad's ways out, or an empty list if one is clear.
proc exit_blockers {layer x y ignored} {
  set half  [expr {[$layer getWidth] / 2}]
  set pitch [$layer getPitch]
  set name  [$layer getName]
  set found {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set stubs [list [list [expr {$x - $pitch}] [expr {$y - $half}] $x [expr {$y + $half}]] \
                    [list $x [expr {$y - $half}] [expr {$x + $pitch}] [expr {$y + $half}]]]
  } else {
    set stubs [list [list [expr {$x - $half}] [expr {$y - $pitch}] [expr {$x + $half}] $y] \
                    [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $pitch}]]]
  }
  foreach stub $stubs {
    set hit [blocker $name {*}$stub $ignored]
    if {$hit eq ""} { return {} }
    lappend found $hit
  }
  set up [via_up $layer]
  if {$up ne "NULL"} {
    set hit [via_blocker $up $x $y $ignored]
    if {$hit eq ""} { return {} }
    lappend found $hit
  }
  return $found
}

# ----------------------------------------------------------------------------
# Access points
# ----------------------------------------------------------------------------
set rows {}
set shut {}
foreach entry $pins {
  lassign $entry inst iterm cluster net_name
  set name      [$inst getName]/[[$iterm getMTerm] getName]
  set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
  set ignored   [list "cell [$inst getName]" "net $net_name" "net spare_${cluster}_tie"]
  lassign [$inst getLocation] origin_x origin_y
  set points    [$iterm getAccessPoints]
  set open      0
  set blockers  {}
  foreach point $points {
    # Points count from the placed cell's lower left corner, in its own
    # orientation, so each must land on the pin.
    lassign [$point getPoint] px py
    set x [expr {$origin_x + $px}]
    set y [expr {$origin_y + $py}]
    set inside 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {$layer eq [$point getLayer] && [$rect xMin] <= $x && $x <= [$rect xMax] \
          && [$rect yMin] <= $y && $y <= [$rect yMax]} { set inside 1 }
    }
    if {!$inside} {
      puts "FAIL  $label: access point ($x, $y) of $name lies off its pin"
      exit 1
    }

    set vias [lindex [$point getVias] 0]
    if {[lsearch -exact [$point getAccesses] UP] < 0 || [llength $vias] == 0} {
      lappend blockers "no via"
      continue
    }
    set via [lindex $vias 0]
    set hit [via_blocker $via $x $y $ignored]
    if {$hit ne ""} {
      lappend blockers $hit
      continue
    }
    set hits [exit_blockers [$via getTopLayer] $x $y $ignored]
    if {[llength $hits] > 0} {
      lappend blockers "pad: [join [lsort -unique $hits] {, }]"
      continue
    }
    incr open
  }
  set status [expr {$open > 0 ? "open" : "SHUT"}]
  lappend rows [list $name $direction [llength $points] $open $status [lsort -unique $blockers]]
  if {$open == 0} { lappend shut [lindex $rows end] }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report]
set out [open $report w]
puts $out "# $label: $db_path"
puts $out [format "%-32s %-7s %6s %6s  %-6s %s" pin dir points open status blockers]
foreach row $rows {
  lassign $row name direction count open status found
  puts $out [format "%-32s %-7s %6d %6d  %-6s %s" $name $direction $count $open $status [join $found {; }]]
}

set inputs  [llength [lsearch -all -index 1 $rows input]]
set outputs [llength [lsearch -all -index 1 $rows output]]
set points  [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 2 }]]
set opened  [tcl::mathop::+ 0 {*}[lmap row $rows { lindex $row 3 }]]
set fewest  [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 3 }]]
set single  [llength [lsearch -all -index 3 -integer $rows 1]]
set summary [format "%s: %d spare pins (%d inputs, %d outputs), %d access points, %d open, %d pins with one open point, %d shut in" \
  $label [llength $rows] $inputs $outputs $points $opened $single [llength $shut]]
puts $out "\n$summary"
close $out

foreach row $shut {
  lassign $row name direction count open status found
  puts [format "SHUT  %s (%s): none of %d access points open; %s" $name $direction $count [join $found {; }]]
}
if {[llength $shut] > 0} {
  puts "FAIL  $summary"
  exit 1
}
puts "PASS  $summary"
