# ==================================================================
# eco_spares_far.sdc    Clock of the far spares case
# ==================================================================

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
