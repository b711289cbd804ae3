# ============================================================================
# scan_stitch.tcl : top scan chains stitched by location
# ============================================================================
# Sourced by 4_global_place.tcl once the scan flops have places.

set block [ord::get_db_block]
set chain_count 4
set first_bit   32

# ----------------------------------------------------------------------------
# Flops by position
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst [[$inst findITerm CLK] getNet]]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The flops are cut into four equal groups from west to east, one a chain.
# Each chain starts at its scan_in pin and takes the nearest free flop next,
# staying behind the same clock gate while that gate has flops left. A link
# between two gates' branches of the tree misses hold in shift by up to
# 20 ps at the fast corner, and ordering by place alone made over 4,000 such
# links.
# The kit's scan flop has QN only, so every link inverts and the data shifted
# out are those shifted in, inverted once per flop.
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit   [expr {$first_bit + $chain}]
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set group [lrange $flops $first $last]

  # The chain ends on the flop nearest its scan_out pin, since the functional
  # mode times that port with the output budget of the others. Ended where
  # the walk left off, a chain's last flop stood up to 150 um from its pin
  # and missed by 232.7 ps at sign-off.
  lassign [port_location "scan_out\[$bit\]"] out_x out_y
  set end_index 0
  set end_distance -1
  set index 0
  foreach flop $group {
    set distance [expr {abs([lindex $flop 0] - $out_x) + abs([lindex $flop 1] - $out_y)}]
    if {$end_distance < 0 || $distance < $end_distance} {
      set end_distance $distance
      set end_index $index
    }
    incr index
  }
  set end_flop [lindex $group $end_index]
  set group [lreplace $group $end_index $end_index]

  lassign [port_location "scan_in\[$bit\]"] here_x here_y
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set here_clock ""
  set order {}
  while {[llength $group] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach flop $group {
      set distance [expr {abs([lindex $flop 0] - $here_x) + abs([lindex $flop 1] - $here_y)}]
      if {[lindex $flop 3] ne $here_clock} {
        set distance [expr {$distance + (1 << 40)}]
      }
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    lassign [lindex $group $best_index] here_x here_y inst here_clock
    set group [lreplace $group $best_index $best_index]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    lappend order [$inst getName]
  }
  set inst [lindex $end_flop 2]
  [$inst findITerm SI] connect $previous
  set previous [output_net $inst]
  lappend order [$inst getName]

  # The RTL ties scan_out low through a buffer; that driver is removed and
  # the port joins the last flop.
  set out_port [$block findBTerm "scan_out\[$bit\]"]
  set old_net  [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
    set driver_net "NULL"
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { set driver_net [$input getNet] }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
    set old_net $driver_net
  }

  lappend report [format "chain %d  scan_in\[%d\] -> scan_out\[%d\]  %5d flops  first %s  last %s" \
    $chain $bit $bit [llength $order] [lindex $order 0] [lindex $order end]]
}

set report_file [open $::build/scan_chains.rpt w]
puts $report_file [join $report "\n"]
close $report_file
puts [join $report "\n"]
