# ============================================================================
# port_arrival.tcl : input register clock arrivals on a routed top
# ============================================================================
# Usage: PNR -exit scripts/port_arrival.tcl with the top's layout settings,
# PORT_DB, PORT_CORNER (SS, TT or FF) and PORT_REPORT set, and PORT_SPEF to
# read that file in place of the layout tool's own extraction.

set corners [list [string toupper $::env(PORT_CORNER)]]
set root    [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/top/settings.tcl

set build [file dirname [file normalize $::env(PORT_DB)]]
load_stage [file rootname [file tail $::env(PORT_DB)]] 1

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
  set parasitics $::env(PORT_SPEF)

  # A SPEF of another layout is read with warnings alone, and leaves nets
  # whose pins it does not name partly annotated.
  with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    puts "ERROR port_arrival: $::env(PORT_SPEF) does not fit $::env(PORT_DB): [string trim $annotation]"
    exit 1
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted by the layout tool"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Offsets are from the mean arrival at the top's registers, each register
# counted midway between its early and late arrival. The late column is the
# late arrival alone, which carries the late derate and the slower leg of
# the clock multiplexer.
set corner [string tolower [lindex $corners 0]]
set mean   [mean_clock_arrival clk $corner]
set out    [open $::env(PORT_REPORT) w]
puts $out "layout      [file normalize $::env(PORT_DB)]"
puts $out "parasitics  $parasitics"
puts $out [format "corner      %s, mean arrival %.1f ps over the top's registers" $corner $mean]
puts $out ""
puts $out [format "%-28s %9s %8s %8s %8s %8s" "input registers" registers offset least most late]

set groups [port_gate_groups]
foreach gate [lsort [dict keys $groups]] {
  set offsets {}
  set late 0.0
  foreach pin [dict get $groups $gate] {
    lappend offsets [expr {[clock_arrival $corner $pin] - $mean}]
    set late [expr {$late + [get_property $pin arrival_max_rise] - $mean}]
  }
  set count [llength $offsets]
  puts $out [format "%-28s %9d %+8.1f %+8.1f %+8.1f %+8.1f" $gate $count \
    [expr {[tcl::mathop::+ {*}$offsets] / $count}] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] [expr {$late / $count}]]
}

puts $out ""
puts $out [format "%-28s %9s %8s %8s %8s" "partition clock" pin slew inside offset]
foreach pin [partition_clock_pins] {
  lassign [partition_arrival $corner $pin] arrival slew inside
  puts $out [format "%-28s %9.1f %8.1f %8.1f %+8.1f" $pin $arrival $slew $inside [expr {$arrival + $inside - $mean}]]
}
close $out
puts "port_arrival: [file normalize $::env(PORT_REPORT)]"
