# ============================================================================
# 8_eco.tcl : timing repair on the routed icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]

load_stage 8_detail_route 1
set reports $build/reports
file mkdir $reports
set rpt $reports/8_eco

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The input registers are balanced again on the extracted layout, since the
# top's mean arrival moves with routing: sign-off read those of carrier 3
# 43.8 ps early in one layout, and another had them 41.7 ps late. The nets
# whose pins change are routed again.
remove_fillers
global_route -start_incremental
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: the detailed route left faults, so the port registers are balanced on estimates: $message"
  estimate_parasitics -placement
}
set touched [balance_port_gates]

# Sign-off times the clock paths of the input registers about 45 ps earlier
# against the mean than this session does: the layout of commit 2a2d46d,
# balanced here to within 15 ps, read its input registers 63.2 ps (SS),
# 48.1 ps (TT) and 39.9 ps (FF) ahead of the mean at sign-off. Each input
# register's clock gate therefore gets two more buffers, about 40 ps at SS
# and 20 ps at FF.
#
# TOP_PORT_DELAYS (carrier:count, space separated) gives the named carriers'
# gates more buffers, where a whole sign-off run of the layout read their
# registers further ahead of the mean than this session does. The base
# leaves it unset.
array set extra_delay {}
if {[info exists ::env(TOP_PORT_DELAYS)]} {
  foreach entry $::env(TOP_PORT_DELAYS) {
    lassign [split $entry :] carrier count
    set extra_delay($carrier) $count
  }
}
foreach carrier {1 2 3 4} {
  set gate_name u_input${carrier}.u_data_gate.u_icg
  set clock [get_pins -of_objects [get_cells $gate_name] -filter "lib_pin_name == CLK"]
  set steps [expr {2 + ([info exists extra_delay($carrier)] ? $extra_delay($carrier) : 0)}]
  for {set step 0} {$step < $steps} {incr step} {
    set name u_input${carrier}_port_delay$step
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock -buffer_name $name -net_name ${name}_net
    set added [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]]
    lappend touched [get_full_name [get_nets -of_objects $clock]] \
      [get_full_name [get_nets -of_objects [get_pins -of_objects $added -filter "direction == input"]]]
  }
}
set touched [lsort -unique $touched]
detailed_placement
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[llength $touched] > 0} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1800
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The fillers, taken out above, are laid again after the repair.
unset_dont_use [get_lib_cells */HB*]

# Sign-off read hold cells up to 33 ps over the slew limit of 320 ps after
# a repair with a tenth in hand, so slew and load keep a quarter here.
# Sign-off read 9 ps less setup than the repair on a path across a
# partition, so the repair aims 15 ps above zero.
repair_routed_timing \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -setup_margin 15 \
  -hold_margin  $hold_margin \
  -design_args  {-slew_margin 25 -cap_margin 25} \
  -route_args   {-droute_time_limit 1800}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max                                          > $rpt.slack
report_worst_slack -min                                         >> $rpt.slack
report_tns                                                      >> $rpt.slack
report_checks -path_delay max -group_path_count 10 -corner ss \
  -fields {slew cap fanout} -digits 1                            > $rpt.paths
report_checks -path_delay min -group_path_count 10 -corner ff \
  -fields {slew cap fanout} -digits 1                           >> $rpt.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv
report_partition_clocks $reports/8_eco_partitions.rpt
check_wiring
drt::check_drc -output_file $rpt.drc
report_design_area                                               > $rpt.area
