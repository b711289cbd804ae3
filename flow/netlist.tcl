# ============================================================================
# netlist.tcl : gate netlist of a layout database
# ============================================================================
set db_file      $::env(NETLIST_DB)
set netlist_file $::env(NETLIST_FILE)
set drop_ports   [expr {[info exists ::env(NETLIST_DROP_PORTS)] ? $::env(NETLIST_DROP_PORTS) : ""}]

if {![file exists $db_file]} {
  error "no database $db_file"
}
read_db $db_file
set block [ord::get_db_block]

# Output buses named in NETLIST_DROP_PORTS lose their pins, and their nets
# stay as inner wires. The RTL ties scan_out low and the chains only reach
# it after stitching, so the equivalence copy is written without it.
foreach bus $drop_ports {
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

# Fill, decap and tap cells have no function and no timing view.
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $netlist_file
