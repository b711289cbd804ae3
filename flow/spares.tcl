# ============================================================================
# spares.tcl : spare cell clusters for metal-only changes
# ============================================================================

# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------
set ::spare_flavour ASAP7_75t_L
set ::spare_tie     TIELOx1
set ::spare_cells {
  INVx2    2
  BUFx4    1
  NAND2x1  2
  NOR2x1   2
  NAND3x1  1
  NOR3x1   1
  AOI21x1  1
  OAI21x1  1
  AOI22x1  1
  OAI22x1  1
  XOR2x1   1
  SDFHx1   2
}
set ::spare_rows 3

# ----------------------------------------------------------------------------
# Rows near a point
# ----------------------------------------------------------------------------
# The row segment nearest to a point, and the point moved onto it so that a
# cluster row of the given width fits. A point in a macro or in a row cut
# beside one lands on the nearest row area.
proc spare_snap {block x y width} {
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {[$box xMin] + $width / 2}]
    set high [expr {[$box xMax] - $width / 2}]
    if {$low > $high} { continue }
    set column [expr {min(max($x, $low), $high)}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($column - $x) + abs($middle - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $column $middle]
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no row holds [expr {$width / 1000.0}] um" }
  return $best
}

# The rows that hold a span around x, nearest to y first.
proc spare_rows_at {block x y width count} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x - $width / 2 || [$box xMax] < $x + $width / 2} { continue }
    lappend found [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Each point gets one cluster. The cells stand in a few rows around the
# point, their inputs on the cluster's tie net, the flops' clock on the given
# net and every output open. The next detailed placement legalizes them.
proc spare_insert {block points clock_net} {
  set db [ord::get_db]
  set tie_master [$db findMaster "${::spare_tie}_$::spare_flavour"]
  set cells [list [list $tie_master [string tolower $::spare_tie] 0 [$tie_master getWidth]]]
  foreach {kind count} $::spare_cells {
    set master [$db findMaster "${kind}_$::spare_flavour"]
    if {$master eq "NULL"} { error "spares: no master ${kind}_$::spare_flavour" }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master [string tolower $kind] $index [$master getWidth]]
    }
  }
  set widths [lmap cell $cells { lindex $cell 3 }]
  set row_width [expr {[tcl::mathop::+ {*}$widths] / $::spare_rows + [tcl::mathfunc::max {*}$widths]}]

  set cluster 0
  set kept {}
  foreach point $points {
    lassign $point x y
    set prefix [format "spare_%02d" $cluster]
    lassign [spare_snap $block $x $y $row_width] column middle
    set rows [spare_rows_at $block $column $middle $row_width $::spare_rows]

    # widest cells first, each into the emptiest row
    set fill [lrepeat [llength $rows] 0]
    set members [lrepeat [llength $rows] {}]
    foreach cell [lsort -integer -decreasing -index 3 $cells] {
      set emptiest 0
      for {set index 1} {$index < [llength $fill]} {incr index} {
        if {[lindex $fill $index] < [lindex $fill $emptiest]} { set emptiest $index }
      }
      lset fill $emptiest [expr {[lindex $fill $emptiest] + [lindex $cell 3]}]
      lset members $emptiest end+1 $cell
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend kept ${prefix}_tie
    foreach row $rows row_fill $fill row_members $members {
      set box  [$row getBBox]
      set step [[$row getSite] getWidth]
      set left [expr {[$box xMin] + ($column - $row_fill / 2 - [$box xMin]) / $step * $step}]
      foreach cell $row_members {
        lassign $cell master kind index width
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus PLACED
        incr left $width

        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isOutputSignal]} {
            if {$master eq $tie_master} { $iterm connect $tie_net }
          } elseif {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        if {![string match sdf* $kind]} { lappend kept [$inst getName] }
        if {$master eq $tie_master} {
          odb::dbIntProperty_create $inst spare_x $x
          odb::dbIntProperty_create $inst spare_y $y
        }
      }
    }
    incr cluster
  }

  # Timing repair would size or remove gates without loads, so the gates, the
  # tie cells and the tie nets are held. Under the top's fanout limit of 24 a
  # free tie net lost its flop pins behind a buffer. The flops are left free,
  # because the tree builder refuses a dont_touch sink.
  global_connect
  set_dont_touch $kept
  puts [format "spares: %d clusters of %d cells, flops on %s" $cluster [llength $cells] [$clock_net getName]]
}

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
# Every spare by name, as {instance cluster kind unused}. A spare is unused
# while every input but a flop's clock is on its cluster's tie net.
proc spare_list {block} {
  set tie [string tolower $::spare_tie]
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} { continue }
    if {$kind eq $tie} { continue }
    set unused 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_tie"} { set unused 0 }
    }
    lappend found [list $inst $cluster $kind $unused]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Count and area by kind, then each cluster's point, the centre of its cells
# and the farthest cell from the point, in um.
proc spare_report {block path} {
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  array unset count
  array unset area
  array unset unused
  array unset cluster_cells
  set held 0
  set free_flops 0
  set tie [string tolower $::spare_tie]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} { continue }
    set master [$inst getMaster]
    incr count($kind)
    set area($kind) [expr {[info exists area($kind)] ? $area($kind) : 0.0}]
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / $units / $units}]
    lappend cluster_cells($cluster) $inst
    if {[string match sdf* $kind]} {
      if {![$inst isDoNotTouch]} { incr free_flops }
    } elseif {[$inst isDoNotTouch]} {
      incr held
    }
  }
  foreach entry [spare_list $block] {
    lassign $entry inst cluster kind is_unused
    if {$is_unused} { incr unused($kind) }
  }

  set out [open $path w]
  puts $out [format "%-12s %6s %6s %10s" kind cells unused "area um2"]
  set cells 0
  set total 0.0
  foreach kind [lsort [array names count]] {
    set free [expr {$kind eq $tie ? "-" : ([info exists unused($kind)] ? $unused($kind) : 0)}]
    puts $out [format "%-12s %6d %6s %10.3f" $kind $count($kind) $free $area($kind)]
    incr cells $count($kind)
    set total [expr {$total + $area($kind)}]
  }
  puts $out [format "%-12s %6d %6s %10.3f" total $cells "" $total]
  set held_nets 0
  foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_tie$} [$net getName]] && [$net isDoNotTouch]} { incr held_nets }
  }
  puts $out [format "dont_touch   %d gates and tie cells, %d tie nets held, %d flops free" $held $held_nets $free_flops]
  puts $out ""

  puts $out [format "%-8s %16s %16s %9s %9s %7s" cluster point centre offset farthest placed]
  set worst 0.0
  set sum 0.0
  set clusters [lsort -integer [lmap name [array names cluster_cells] { scan $name %d }]]
  foreach number $clusters {
    set name [format %02d $number]
    set x_sum 0.0
    set y_sum 0.0
    set farthest 0.0
    set placed 0
    set point ""
    foreach inst $cluster_cells($name) {
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set x_sum [expr {$x_sum + $cx}]
      set y_sum [expr {$y_sum + $cy}]
      if {[$inst isPlaced]} { incr placed }
      if {[odb::dbIntProperty_find $inst spare_x] ne "NULL"} {
        set point [list [[odb::dbIntProperty_find $inst spare_x] getValue] [[odb::dbIntProperty_find $inst spare_y] getValue]]
      }
    }
    set members [llength $cluster_cells($name)]
    set cx [expr {$x_sum / $members}]
    set cy [expr {$y_sum / $members}]
    if {$point eq ""} {
      puts $out [format "%-8s %16s %7.2f %7.2f %9s %9s %3d/%-3d" $name "none" \
        [expr {$cx / $units}] [expr {$cy / $units}] - - $placed $members]
      continue
    }
    lassign $point px py
    foreach inst $cluster_cells($name) {
      set box [$inst getBBox]
      set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $px) + abs(([$box yMin] + [$box yMax]) / 2.0 - $py)) / $units}]
      set farthest [expr {max($farthest, $distance)}]
    }
    set offset [expr {(abs($cx - $px) + abs($cy - $py)) / $units}]
    set worst [expr {max($worst, $farthest)}]
    set sum [expr {$sum + $farthest}]
    puts $out [format "%-8s %7.2f %7.2f  %7.2f %7.2f %9.2f %9.2f %3d/%-3d" $name \
      [expr {$px / $units}] [expr {$py / $units}] [expr {$cx / $units}] [expr {$cy / $units}] \
      $offset $farthest $placed $members]
  }
  if {[llength $clusters] > 0} {
    puts $out [format "\nfarthest cell from its point: %.2f um, mean over clusters %.2f um (distances in x plus y)" \
      $worst [expr {$sum / [llength $clusters]}]]
  }
  close $out
  puts [format "spares: %d clusters, %d cells, %.3f um2, report %s" [llength $clusters] $cells $total $path]
}

# ----------------------------------------------------------------------------
# Output access
# ----------------------------------------------------------------------------
# Under SPARE_PIN_ACCESS=1 the last route of each level is followed by a
# repair that opens every spare output shut in by other nets' wires, so that
# a later change can reach it. An output is open while one of the access
# points that the router's pin_access finds for it has its access via's pad
# and cut clear of other nets, and one track pitch of the pad's layer clear
# to the east or the west. For a shut output, the point whose blockers are
# all routed signal nets, and fewest, gets a keep-out over its pad and one
# pitch to each side. Those nets lose their wires and are routed again
# around it, and the keep-outs come off afterwards. The rest of the layout
# stays as routed. The inputs need no repair, because the tie net's own wire
# holds a way into each of them and the metal-only stage routes the tie net
# again once a change takes one of its pins.
proc spare_access_on {} {
  return [expr {[info exists ::env(SPARE_PIN_ACCESS)] && $::env(SPARE_PIN_ACCESS) eq "1"}]
}

# Each open spare output with its access points, as {iterm points}, each
# point {x y via}. pin_access passes over a pin without a net, so each
# output is on a net of its own while it runs.
proc spare_access_points {block} {
  set outputs {}
  foreach entry [spare_list $block] {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} { continue }
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [odb::dbNet_create $block spare_access_[llength $outputs]]
      $inst setDoNotTouch $held
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] == 0} { return {} }
  pin_access

  set found {}
  foreach iterm $outputs {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set points {}
    foreach point [$iterm getAccessPoints] {
      set vias [lindex [$point getVias] 0]
      if {[lsearch -exact [$point getAccesses] UP] < 0 || [llength $vias] == 0} { continue }
      lassign [$point getPoint] px py
      lappend points [list [expr {$origin_x + $px}] [expr {$origin_y + $py}] [lindex $vias 0]]
    }
    lappend found [list $iterm $points]

    set net  [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
    odb::dbNet_destroy $net
  }
  return $found
}

# Shapes of routed and special wires on the given layers, in bins of 1 um
# around the given cells, as {x0 y0 x1 y1 net special}.
proc spare_access_shapes {block cells layers} {
  array set wanted {}
  foreach inst $cells {
    set box [$inst getBBox]
    for {set bx [expr {([$box xMin] - 200) / 1000}]} {$bx <= ([$box xMax] + 200) / 1000} {incr bx} {
      for {set by [expr {([$box yMin] - 200) / 1000}]} {$by <= ([$box yMax] + 200) / 1000} {incr by} {
        set wanted($bx,$by) 1
      }
    }
  }
  set shapes [dict create]
  set add {{layer x0 y0 x1 y1 entry} {
    upvar wanted wanted shapes shapes
    for {set bx [expr {$x0 / 1000}]} {$bx <= $x1 / 1000} {incr bx} {
      for {set by [expr {$y0 / 1000}]} {$by <= $y1 / 1000} {incr by} {
        if {[info exists wanted($bx,$by)]} { dict lappend shapes $layer,$bx,$by $entry }
      }
    }
  }}

  set iterator [odb::dbWireShapeItr]
  set shape    [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch -exact $layers $layer] < 0} { continue }
            set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            apply $add $layer {*}$rect [list {*}$rect [$net getName] 0]
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {[lsearch -exact $layers $layer] < 0} { continue }
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          apply $add $layer {*}$rect [list {*}$rect [$net getName] 0]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
        foreach part $parts {
          set layer [[$part getTechLayer] getName]
          if {[lsearch -exact $layers $layer] < 0} { continue }
          set rect [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
          apply $add $layer {*}$rect [list {*}$rect [$net getName] 1]
        }
      }
    }
  }
  return $shapes
}

# Nets whose shapes come within the layer's spacing of a box, as a list of
# {net special}.
proc spare_access_blockers {shapes layer x0 y0 x1 y1 ignored} {
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set x0 [expr {$x0 - $space}]
  set y0 [expr {$y0 - $space}]
  set x1 [expr {$x1 + $space}]
  set y1 [expr {$y1 + $space}]
  set found {}
  for {set bx [expr {$x0 / 1000}]} {$bx <= $x1 / 1000} {incr bx} {
    for {set by [expr {$y0 / 1000}]} {$by <= $y1 / 1000} {incr by} {
      if {![dict exists $shapes $layer,$bx,$by]} { continue }
      foreach entry [dict get $shapes $layer,$bx,$by] {
        lassign $entry sx0 sy0 sx1 sy1 net special
        if {$sx0 >= $x1 || $sx1 <= $x0 || $sy0 >= $y1 || $sy1 <= $y0 || $net in $ignored} { continue }
        lappend found [list $net $special]
      }
    }
  }
  return [lsort -unique $found]
}

# Shut outputs, each as {iterm x y layer nets}: the point to keep open and
# the routed nets that must give way there.
proc spare_access_shut {block} {
  set outputs [spare_access_points $block]
  set layers {}
  foreach entry $outputs {
    foreach point [lindex $entry 1] {
      foreach box [[lindex $point 2] getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  set shapes [spare_access_shapes $block [lmap entry $outputs { [lindex $entry 0] getInst }] [lsort -unique $layers]]

  set shut {}
  foreach entry $outputs {
    lassign $entry iterm points
    regexp {^spare_([0-9]+)_} [[$iterm getInst] getName] -> cluster
    set ignored [list spare_${cluster}_tie]
    set box [$iterm getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set open 0
    set best ""
    set best_cost 0
    foreach point $points {
      lassign $point x y via
      set layer [$via getTopLayer]
      set name  [$layer getName]
      set pitch [$layer getPitch]
      set half  [expr {[$layer getWidth] / 2}]

      # the via, then the pad's way out to each side
      set blockers {}
      foreach part [$via getBoxes] {
        lappend blockers {*}[spare_access_blockers $shapes [[$part getTechLayer] getName] \
          [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $ignored]
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set sides [list [list [expr {$x - $pitch}] [expr {$y - $half}] $x [expr {$y + $half}]] \
                        [list $x [expr {$y - $half}] [expr {$x + $pitch}] [expr {$y + $half}]]]
      } else {
        set sides [list [list [expr {$x - $half}] [expr {$y - $pitch}] [expr {$x + $half}] $y] \
                        [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $pitch}]]]
      }
      set side_blockers [lmap side $sides { spare_access_blockers $shapes $name {*}$side $ignored }]
      if {[llength $blockers] == 0 && ([llength [lindex $side_blockers 0]] == 0 || [llength [lindex $side_blockers 1]] == 0)} {
        set open 1
        break
      }

      set nets [lsort -unique [concat $blockers {*}$side_blockers]]
      if {[lsearch -index 1 $nets 1] >= 0} { continue }
      set cost [expr {1000000 * [llength $nets] + abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $iterm $x $y $layer [lmap net $nets { lindex $net 0 }]]
        set best_cost $cost
      }
    }
    if {$open} { continue }
    if {$best eq ""} {
      puts "spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is shut in by special wires"
      continue
    }
    lappend shut $best
  }
  return $shut
}

# Called after a level's last route, with that route's layers and report.
proc spare_access_repair {bottom top drc} {
  if {![spare_access_on]} { return }
  set block [ord::get_db_block]
  set kept {}
  for {set round 1} {$round <= 3} {incr round} {
    set shut [spare_access_shut $block]
    if {[llength $shut] == 0} { break }

    global_route -start_incremental
    set rerouted {}
    foreach entry $shut {
      lassign $entry iterm x y layer nets
      set pitch [$layer getPitch]
      set half  [expr {[$layer getWidth] / 2}]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set rect [list [expr {$x - $pitch}] [expr {$y - $half}] [expr {$x + $pitch}] [expr {$y + $half}]]
      } else {
        set rect [list [expr {$x - $half}] [expr {$y - $pitch}] [expr {$x + $half}] [expr {$y + $pitch}]]
      }
      lappend kept [odb::dbObstruction_create $block $layer {*}$rect]
      foreach name $nets {
        set net [$block findNet $name]
        if {$name in $rerouted || [$net getWire] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
        lappend rerouted $name
      }
      puts "spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] opened at ($x, $y), [join $nets {, }] routed again"
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc -droute_time_limit 1800
  }
  foreach obstruction $kept { odb::dbObstruction_destroy $obstruction }

  set left [spare_access_shut $block]
  if {[llength $left] > 0} {
    puts "spares: [llength $left] spare outputs still shut in after $round rounds"
  }
}
