# ============================================================================
# rcx_timing.tcl : partition timing on OpenRCX parasitics
# ============================================================================
# Usage: PNR -exit scripts/rcx_timing.tcl with RCX_DEF, RCX_SPEF, RCX_MODE
# (func or shift) and RCX_REPORT set.

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corners  {ss ff}
set mode     $::env(RCX_MODE)
set_thread_count 8

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

define_corners {*}$corners
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}
read_def $::env(RCX_DEF)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Reports go through a file, because openroad does not pass them to
# with_output_to_variable.
proc report_text {command} {
  set path $::env(RCX_REPORT).part
  eval $command > $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  return $text
}

# One extraction serves both corners, as in sign-off, and each corner reads
# it with its own -corner.
foreach corner $corners {
  read_spef -corner $corner $::env(RCX_SPEF)
}

# Outputs that drive nothing (spare cells, unused carry outputs, unread
# configuration bits) have no wire to annotate. Any other driver left out
# means the SPEF is not of this layout.
set annotation [report_text "report_parasitic_annotation -report_unannotated"]
set block [ord::get_db_block]
set missing {}
if {![regexp {Found \d+ unannotated} $annotation]} {
  lappend missing "no annotation report"
}
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated} $line -> partial] && $partial > 0} {
    lappend missing "$partial partly annotated"
  }
  if {![regexp {^ (\S+)$} $line -> driver]} { continue }
  set term [$block findBTerm $driver]
  if {$term eq "NULL"} {
    set term [$block findITerm $driver]
  }
  if {$term eq "NULL"} {
    lappend missing $driver
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $driver
  }
}
if {[llength $missing] > 0} {
  puts "ERROR rcx_timing: $::env(RCX_SPEF) does not fit $::env(RCX_DEF): [lrange $missing 0 9]"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode SDC finds its port budgets' reference register on the built tree.
set ::clock_tree_built 1
read_sdc $root/constraints/icic_carrier_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The worst slack of every path group, the least of them for each check.
proc worst_slack {side corner} {
  set table [report_text "report_checks -path_delay $side -corner $corner -format slack_only -digits 2"]
  set worst ""
  foreach {-> slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $table] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set out [open $::env(RCX_REPORT) w]
puts $out "layout      [file normalize $::env(RCX_DEF)]"
puts $out "parasitics  [file normalize $::env(RCX_SPEF)]"
puts $out "mode        $mode"
puts $out ""
puts $out [format "%-8s %12s %12s" corner "setup ps" "hold ps"]
set failing 0
foreach corner $corners {
  set setup [worst_slack max $corner]
  set hold  [worst_slack min $corner]
  puts $out [format "%-8s %12.2f %12.2f" $corner $setup $hold]
  if {$setup < 0 || $hold < 0} { incr failing }
}
puts $out ""
puts $out [string trim [report_text "report_check_types -max_slew -max_capacitance -max_fanout"]]
set violators [report_text "report_check_types -max_slew -max_capacitance -max_fanout -violators"]
set count [regexp -all -line {\(VIOLATED\)} $violators]
puts $out ""
puts $out "limit violations  $count"
puts $out ""
puts $out [string trim [report_text "report_checks -path_delay max -corner ss -fields {slew cap fanout}"]]
puts $out ""
puts $out [string trim [report_text "report_checks -path_delay min -corner ff -fields {slew cap fanout}"]]
close $out

# Negative slack or a broken limit fails the reading, as it fails sign-off.
if {$failing > 0 || $count > 0} {
  puts "ERROR rcx_timing: $mode fails, see $::env(RCX_REPORT)"
  exit 1
}
