# ============================================================================
# icic_top_shift.sdc : top, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# test_mode high selects scan_clk at the clock multiplexer and holds the
# synchronized reset inactive.
set_case_analysis 1 [get_ports test_mode]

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

# clk is a plain input here, stopped at the clock multiplexer.
set_input_delay  {*}$test -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$test -min 0    [all_inputs -no_clocks]
set_output_delay {*}$test -max 2000 [all_outputs]
set_output_delay {*}$test -min 0    [all_outputs]
