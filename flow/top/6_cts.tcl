# ============================================================================
# 6_cts.tcl : clock tree and timing repair of icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_place
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------
# Port buffering leaves the clock inputs out, so each gets its buffer here,
# ahead of the clock multiplexer.
foreach port {clk scan_clk} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
}

# ----------------------------------------------------------------------------
# Deskew macro clocks
# ----------------------------------------------------------------------------
# The tree builder puts register files and partitions on one macro tree,
# balanced to the partitions' insertion delay, which clocked the deskew
# macros some 200 ps before their registers. The macros of each half of a
# vertical channel are therefore moved behind a buffer of their own, at the
# end of the exchange band beside them, so that they form a branch that is
# balanced against the registers.
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set die          [$block getDieArea]
set die_middle   [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]
array unset clock_group
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
  set box   [$inst getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set upper [expr {[$box yMin] > $die_middle}]
  set key   "[expr {$x / [ord::microns_to_dbu 20.0]}]_$upper"
  foreach pin {rclk wclk} {
    lappend clock_group($key) [$inst findITerm $pin]
  }
  set edge [expr {$upper ? [$box yMin] - 2 * $row_height : [$box yMax] + $row_height}]
  if {![info exists band_end($key)]} { set band_end($key) $edge }
  set band_end($key) [expr {$upper ? min($band_end($key), $edge) : max($band_end($key), $edge)}]
  set macro_x($key) $x
}

set index 0
foreach key [lsort [array names clock_group]] {
  set pins $clock_group($key)
  set root_net [[lindex $pins 0] getNet]
  incr index
  set buffer [odb::dbInst_create $block $macro_buffer deskew_clock_buffer$index]
  set net    [odb::dbNet_create $block deskew_clock$index]
  $net setSigType CLOCK
  $buffer setLocation $macro_x($key) $band_end($key)
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "cts: $index deskew macro clock buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree reaches each partition's clk pin early by the insertion delay of
# its timing view, so the partition's registers line up with the top's.
# The tree builder prices its trunks by the layers that they will be routed
# on, whatever set_wire_rc -clock says (M4, M5 and the platform's value gave
# the same tree).
#
# Trunks of more than 80 um between buffers ran up to 400 um through the
# crowded channels on the global routes, with 306 ps of slew on one. The
# router gives the clock nets a wide rule by default when blocks cover most
# of the core, and the crowded channels cannot spare the tracks: the global
# route dropped it on 69 nets and overflowed twice as much with it.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_slew $clock_slew \
  -max_skew $clock_skew \
  -distance_between_buffers 80 \
  -clone_clock_gates \
  -useful_skew 70 \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew                 > $reports/6_cts_tree.rpt
report_clock_latency             >> $reports/6_cts_tree.rpt
report_partition_clocks $reports/6_cts_partitions.rpt

# ----------------------------------------------------------------------------
# Clock gate delay
# ----------------------------------------------------------------------------
# The tree balances the registers, so a clock gate's clock pin comes ahead of
# them by its own branch, up to 210 ps here, and the gating checks of the
# handover and queue gates missed by up to 134 ps on the global routes. Each
# gate whose enable misses gets buffers ahead of its clock pin, one at a time,
# until the check passes or the gate's registers would fall 40 ps behind the
# mean arrival, which the handover's port budget to the partition allows.
# The gates of the input registers are left alone, since those registers
# must stay within 35.7 ps of the mean arrival; the routed repair stage
# balances them.
set gate_buffer BUFx4_ASAP7_75t_L
set delayed 0
set mean [mean_clock_arrival clk ss]
array unset port_gate
foreach endpoint [get_fanout -from [get_ports eq*] -endpoints_only] {
  set clock [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "lib_pin_name == CLK"]
  if {[llength $clock] != 1} { continue }
  set gate [clock_gate_of $clock]
  if {$gate ne ""} { set port_gate([get_full_name $gate]) 1 }
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  if {[info exists port_gate([get_full_name $gate])]} { continue }
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set clock  [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  for {set step 0} {$step < 12} {incr step} {
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack == "INF" || $slack > 5.0} { break }
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set late 0
    foreach sink $sinks {
      set late [expr {max($late, [get_property $sink arrival_max_rise])}]
    }
    if {$late > $mean + 40.0} { break }
    # Brackets in a new instance name would read as bus bits downstream.
    set name [string map {[ _ ] _ \\ {}} [get_full_name $gate]]_delay$step
    insert_buffer -buffer_cell $gate_buffer -load_pins $clock -buffer_name $name -net_name ${name}_net
    incr delayed
    estimate_parasitics -placement
  }
}
puts "cts: $delayed buffers ahead of clock gates"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The input registers are balanced before hold repair, since hold cells
# sized for a late input register cost their setup later. They launch the
# paths to the packet queues in the north channel, which cross the
# partition, and release 1.0's rule holds them early until the routed repair
# brings them into the port-skew limit: their late arrival within 15 ps of
# the mean puts their midpoint 40 to 70 ps ahead of it. In the outline of
# release 1.1 the base top read -22.4 ps at global route with 756 of
# overflow and routed clean this way. With the midpoint brought to the mean
# it read -122.9 ps with 1,728 and stopped at 51 router violations, and held
# 40 and 55 ps early, -65.0 ps with 1,191 and -48.4 ps with 1,119 (23 router
# violations left).
balance_port_gates 0.0 15.0 late
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The flow constraints keep both clocks live, so hold repair also covers the
# scan shift paths at the fast corner.
# The kit's hold buffers (HB*) fall under the dont-use pattern of the weak
# cells and are freed here. Each scan link between two clock gates' leaves
# and each equalizer input needs up to 60 ps at the fast corner, and BUFx2
# gives 10 ps, so hold repair ran out of its buffer allowance without them.
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50 {*}$hold_repair_args
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set rpt $reports/6_cts
report_worst_slack -max                                          > $rpt.slack
report_worst_slack -min                                         >> $rpt.slack
report_tns                                                      >> $rpt.slack
report_checks -path_delay max -group_path_count 10 -corner ss \
  -fields {slew cap fanout} -digits 1                            > $rpt.paths
report_checks -path_delay min -group_path_count 10 -corner ff \
  -fields {slew cap fanout} -digits 1                           >> $rpt.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv
report_design_area                                               > $rpt.area
report_worst_slack -max
report_worst_slack -min

save_stage 6_cts
