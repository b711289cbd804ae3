# ============================================================================
# flat_timing.tcl : both levels timed flat in one mode and corner
# ============================================================================
# Usage: sta -exit scripts/flat_timing.tcl with FLAT_MODE, FLAT_CORNER,
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_CARRIER_NETLIST, FLAT_CARRIER_SPEF,
# FLAT_SEQ_LIBS, FLAT_TOP_SOURCE (placed, routes or signoff) and FLAT_OUT
# set, and FLAT_SDC to replace the top's sign-off constraints of the mode.

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set top_source $::env(FLAT_TOP_SOURCE)
set planned    [expr {$top_source eq "placed"}]
set out        $::env(FLAT_OUT)
set root       [file dirname [file dirname [file normalize [info script]]]]
set sdc        [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "$root/constraints/icic_top_$mode.sdc"}]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set instances  {u_carrier1 u_carrier2 u_carrier3 u_carrier4}
file mkdir $out

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc stop {message} {
  puts "ERROR flat_timing: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CARRIER_NETLIST FLAT_CARRIER_SPEF} {
  if {![file readable $::env($name)]} { stop "$name: no file $::env($name)" }
}
if {$top_source ni {placed routes signoff}} { stop "FLAT_TOP_SOURCE is $top_source, not placed, routes or signoff" }
if {![file readable $sdc]} { stop "no constraints $sdc" }

set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend libraries $::env(FLAT_SEQ_LIBS)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
  if {![file readable $library]} { stop "no library $library" }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CARRIER_NETLIST)
link_design icic_top

# A partition or a cell that the libraries lack links as an empty box without
# an error, so every leaf must have a timing view except the physical cells.
foreach instance $instances {
  if {[llength [get_cells -quiet $instance]] != 1} { stop "$instance is not in the top netlist" }
  if {[llength [get_cells -quiet $instance/*]] == 0} { stop "$instance is an empty box, the partition netlist did not link" }
}
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne ""} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} { continue }
  lappend boxes [get_full_name $cell]
}
if {[llength $boxes] > 0} { stop "[llength $boxes] cells have no timing view, such as [lrange $boxes 0 4]" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_CARRIER_SPEF)
}

# Tie cells and outputs that drive nothing carry no wire, so they are the
# only drivers allowed to stay without parasitics. Loads left partly
# annotated are the exchange inputs that the top ties at the edge carriers.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set missing {}
set partial 0
set section drivers
foreach line [split [read_file $out/annotation.rpt] \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} { set section partial }
  if {$name eq "" || [string match "Found *" $name]} { continue }
  if {$section eq "partial"} { incr partial; continue }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { continue }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} { continue }
  lappend missing $name
}
puts "parasitics: $partial loads partly annotated"
if {[llength $missing] > 0} { stop "[llength $missing] driven nets have no parasitics, such as [lrange $missing 0 4]" }

# ----------------------------------------------------------------------------
# Top clock network
# ----------------------------------------------------------------------------
# Registers that the port skew counts: flops, without clock gates and macros.
proc plain_register {cell} {
  if {![info exists ::registers]} {
    set ::registers {}
    foreach register [all_registers -cells] { dict set ::registers [get_full_name $register] 1 }
  }
  expr {[dict exists $::registers [get_full_name $cell]] && ![get_property $cell is_memory]}
}

# A partition's port pin is hierarchical, and the net inside carries the
# port's name.
proc leaf_loads {net} {
  set loads {}
  if {$net eq ""} { return $loads }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[leaf_loads [get_nets -quiet [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

# Arcs of the top's clock network up to the registers, macros and partition
# clock pins, and the inputs of its gates that the clock does not enter.
proc top_clock_network {} {
  set ::clock_arcs {}
  set ::clock_side_inputs {}
  set ::clock_gated_entries {}
  set queue {}
  set seen {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend queue [list $source 0] }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry driver gated
    if {[dict exists $seen [get_full_name $driver]]} { continue }
    dict set seen [get_full_name $driver] 1
    if {[get_property $driver is_port]} {
      set net [get_nets -quiet [get_full_name $driver]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    foreach load [leaf_loads $net] {
      set cell [get_cells -of_objects $load]
      if {[string match u_carrier* [get_full_name $cell]]} {
        if {$gated} { lappend ::clock_gated_entries [get_full_name $load] }
        lappend ::clock_arcs [list zero $driver $load]
      } elseif {[get_property $load is_register_clock] || [get_property $cell is_memory]} {
        lappend ::clock_arcs [list [expr {$gated ? "zero" : "late"}] $driver $load]
      } elseif {[get_property $cell is_clock_gate] || ![plain_register $cell]} {
        set gate [expr {!$gated && [get_property $cell is_clock_gate]}]
        lappend ::clock_arcs [list [expr {$gate ? "late" : "zero"}] $driver $load]
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend ::clock_arcs [list cell $load $output]
          lappend queue [list $output [expr {$gated || $gate}]]
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          dict set ::clock_side_inputs [get_full_name $input] $input
        }
      }
    }
  }
  foreach arc $::clock_arcs {
    dict unset ::clock_side_inputs [get_full_name [lindex $arc 2]]
  }
}

# Inputs with a delay on the clock, such as scan_clk in func, pass through the
# clock multiplexer as data and would count as late clock arrivals. Their pins
# are cut while the arrivals are read, midway between early and late.
proc clock_arrivals {pins} {
  set sides [dict values $::clock_side_inputs]
  if {[llength $sides] > 0} { set_disable_timing $sides }
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { continue }
    if {abs($early) > 1e6 || abs($late) > 1e6} { continue }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  if {[llength $sides] > 0} { unset_disable_timing $sides }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc assign_top_clock {latency} {
  foreach arc $::clock_arcs {
    lassign $arc kind from to
    if {[get_property $from is_port]} { set from [get_ports [get_full_name $from]] }
    set_assigned_transition 0 $to
    switch $kind {
      cell { set_assigned_delay -cell -from $from -to $to 0 }
      late { set_assigned_delay -net -from $from -to $to $latency }
      zero { set_assigned_delay -net -from $from -to $to 0 }
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The placed top has no tree, so its clock nets are given no delay and no
# slew, and each top register and clock gate is clocked at the mean arrival of
# the partition registers. This is the arrival that the top's tree is planned
# to give, so the paths inside and across the partitions are timed as they
# will be once it is built.
if {$planned} {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  top_clock_network
  if {[llength $::clock_gated_entries] > 0} {
    stop "a top clock gate drives [lindex $::clock_gated_entries 0], which the planned arrival does not cover"
  }
  assign_top_clock 0

  set pins {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match u_carrier1/* [get_full_name $cell]] && [plain_register $cell]} { lappend pins $pin }
    }
  }
  set arrivals [clock_arrivals $pins]
  if {[dict size $arrivals] == 0} { stop "no partition register has a clock arrival" }
  set planned_latency [mean [dict values $arrivals]]
  puts [format "top clock network: %d arcs, top registers clocked at %.1f" [llength $::clock_arcs] $planned_latency]
  assign_top_clock $planned_latency
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {!$planned} { top_clock_network }

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set figures [open $out/figures.tsv w]
proc figure {name value detail} {
  puts $::figures [join [list $name $value $detail] \t]
  puts [format "%-18s %12s  %s" $name $value $detail]
}

set descriptions {
  placed  "ESTIMATE, placed top with parasitics from placement, top clock at the planned arrival without a tree"
  routes  "ESTIMATE, global-routed top with parasitics from its global routes and its clock tree"
  signoff "routed top with extracted parasitics and its clock tree"
}
puts "flat_timing $mode $corner: [dict get $descriptions $top_source]"
figure source $top_source [dict get $descriptions $top_source]

foreach {side name} {max setup min hold} {
  report_worst_slack -$side -digits 2 > $out/$name.wns
  report_tns -$side -digits 2 > $out/$name.tns
  set text [read_file $out/$name.wns][read_file $out/$name.tns]
  if {![regexp {worst slack \S+ (-?[0-9.]+)\s+tns \S+ (-?[0-9.]+)} $text -> worst total]} {
    stop "no worst and total negative slack in: $text"
  }
  figure ${name}_wns_ps $worst "worst slack"
  figure ${name}_tns_ps $total "total negative slack"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/$name.rpt
}

# ----------------------------------------------------------------------------
# Port register skew across levels
# ----------------------------------------------------------------------------
# The port registers of a partition are the first registers on the timed
# paths of each port, found forward from inputs and back from outputs. Each
# is compared with the mean clock arrival at the top's own registers.
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return {}
}

proc timed {pin} {
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

proc port_registers {instance} {
  set found {}
  foreach port [get_pins $instance/*] {
    if {[get_name $port] eq "clk"} { continue }
    set forward [expr {[get_property $port direction] eq "input"}]
    set nets [list [get_nets -quiet [get_full_name $port]]]
    set seen {}
    for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} { continue }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == [expr {$forward ? "input" : "output"}]"] {
          if {[get_property $pin is_hierarchical] || ![timed $pin]} { continue }
          set cell [get_cells -of_objects $pin]
          if {[plain_register $cell]} {
            dict set found [get_full_name $cell] [clock_pin $cell]
          } elseif {![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
            foreach other [get_pins -of_objects $cell -filter "direction == [expr {$forward ? "output" : "input"}]"] {
              lappend next [get_nets -quiet -of_objects $other]
            }
          }
        }
      }
      set nets $next
    }
  }
  return $found
}

set port_pins {}
foreach instance $instances {
  set port_pins [dict merge $port_pins [port_registers $instance]]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set top_pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match u_carrier* [get_full_name $cell]] && [plain_register $cell]} { lappend top_pins $pin }
  }
  set arrivals [clock_arrivals [concat $top_pins [dict values $port_pins]]]
  set top_times [lmap pin $top_pins {
    if {![dict exists $arrivals [get_full_name $pin]]} continue
    dict get $arrivals [get_full_name $pin]
  }]
  if {[llength $top_times] == 0} {
    figure port_skew_ps none "not measured: no top register on $clock_name"
    continue
  }
  set top_mean [mean $top_times]

  set count 0
  set worst 0.0
  set worst_pin {}
  foreach pin [dict values $port_pins] {
    if {![dict exists $arrivals [get_full_name $pin]]} { continue }
    set arrival [dict get $arrivals [get_full_name $pin]]
    incr count
    if {abs($arrival - $top_mean) >= $worst} {
      set worst [expr {abs($arrival - $top_mean)}]
      set worst_pin [format "%s at %.1f" [get_full_name $pin] $arrival]
    }
  }
  if {$count == 0} {
    figure port_skew_ps none "not measured: no partition port register on $clock_name"
    continue
  }
  figure port_skew_ps [format %.1f $worst] [format "%s, %d port registers, top mean %.1f over %d registers, worst %s" \
    $clock_name $count $top_mean [llength $top_times] $worst_pin]
}

close $figures
