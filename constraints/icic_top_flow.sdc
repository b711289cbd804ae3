# ============================================================================
# icic_top_flow.sdc : top, placement and clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 714  [get_ports clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# test_mode picks one of the two at the clock multiplexer, so no path between
# them is timed. The test controls stay free to let hold repair see the chains.
set_clock_groups -logically_exclusive -group clk -group scan_clk

set constraints [file dirname [info script]]
source [file join $constraints icic_margins.sdc]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set test [at_mean_arrival scan_clk]

# equalizers
set_input_delay {*}$core -max 285 [get_ports eq*]
set_input_delay {*}$core -min 0   [get_ports eq*]

# FEC demapper
set_output_delay {*}$core -max 357 [get_ports fec*]
set_output_delay {*}$core -min 0   [get_ports fec*]

# reset
set_input_delay {*}$core -max 285 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]

# test
set_input_delay  {*}$test -max 2000 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$test -min 0    [get_ports {scan_en scan_in*}]

# test_mode is set before either clock runs and meets the clock multiplexer,
# whose check falls on the low half of scan_clk. A delay of 2000 ps after the
# mean arrival lay past that edge, so it gets 500 ps here.
set_input_delay  {*}$test -max 500  [get_ports test_mode]
set_input_delay  {*}$test -min 0    [get_ports test_mode]
set_output_delay {*}$test -max 2000 [get_ports scan_out*]
set_output_delay {*}$test -min 0    [get_ports scan_out*]

# The func mode times the chain ends on clk with the budgets of the other
# ports. Given only their shift budget here, the chain ends were left long,
# and sign-off read -232.7 ps from a chain's last flop to scan_out[33] and
# -72.3 ps from scan_in[35] to its first flop.
set_input_delay  {*}$core -max 285 [get_ports scan_in*] -add_delay
set_input_delay  {*}$core -min 0   [get_ports scan_in*] -add_delay
set_output_delay {*}$core -max 357 [get_ports scan_out*] -add_delay
set_output_delay {*}$core -min 0   [get_ports scan_out*] -add_delay
