# ==================================================================
# kvp_slice_shift.sdc    Projection slice scan shift constraints
# ==================================================================

# Units are ps and fF, as in the kit's Liberty.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clock clk, 100 MHz shift
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have typical views only, so they take 10%. Their
# setup and hold checks both grow, since a smaller hold would help.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -early 1.10 -cell_check $memories
set_timing_derate -late 1.10 -cell_check $memories

# ------------------------------------------------------------------
# Ports facing the spine
# ------------------------------------------------------------------

set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n wgt_* opd_* cmd_*}]
set outputs [get_ports psum_*]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
