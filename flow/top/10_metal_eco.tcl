# ============================================================================
# 10_metal_eco.tcl : metal-only change on the routed icic_top
# ============================================================================
set corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. eco_metal.tcl]

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(TOP_HOOKS)]} {
  source $::env(TOP_HOOKS)
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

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
lassign [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : [split $signal_layers -]}] bottom top
set_routing_layers -signal $bottom-$top -clock $clock_layers
global_route -start_incremental
source $::env(ECO_CHANGE)
file mkdir $build/reports
eco_route {*}[split $signal_layers -] $build/reports/10_metal_eco.drc [list $bottom $top]

save_stage 10_metal_eco
file mkdir $build/reports
eco_write_record $build/reports/10_metal_eco.record

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# With TOP_RCX_LEFS set, the layout is read on OpenRCX's extraction, as the
# routed repair of release 1.3's tops reads it and sign-off does.
set rpt $build/reports/10_metal_eco
if {[info exists ::env(TOP_RCX_LEFS)] && $::env(TOP_RCX_LEFS) ne ""} {
  set ::env(RCX_LEFS) $::env(TOP_RCX_LEFS)
  set ::env(RCX_RULES) $::env(TOP_RCX_RULES)
  set ::env(RCX_DEF)  $build/10_metal_eco.def
  set ::env(RCX_SPEF) $build/10_metal_eco.rcx.spef
  exec openroad -no_splash -no_init -threads 1 -exit [file join [file dirname [info script]] ../rcx.tcl] \
    > $build/logs/10_metal_eco_rcx.log 2>@1
  read_spef -corner ss $::env(RCX_SPEF)
  read_spef -corner ff $::env(RCX_SPEF)
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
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
