# ============================================================================
# flat_export.tcl : top netlist and estimated parasitics
# ============================================================================
# Usage: PNR -exit scripts/flat_export.tcl with EXPORT_DB, EXPORT_NETLIST,
# EXPORT_SPEF and EXPORT_ESTIMATE (placement or global_routing) set.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {EXPORT_DB EXPORT_NETLIST EXPORT_SPEF EXPORT_ESTIMATE} {
  if {![info exists ::env($name)]} {
    puts "ERROR flat_export: $name is not set"
    exit 1
  }
}
if {![file readable $::env(EXPORT_DB)]} {
  puts "ERROR flat_export: no database $::env(EXPORT_DB)"
  exit 1
}
if {$::env(EXPORT_ESTIMATE) ni {placement global_routing}} {
  puts "ERROR flat_export: EXPORT_ESTIMATE is $::env(EXPORT_ESTIMATE), not placement or global_routing"
  exit 1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The slow libraries of the top's own flow, so that the estimate sees the
# same constant nets as its placement did.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(EXPORT_DB)

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -$::env(EXPORT_ESTIMATE) -spef_file $::env(EXPORT_SPEF)
write_verilog $::env(EXPORT_NETLIST)
