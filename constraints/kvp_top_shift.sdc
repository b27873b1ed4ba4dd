# ==================================================================
# kvp_top_shift.sdc    Projector top level scan shift constraints
# ==================================================================

# Units are ps and fF, as in the kit's Liberty.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clocks, both at 100 MHz with aligned rising edges
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 27 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports wt_tready]

# ------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ------------------------------------------------------------------
# Core ports, clk
# ------------------------------------------------------------------

set outside [at_mean_arrival clk]
set core_inputs [get_ports {wt_tdata* wt_tvalid wt_tlast wt_tuser* act_data* act_valid act_start
                            act_restart act_token* req_token* req_head* req_restart req_valid
                            res_ready rst_n}]
set core_outputs [get_ports {wt_tready act_ready req_ready res_data* res_last res_valid}]
set_input_delay {*}$outside -max 5000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 5000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ------------------------------------------------------------------
# Register ports, ctrl_clk
# ------------------------------------------------------------------

set control [at_mean_arrival ctrl_clk]
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                                s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready ctrl_rst_n}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                                 s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$control -max 5000 $register_inputs
set_input_delay {*}$control -min 0 $register_inputs
set_output_delay {*}$control -max 5000 $register_outputs
set_output_delay {*}$control -min 0 $register_outputs
