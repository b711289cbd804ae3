# ============================================================================
# icic_carrier_ports.sdc : partition port budgets on clk
# ============================================================================
# Needs $core, the words that at_mean_arrival gave for clk.

# ----------------------------------------------------------------------------
# Samples and configuration
# ----------------------------------------------------------------------------
set_input_delay {*}$core -max 400 [get_ports {sample_* config_*}]
set_input_delay {*}$core -min 0   [get_ports {sample_* config_*}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst is ORed into clock gate enables, whose check falls at the gate's early
# clock pin. Its driver is a top register beside the partition, so the budget
# is shorter than that of the other inputs.
set_input_delay {*}$core -max 250 [get_ports rst]
set_input_delay {*}$core -min 0   [get_ports rst]

# ----------------------------------------------------------------------------
# Decision exchange
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 400 [get_ports {west_in_* east_in_*}]
set_input_delay  {*}$core -min 0   [get_ports {west_in_* east_in_*}]
set_output_delay {*}$core -max 350 [get_ports {west_out_* east_out_*}]
set_output_delay {*}$core -min -30 [get_ports {west_out_* east_out_*}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set_output_delay {*}$core -max 457 [get_ports result_*]
set_output_delay {*}$core -min 0   [get_ports result_*]
