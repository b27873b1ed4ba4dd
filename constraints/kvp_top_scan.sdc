# ==================================================================
# kvp_top_scan.sdc    Projector top level scan port constraints
# ==================================================================

# Scan ports get half of their clock's period each way, which is the
# 5 ns shift budget at 10 ns. Chain 3 holds the ctrl_clk registers,
# chains 0 to 2 those of clk. scan_en is held at 0 in the functional
# mode and timed with this budget in shift mode.

set core_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set control_budget [expr {0.5 * [get_property [get_clocks ctrl_clk] period]}]
set outside [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

set core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside -max $core_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

set_input_delay {*}$control -max $control_budget [get_ports {scan_in[3]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$control -max $control_budget [get_ports {scan_out[3]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[3]}]
