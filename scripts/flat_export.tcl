# ============================================================================
# flat_export.tcl : placed top netlist and estimated parasitics
# ============================================================================
# Usage: PNR -exit scripts/flat_export.tcl with EXPORT_DB, EXPORT_NETLIST and
# EXPORT_SPEF set.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach name {EXPORT_DB EXPORT_NETLIST EXPORT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "ERROR flat_export: $name is not set"
    exit 1
  }
}
if {![file readable $::env(EXPORT_DB)]} {
  puts "ERROR flat_export: no database $::env(EXPORT_DB)"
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
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
write_verilog $::env(EXPORT_NETLIST)
