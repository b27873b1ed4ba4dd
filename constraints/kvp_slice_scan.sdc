# ==================================================================
# kvp_slice_scan.sdc    Projection slice scan port constraints
# ==================================================================

# Scan ports get half of the clock period each way, which is the
# 5 ns shift budget at 10 ns. scan_en is held at 0 in the functional
# mode and timed with this budget in shift mode.

set test_budget [expr {0.5 * [get_property [get_clocks clk] period]}]
set outside [at_mean_arrival clk]
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
