# ============================================================================
# 10_metal_eco.tcl : metal-only change on the routed icic_carrier
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/eco_metal.tcl

read_kit {SS FF}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The change script only rewires pins of cells that stand, spares among them.
# The fill stays, since no cell moves. The global route gives the touched
# nets guides on the change's own layers only, so that the masks above them
# stay. The detailed route keeps the design's whole range: below it, wires
# that stand on higher layers read as faults. With ECO_KEEP_BRANCHES=1 it
# keeps to the change's layers, and the wire above them is held or set
# aside (flow/eco_metal.tcl).
lassign [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "$min_layer $max_layer"}] bottom top
set_routing_layers -signal $bottom-$top
global_route -start_incremental
source $::env(ECO_CHANGE)
file mkdir $build_dir/reports
eco_route $min_layer $max_layer $build_dir/reports/10_metal_eco.drc [list $bottom $top]

save_stage 10_metal_eco
file mkdir $build_dir/reports
eco_write_record $build_dir/reports/10_metal_eco.record

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set rpt $build_dir/reports/10_metal_eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max                                      > $rpt.slack
report_worst_slack -min                                     >> $rpt.slack
report_tns                                                  >> $rpt.slack
foreach name $::eco_touched {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    report_checks -path_delay max -corner ss -through [get_pins $pin] -digits 1 >> $rpt.paths
    report_checks -path_delay min -corner ff -through [get_pins $pin] -digits 1 >> $rpt.paths
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt.drv
check_wiring
drt::check_drc -output_file $rpt.check_drc
