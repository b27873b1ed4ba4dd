# ==================================================================
# timing.tcl    Port path timing of the model at one corner
# ==================================================================

# Units are ps and fF, as in the kit's Liberty.

set corner $::env(CORNER)
set model_dir $::env(MODEL_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach family [list INVBUF_LVT_${corner}_nldm_220122.lib.gz INVBUF_RVT_${corner}_nldm_220122.lib.gz \
                     SIMPLE_LVT_${corner}_nldm_211120.lib.gz AO_LVT_${corner}_nldm_211120.lib.gz \
                     SEQ_LVT_${corner}_nldm_220123.lib] {
  read_liberty $lib_dir/asap7sc7p5t_$family
}
read_verilog $model_dir/port_paths.v
link_design port_paths
read_spef $model_dir/port_paths.spef

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# The registers stand for a tree's leaves, so the clock arrives at 0
# with a leaf slew. Only the result gate's own registers lie behind it.
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_input_transition 40 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Drivers, loads and variation
# ------------------------------------------------------------------

set data_inputs [get_ports {wt_tdata wt_tvalid act_data act_valid res_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $data_inputs
set_load 5 [get_ports res_data]

set derate [expr {[info exists ::env(NOMINAL)] ? 0.0 : 0.05}]
set_timing_derate -early [expr {1 - $derate}] -cell_delay
set_timing_derate -late [expr {1 + $derate}] -cell_delay
set_timing_derate -early [expr {1 - $derate}] -net_delay
set_timing_derate -late [expr {1 + $derate}] -net_delay

# ------------------------------------------------------------------
# Budgets outside the block
# ------------------------------------------------------------------

set_input_delay -clock clk -max 489 [get_ports {wt_tdata wt_tvalid}]
set_input_delay -clock clk -max 356 [get_ports {act_data act_valid res_ready}]
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 400 [get_ports res_data]
set_output_delay -clock clk -min 0 [get_ports res_data]

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

foreach delay {max min} {
  foreach port {wt_tdata act_data wt_tvalid act_valid res_ready} {
    report_checks -from [get_ports $port] -path_delay $delay -fields {slew cap} -digits 1
  }
  report_checks -to [get_ports res_data] -path_delay $delay -fields {slew cap} -digits 1
}
report_clock_latency
