# ============================================================================
# icic_carrier_flow.sdc : partition, placement and clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 714  [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports clk] -add

# Both clocks arrive on the one clock port, never together, so no path
# between them is timed. scan_en stays free to let hold repair see the chains.
set_clock_groups -physically_exclusive -group clk -group scan_clk

set constraints [file dirname [info script]]
source [file join $constraints icic_margins.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival scan_clk]

source [file join $constraints icic_carrier_ports.sdc]

# scan
set_input_delay  {*}$test -max 2250 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$test -min 0    [get_ports {scan_en scan_in*}]
set_output_delay {*}$test -max 2250 [get_ports scan_out*]
set_output_delay {*}$test -min 0    [get_ports scan_out*]
