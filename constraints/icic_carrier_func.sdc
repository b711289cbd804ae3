# ============================================================================
# icic_carrier_func.sdc : partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en is held low in functional use, so the scan inputs of the flops are
# left out of this mode.
set_case_analysis 0 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints icic_margins.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

source [file join $constraints icic_carrier_ports.sdc]

# scan
set_input_delay  {*}$core -max 400 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 457 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
