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

# With an OpenRCX extraction of the detailed route, every net is derated to
# the wire delay that sign-off's extraction gives it, on top of the
# constraints' 0.95 and 1.05. The derates come before the port registers are
# balanced and before the constraints, whose port delays count from the mean
# clock arrival, and stay through the repair and its reports.
if {$rcx_spef ne ""} {
  write_spef $build/8_eco_start.spef
  exec python3 [file join [file dirname [info script]] ../../scripts/net_derate.py] \
    --flow $build/8_eco_start.spef --reference $rcx_spef --early 0.95 --late 1.05 \
    --output $build/net_derate.tcl >@ stdout
  source $build/net_derate.tcl
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# The first and last flops of each of the top's own scan chains take their
# data from a scan_in port or drive a scan_out port, so sign-off holds them to
# the same limit, and they can stand behind a clock gate far from the mean
# (u_handover2.config_data[78] and [96] read 40.0 ps early at sign-off). One
# that reads earlier than the band gets buffers ahead of its clock pin.
proc balance_scan_ports {{band 15.0}} {
  set corner  [string tolower [lindex $::corners 0]]
  set touched {}
  set cells   {}
  foreach pin [concat [get_fanout -from [get_ports scan_in*] -endpoints_only] \
                      [get_fanin -to [get_ports scan_out*] -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] == 1 && [string match SDF* [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  foreach cell [dict values $cells] {
    set clock  [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set before [expr {[clock_arrival $corner $clock] - [mean_clock_arrival clk $corner]}]
    set offset $before
    set count  0
    while {$count < 4 && $offset < -$band} {
      set name [string map {[ _ ] _ \\ {} . _ $ _} [get_full_name $cell]]_port$count
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock -buffer_name $name -net_name ${name}_net
      set added [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]]
      lappend touched [get_full_name [get_nets -of_objects $clock]] \
        [get_full_name [get_nets -of_objects [get_pins -of_objects $added -filter "direction == input"]]]
      incr count
      set offset [expr {[clock_arrival $corner $clock] - [mean_clock_arrival clk $corner]}]
    }
    puts [format "scan port register %s at %s: %+.1f ps from the mean before, %d buffers, %+.1f ps after" \
      [get_full_name $cell] $corner $before $count $offset]
  }
  return [lsort -unique $touched]
}

# Each group is brought within 15 ps of the mean. Sign-off holds every
# register to the limit, not the group's mean: the registers of one group
# spread about 8 ps around it, and the extraction that sign-off reads puts a
# group up to 3.7 ps elsewhere. With the groups aimed 15 ps early the
# revision's top read one register 37.6 ps ahead of the mean (run 100).
set touched [concat [balance_port_gates] [balance_scan_ports]]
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
# its later capture clock. Release 1.2 derated late clock wires 15% beyond
# the constraints' 1.05 during the repair.
if {$clock_wire_derate ne ""} {
  set_timing_derate -late -clock -net_delay $clock_wire_derate
}

# Sign-off read hold cells up to 33 ps over the slew limit of 320 ps after
# a repair with a tenth in hand, so slew and load keep a quarter here.
repair_routed_timing \
  -extract_args "-ext_model_file $platform/rcx_patterns.rules" \
  -setup_margin 15 \
  -hold_margin  [expr {$rcx_spef ne "" ? $routed_hold_margin : $hold_margin}] \
  -design_args  {-slew_margin 25 -cap_margin 25} \
  {*}[expr {$hold_recovery ? [list -hold_args $hold_repair_args] : {}}] \
  -route_args   {-droute_time_limit 1800}
source [file join [file dirname [info script]] .. spares.tcl]
spare_access_repair M2 M7 $rpt.drc

# ----------------------------------------------------------------------------
# Last ends on sign-off's extraction
# ----------------------------------------------------------------------------
# The derates are taken on the detailed route, and the repair lays some late
# nets again on other layers, so a few ends still read up to 20 ps apart from
# sign-off. The layout is therefore extracted here as sign-off extracts it
# and read as it is. Ends under the targets are repaired, routed and read
# again.
# Hold cells laid on a late path for the estimates of an earlier stage can
# hold more than FF needs on the final layout. On each path under the setup
# margin, from its end backwards, a hold cell is taken out while FF hold
# keeps the hold margin without it.
proc trim_hold_cells {setup_margin hold_margin} {
  set removed {}
  foreach late [find_timing_paths -path_delay max -corner ss -group_path_count 50 -slack_max $setup_margin] {
    set end_pin [get_property $late endpoint]
    set cells {}
    foreach point [get_property $late points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_lib_cells -quiet -of_objects $cell] eq ""} { continue }
      if {[string match "HB*" [get_name [get_lib_cells -of_objects $cell]]]
          && [get_full_name $cell] ni $cells && [get_full_name $cell] ni $removed} {
        lappend cells [get_full_name $cell]
      }
    }
    foreach name [lreverse $cells] {
      set early [lindex [find_timing_paths -path_delay min -corner ff -to $end_pin] 0]
      if {$early eq ""} { break }
      set arrivals {}
      foreach point [get_property $early points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} { continue }
      set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
      if {[get_property $early slack] - $delay < $hold_margin} { break }
      remove_buffers [get_cells $name]
      lappend removed $name
    }
  }
  puts "eco: [llength $removed] hold cells taken off late paths"
}

# Hold cells laid for the estimates of earlier stages can lie idle on the
# final layout. Read as sign-off reads it, from the cell with the most hold
# slack through it down, a hold cell is taken out where hold at SS and FF
# keeps the given slack without the cell and its two wires.
proc trim_idle_hold_cells {hold_keep} {
  set order {}
  foreach cell [get_cells -quiet hold*] {
    set pin [get_pins -quiet [get_full_name $cell]/Y]
    if {$pin eq ""} { continue }
    lappend order [list [get_full_name $cell] [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]]
  }
  set removed 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry name through
    if {$through < $hold_keep + 10} { break }
    set keep 1
    foreach corner {ff ss} {
      set path [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y]] 0]
      if {$path eq ""} { set keep 0; break }
      set pins {}
      set times {}
      foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
        lappend times [get_property $point arrival]
      }
      set at [lsearch -exact $pins $name/A]
      if {$at < 1 || $at + 2 >= [llength $pins]} { set keep 0; break }
      set delay [expr {[lindex $times [expr {$at + 2}]] - [lindex $times [expr {$at - 1}]]}]
      if {[get_property $path slack] - $delay < $hold_keep} { set keep 0; break }
    }
    if {$keep} {
      remove_buffers [get_cells $name]
      incr removed
    }
  }
  puts "eco: $removed hold cells that sign-off's reading leaves idle taken out"
}

if {$rcx_spef ne ""} {
  set ::env(RCX_LEFS)  $::env(TOP_RCX_LEFS)
  set ::env(RCX_RULES) $::env(TOP_RCX_RULES)
  for {set round 1} {$round <= 4} {incr round} {
    set ::env(RCX_DEF)  $build/8_eco_final.def
    set ::env(RCX_SPEF) $build/8_eco_final.spef
    write_def $::env(RCX_DEF)
    exec openroad -no_splash -no_init -threads 1 -exit [file join [file dirname [info script]] ../rcx.tcl] \
      > $build/logs/8_eco_rcx_$round.log 2>@1
    unset_timing_derate
    read_spef -corner ss $::env(RCX_SPEF)
    read_spef -corner ff $::env(RCX_SPEF)
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set worst_hold  [sta::worst_slack -min]
    set worst_setup [sta::worst_slack -max]
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    set limit_misses [regexp -all {VIOLATED} $limits]
    puts [format "eco: round %d on sign-off's extraction: setup %.2f ps, hold %.2f ps, %d slew or load misses" \
      $round $worst_setup $worst_hold $limit_misses]
    if {$round > 1 && $worst_hold >= $final_hold_target && $worst_setup >= $final_setup_target && $limit_misses == 0} { break }
    if {$round == 4} { break }
    report_checks -path_delay max -group_path_count 20 -format end -slack_max $final_setup_margin
    report_checks -path_delay min -group_path_count 20 -format end -slack_max $final_hold_margin
    global_route -start_incremental
    if {$round == 1} {
      trim_idle_hold_cells $trim_hold_keep
    }
    if {$worst_setup < $final_setup_target} {
      trim_hold_cells $final_setup_margin $final_hold_margin
      repair_timing -setup -setup_margin $final_setup_margin
    }
    # A hold cell that the last round added can drive its load past the slew
    # limit on this reading (0.326 ns against 0.32 on the 64QAM top).
    if {$limit_misses > 0} {
      repair_design -slew_margin 25 -cap_margin 25
    }
    repair_timing -hold -hold_margin $final_hold_margin -hold_missed_only
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_time_limit 1800
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 8_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# With sign-off's extraction of the final layout read above, the reports
# take it. Otherwise the constraints are read again on the flow's own
# extraction, which ends the repair's clock wire derate.
if {$rcx_spef eq ""} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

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
