# ============================================================================
# scan_netlist.tcl : netlist of a layout database for scan simulation
# ============================================================================
set db_file      $::env(SCAN_DB)
set netlist_file $::env(SCAN_NETLIST)

if {![file exists $db_file]} {
  error "no database $db_file"
}

read_db $db_file
write_verilog $netlist_file
