# ============================================================================
# 5_place.tcl : repair, legalization and placed timing of icic_top
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Exchange bands
# ----------------------------------------------------------------------------
# The fences served global placement only. Without them, repair and clock
# buffers of the exchange registers can stand beside their loads in the band.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The clusters stand in the channels, placed from the partitions' boxes: four
# under each partition in the south channel and four over it in the north
# channel, both at mid height, two in each inner vertical channel at a third
# and two thirds of the exchange pins' band, and one in each edge channel at
# the middle of that band. The chains were stitched in the stage before, so
# the spare flops stay out of them.
if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  source [file join [file dirname [info script]] .. spares.tcl]
  set block [ord::get_db_block]
  set core  [$block getCoreArea]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "icic_carrier"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]

  # exchange pins' band of the partitions beside a channel
  proc exchange_band {partitions sides} {
    set low ""
    set high ""
    foreach inst $partitions side $sides {
      foreach iterm [$inst getITerms] {
        if {![string match "${side}_*" [[$iterm getMTerm] getName]]} { continue }
        set box [$iterm getBBox]
        set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
      }
    }
    return [list $low $high]
  }

  set points {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set y [expr {([$core yMin] + [$box yMin]) / 2}]
    foreach eighth {1 3 5 7} {
      lappend points [list [expr {[$box xMin] + $eighth * [$box dx] / 8}] $y]
    }
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    set y [expr {([$box yMax] + [$core yMax]) / 2}]
    foreach eighth {1 3 5 7} {
      lappend points [list [expr {[$box xMin] + $eighth * [$box dx] / 8}] $y]
    }
  }

  set first [lindex $partitions 0]
  set last  [lindex $partitions end]
  lassign [exchange_band [list $first] west] low high
  lappend points [list [expr {([$core xMin] + [[$first getBBox] xMin]) / 2}] [expr {($low + $high) / 2}]]
  foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lassign [exchange_band [list $west $east] {east west}] low high
    set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    foreach third {1 2} {
      lappend points [list $x [expr {$low + $third * ($high - $low) / 3}]]
    }
  }
  lassign [exchange_band [list $last] east] low high
  lappend points [list [expr {([[$last getBBox] xMax] + [$core xMax]) / 2}] [expr {($low + $high) / 2}]]

  # The spare flops take the clock multiplexer's output, the one cell that
  # both clock ports drive.
  set clock_cells {}
  foreach port {clk scan_clk} {
    lappend clock_cells [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
      [$iterm getInst] getName
    }]]
  }
  if {[llength [lindex $clock_cells 0]] != 1 || [lindex $clock_cells 0] ne [lindex $clock_cells 1]} {
    error "spares: no single clock multiplexer behind clk and scan_clk ($clock_cells)"
  }
  set clock_mux [$block findInst [lindex $clock_cells 0]]
  set root_net ""
  foreach iterm [$clock_mux getITerms] {
    if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
  }
  spare_insert $block $points $root_net
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. The clock ports are
# left to the clock tree stage.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# A fanout limit gives scan_en and the resets a buffer tree, since the kit's
# libraries set none.
set_max_fanout 24 [current_design]

# Design repair keeps a fifth of each slew and load limit in hand, because the
# global routes of the macro address nets run longer than the placement
# estimate.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing, slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max > $reports/5_place_wns.rpt
report_tns >> $reports/5_place_wns.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_limits.rpt
report_worst_slack -max
report_tns

if {[info exists ::env(SPARES)] && $::env(SPARES) eq "1"} {
  spare_report [ord::get_db_block] $reports/spares.rpt
}

save_stage 5_place
