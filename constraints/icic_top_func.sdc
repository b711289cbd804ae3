# ============================================================================
# icic_top_func.sdc : top, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 714 [get_ports clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# test_mode low selects clk at the clock multiplexer and frees the reset.
set_case_analysis 0 [get_ports test_mode]

# The synthesized clock multiplexer takes clk on two inputs, so with test_mode
# low it still passes scan_clk for part of each cycle. scan_clk must be held
# low in functional use.
set_case_analysis 0 [get_ports scan_clk]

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

# equalizers
set_input_delay {*}$core -max 285 [get_ports eq*]
set_input_delay {*}$core -min 0   [get_ports eq*]

# FEC demapper
set_output_delay {*}$core -max 357 [get_ports fec*]
set_output_delay {*}$core -min 0   [get_ports fec*]

# reset and test
set_input_delay  {*}$core -max 285 [get_ports {rst_n test_mode scan_en scan_in*}]
set_input_delay  {*}$core -min 0   [get_ports {rst_n test_mode scan_en scan_in*}]
set_output_delay {*}$core -max 357 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
