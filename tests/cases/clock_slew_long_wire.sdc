# ==================================================================
# clock_slew_long_wire.sdc    Clock of the long clock wire case
# ==================================================================

create_clock -name clk -period 889 [get_ports clk]
