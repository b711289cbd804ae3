# ============================================================================
# grid_study.tcl : static drop of the top grid on a routed database
# ============================================================================
# Reads a routed top, optionally rebuilds its grid by GRID_SCRIPT, takes each
# instance's power from a table (instance and watts, tab-separated) and
# writes the drop of each supply net. Used to compare grid variants only;
# the drop that counts is sign-off's.
read_db $::env(STUDY_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# Ohms per square and per cut, from the kit's extraction rules.
foreach {layer ohms} {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
  M4 0.487  V4 11.8  M5 0.463  V5 11.8  M6 0.380  V6 8.2
  M7 0.401  V7 8.2   M8 0.401  V8 6.3   M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Grid variant
# ----------------------------------------------------------------------------
if {[info exists ::env(GRID_SCRIPT)]} {
  source $::env(GRID_SCRIPT)
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set file [open $::env(STUDY_POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { set_pdnsim_inst_power -inst $name -power $watts }
}
close $file

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------
# The supply pins are the M9 straps, which stand for the bump array.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $::env(STUDY_OUT).$net.csv
}
