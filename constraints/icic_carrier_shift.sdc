# ============================================================================
# icic_carrier_shift.sdc : partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The partition has one clock port, which carries scan_clk in this mode.
create_clock -name scan_clk -period 5000 [get_ports clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en is held high while the chains shift, so only the scan inputs of the
# flops are timed.
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source [file join $constraints icic_margins.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]

set_input_delay  {*}$test -max 2250 [all_inputs -no_clocks]
set_input_delay  {*}$test -min 0    [all_inputs -no_clocks]
set_output_delay {*}$test -max 2250 [all_outputs]
set_output_delay {*}$test -min 0    [all_outputs]
