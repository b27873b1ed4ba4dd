# Fault case of the port-paths check (Makefile port-paths-fault): the
# weight inputs arrive 100 ps later than their budget, counted from the
# same reference register as the top's SDC, so setup at SS misses on
# the extracted final layout and the check must fail.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 589 [get_ports {wt_tdata*}]
