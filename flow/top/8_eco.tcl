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
# top's mean arrival moves with routing. The layout tool hands an extraction
# to the timer only with -for_timing; without it the balance read a clock
# tree without wires. The nets whose pins change are routed again.
remove_fillers
global_route -start_incremental
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "eco: the detailed route left faults, so the port registers are balanced on estimates: $message"
  estimate_parasitics -placement
}
# Each group is brought within 15 ps of the mean. Sign-off holds every
# register to the limit, not the group's mean: the registers of one group
# spread about 8 ps around it, and the extraction that sign-off reads puts a
# group up to 3.7 ps elsewhere. With the groups aimed 15 ps early the
# revision's top read one register 37.6 ps ahead of the mean (run 100).
set touched [balance_port_gates]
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
# Constraints on the extracted layout
# ----------------------------------------------------------------------------
# Port delays count from the register nearest the mean arrival, which is
# chosen when the constraints are read. Read on the detailed route before any
# extraction, they counted from registers that lie 18 to 19 ps ahead of the
# mean at SS on sign-off's parasitics, so they are read again here.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The fillers, taken out above, are laid again after the repair.
unset_dont_use [get_lib_cells */HB*]

# Sign-off's extraction reads some long clock trunks up to 40% slower than
# this one, and release 1.1's base top lost 13.2 ps of hold on one path to
# its later capture clock. Late clock wires are derated 15% beyond the
# constraints' 1.05 during the repair, which brings the worst gap between
# the two readings from 21 to 9 ps of hold, and from 19 to 13 ps of setup,
# inside the setup margin of 15 ps.
if {$clock_wire_derate ne ""} {
  set_timing_derate -late -clock -net_delay $clock_wire_derate
}

# Sign-off read hold cells up to 33 ps over the slew limit of 320 ps after
# a repair with a tenth in hand, so slew and load keep a quarter here.
repair_routed_timing \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -setup_margin 15 \
  -hold_margin  $hold_margin \
  -design_args  {-slew_margin 25 -cap_margin 25} \
  -route_args   {-droute_time_limit 1800}
source [file join [file dirname [info script]] .. spares.tcl]
spare_access_repair M2 M7 $rpt.drc
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The constraints are read again, which ends the repair's clock wire derate.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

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
