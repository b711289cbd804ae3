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
# macros some 200 ps before their registers. Each carrier's four macros are
# therefore moved behind a buffer of their own, so that they form a branch
# that is balanced against the registers.
set macro_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set carrier 1} {$carrier <= 4} {incr carrier} {
  set pins {}
  set x_sum 0
  set y_sum 0
  foreach inst [$block getInsts] {
    if {![string match "u_deskew${carrier}_bank*" [$inst getName]]} { continue }
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} { continue }
    foreach pin {rclk wclk} {
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins $iterm
    }
  }
  set root_net [[lindex $pins 0] getNet]

  set buffer [odb::dbInst_create $block $macro_buffer deskew${carrier}_clock_buffer]
  set net    [odb::dbNet_create $block deskew${carrier}_clock]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x_sum / [llength $pins]}] [expr {$y_sum / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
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
