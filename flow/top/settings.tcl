# ============================================================================
# settings.tcl : views, paths and settings of the top stages
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set build       $::env(TOP_BUILD)
set netlist     $::env(TOP_NETLIST)
set carrier_lef $::env(CARRIER_LEF)
set sdc_file    $::env(TOP_SDC)

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef
read_lef $carrier_lef

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# A stage that times more than the slow corner sets corners before it
# sources this file. The partition is timed by its own view of each corner.
if {![info exists corners]} { set corners {SS} }
set carrier_views $::env(CARRIER_VIEW_DIR)
set view_names    {SS slow TT typical FF fast}

if {[llength $corners] > 1} {
  define_corners {*}[string tolower $corners]
}
foreach corner $corners {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  }
  lappend files $lib_dir/fakeregfile_64x64.lib
  lappend files $carrier_views/icic_carrier_[dict get $view_names $corner].lib
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner [string tolower $corner] $file
    } else {
      read_liberty $file
    }
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L
set channel_limit    10.0
set signal_layers    M2-M7
set clock_layers     M4-M7
set pin_layer        M5
set layer_adjustment 0.20
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock tree and repair
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_slew        60
set clock_skew        30
set hold_margin       10

# Late clock wires in the routed repair, from TOP_CLOCK_WIRE_DERATE: empty
# keeps the constraints' own derate.
set clock_wire_derate [expr {[info exists ::env(TOP_CLOCK_WIRE_DERATE)] ? $::env(TOP_CLOCK_WIRE_DERATE) : ""}]

# Release 1.3's hold repair, from TOP_HOLD_RECOVERY. Hold repair otherwise
# also pads ends that meet its margin narrowly: on release 1.2's base top one
# call of the global-route stage took 7,693 cells for 208 ends under it.
set hold_recovery [expr {[info exists ::env(TOP_HOLD_RECOVERY)] && $::env(TOP_HOLD_RECOVERY) eq "1"}]
set hold_repair_args [expr {$hold_recovery ? {-hold_missed_only} : {}}]

# The routed repair's reading of sign-off's extraction, from TOP_RCX_SPEF.
# Read so, 99% of ends lie within 2.6 ps of sign-off's hold, and the repair
# keeps 3 ps for the target and 3 ps for that. The ends that still read under
# the targets on sign-off's own extraction are mended last.
set rcx_spef          [expr {[info exists ::env(TOP_RCX_SPEF)] ? $::env(TOP_RCX_SPEF) : ""}]
set routed_hold_margin 6
set final_hold_target   3
set final_hold_margin   5
set final_setup_target  10
set final_setup_margin  12
set trim_hold_keep      8

set fill_cells        [concat {*}[lmap flavour {L SL} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { expr {"${cell}_ASAP7_75t_$flavour"} }
}]]

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
# Port budgets follow the tree once it stands, so later stages read the
# constraints with clock_tree_built set and time propagated clocks.
proc load_stage {name {tree_built 0}} {
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(TOP_HOOKS)]} {
    source $::env(TOP_HOOKS)
  }
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# The arrival that the mean counts at a clock pin: the rising edge of clk,
# midway between its early and late arrival, derates included. The late
# arrival alone reads about 55 ps later at SS, the late derate and the
# slower of the clock multiplexer's two clk legs.
proc clock_arrival {corner pin} {
  if {[llength $::corners] > 1} {
    with_output_to_variable text {report_arrival -scene $corner $pin}
  } else {
    with_output_to_variable text {report_arrival $pin}
  }
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The partition's registers lie behind its clk pin by the insertion delay of
# its view, interpolated at the pin's slew. Each line gives that arrival
# against the mean arrival at the top's own registers, at one corner.
proc view_insertion {corner slew} {
  set file [open $::carrier_views/icic_carrier_[dict get $::view_names [string toupper $corner]].lib]
  set text [read $file]
  close $file
  set result {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text [string first {pin("clk")} $text]]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]+)"\)} $text -> index
    set index  [split $index ,]
    set values [split $values ,]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && [lindex $index [expr {$i + 1}]] < $slew} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    lappend result [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return [expr {([lindex $result 0] + [lindex $result 1]) / 2.0}]
}

proc partition_arrival {corner pin} {
  set pin [get_pins $pin]
  set slew [get_property $pin slew_max_rise]
  return [list [clock_arrival $corner $pin] $slew [view_insertion $corner $slew]]
}

proc partition_clock_pins {} {
  return [lsort [lmap item [get_pins u_carrier*/clk] {get_full_name $item}]]
}

# The mean offset of a group of register clock pins from the mean arrival,
# read at the midpoint as the mean counts it, or at the late arrival.
proc port_offset {corner pins mean {reading midpoint}} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [pin_arrival $corner $pin $reading]}] }
  return [expr {$sum / [llength $pins] - $mean}]
}

proc pin_arrival {corner pin reading} {
  if {$reading eq "late"} { return [get_property $pin arrival_max_rise] }
  return [clock_arrival $corner $pin]
}

proc report_partition_clocks {file} {
  set out [open $file w]
  foreach corner [string tolower $::corners] {
    set mean [mean_clock_arrival clk $corner]
    puts $out [format "corner %s  top registers mean %.1f ps" $corner $mean]
    foreach pin [partition_clock_pins] {
      lassign [partition_arrival $corner $pin] arrival slew inside
      puts $out [format "  %-14s pin %6.1f  slew %5.1f  inside %6.1f  registers %6.1f  off the mean %+6.1f ps" \
        $pin $arrival $slew $inside [expr {$arrival + $inside}] [expr {$arrival + $inside - $mean}]]
    }
    set groups [port_gate_groups]
    foreach gate [lsort [dict keys $groups]] {
      set pins [dict get $groups $gate]
      puts $out [format "  %-30s %3d input registers  off the mean %+6.1f ps" \
        $gate [llength $pins] [port_offset $corner $pins $mean]]
    }
  }
  close $out
}

# The clock gate that drives a register's clock pin through buffers, if any.
proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0} { return "" }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} { return $cell }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} { return "" }
  }
  return ""
}

# The input registers fed by the eq ports, by the clock gate that drives
# their clock pins through buffers.
proc port_gate_groups {} {
  set groups {}
  foreach endpoint [get_fanout -from [get_ports eq*] -endpoints_only] {
    set clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == CLK"]
    if {[llength $clock] != 1} { continue }
    set gate [clock_gate_of $clock]
    if {$gate ne ""} { dict lappend groups [get_full_name $gate] $clock }
  }
  return $groups
}

# The input registers behind each clock gate must lie within 35.7 ps of the
# mean arrival, and are balanced at the stage's first corner by the arrival
# that the mean counts, into a band of the given half width around the
# target offset. A gate whose registers come later than the band is moved up
# the tree, one buffer at a time, while that leaves them inside or above it;
# one whose registers come earlier gets buffers ahead of its clock pin until
# they do not. The late reading is release 1.0's rule for the tree stage:
# each register's late arrival against a mean read once, a move counted at
# the delay of the buffer passed and a buffer at 20 ps. The nets whose pins
# change are returned.
proc balance_port_gates {{target 0.0} {band 15.0} {reading midpoint}} {
  set corner  [string tolower [lindex $::corners 0]]
  set block   [ord::get_db_block]
  set touched {}
  set groups  [port_gate_groups]
  set mean    [mean_clock_arrival clk $corner]
  foreach gate_name [lsort [dict keys $groups]] {
    set pins   [dict get $groups $gate_name]
    if {$reading ne "late"} { set mean [mean_clock_arrival clk $corner] }
    set before [port_offset $corner $pins $mean $reading]
    set offset $before
    set clock  [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name == CLK"]
    set moves 0
    while {$moves < 4 && $offset > $target + $band} {
      set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
      set cell   [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} { break }
      set input  [get_pins -of_objects $cell -filter "direction == input"]
      set gain   [expr {[pin_arrival $corner $clock $reading] - [pin_arrival $corner $input $reading]}]
      if {$offset - $gain < $target - $band} { break }
      set iterm  [[$block findInst $gate_name] findITerm CLK]
      set parent [$block findNet [get_full_name [get_nets -of_objects $input]]]
      lappend touched [[$iterm getNet] getName] [$parent getName]
      $iterm disconnect
      $iterm connect $parent
      incr moves
      if {$reading eq "late"} {
        set offset [expr {$offset - $gain}]
        continue
      }
      set mean   [mean_clock_arrival clk $corner]
      set offset [port_offset $corner $pins $mean $reading]
    }
    set count 0
    while {$count < 4 && $offset < $target - $band} {
      set name [string map {[ _ ] _ \\ {}} $gate_name]_port$count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock -buffer_name $name -net_name ${name}_net
      set added [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]]
      lappend touched [get_full_name [get_nets -of_objects $clock]] \
        [get_full_name [get_nets -of_objects [get_pins -of_objects $added -filter "direction == input"]]]
      incr count
      if {$reading eq "late"} {
        set offset [expr {$offset + 20.0}]
        continue
      }
      set mean   [mean_clock_arrival clk $corner]
      set offset [port_offset $corner $pins $mean $reading]
    }
    puts [format "port registers of %s at %s: %+.1f ps from the mean before, %d moves up the tree, %d buffers, %+.1f ps after" \
      $gate_name $corner $before $moves $count $offset]
  }
  return [lsort -unique $touched]
}
