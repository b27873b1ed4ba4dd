name,figure,value
kvp_slice,bench_down_cycles_per_token,8192
kvp_slice,bench_first_result_cycles,44
kvp_slice,bench_up_cycles_per_vector,1024
kvp_slice,bench_up_shared_cycles_per_vector,256
kvp_slice,cell_area_um2,6612.8
kvp_slice,core_area_um2,22587.3
kvp_slice,die_area_um2,22927.2
kvp_slice,excepted_endpoints,0
kvp_slice,exceptions,2
kvp_slice,hold_slack_ns,0.006048
kvp_slice,period_ns,0.889
kvp_slice,power_mw,62.5098
kvp_slice,setup_slack_ns,0.010517
kvp_slice,synth_cells,51510
kvp_slice,timed_endpoints,20094
kvp_slice,wire_length_um,239363
kvp_slice_eco,bench_down_cycles_per_token,8192
kvp_slice_eco,bench_first_result_cycles,44
kvp_slice_eco,bench_up_cycles_per_vector,1024
kvp_slice_eco,bench_up_shared_cycles_per_vector,256
kvp_slice_eco,cell_area_um2,6633.99
kvp_slice_eco,core_area_um2,22587.3
kvp_slice_eco,die_area_um2,22927.2
kvp_slice_eco,eco_cells_added_or_moved,196
kvp_slice_eco,excepted_endpoints,0
kvp_slice_eco,exceptions,2
kvp_slice_eco,hold_slack_ns,0.006081
kvp_slice_eco,period_ns,0.889
kvp_slice_eco,power_mw,62.5156
kvp_slice_eco,setup_slack_ns,0.010812
kvp_slice_eco,synth_cells,52027
kvp_slice_eco,timed_endpoints,20094
kvp_slice_eco,wire_length_um,242497
kvp_top,bench_down_cycles_per_token,8192
kvp_top,bench_first_result_cycles,44
kvp_top,bench_up_cycles_per_vector,1024
kvp_top,bench_up_shared_cycles_per_vector,256
kvp_top,cell_area_um2,5915.41
kvp_top,core_area_um2,254033
kvp_top,die_area_um2,255299
kvp_top,excepted_endpoints,0
kvp_top,exceptions,2
kvp_top,hold_slack_ns,-0.155001
kvp_top,period_ns,0.889
kvp_top,power_mw,20.4141
kvp_top,setup_slack_ns,-0.279895
kvp_top,synth_cells,29502
kvp_top,timed_endpoints,28412
kvp_top,wire_length_um,688768
kvp_slice,all_levels_cells,49304
kvp_slice,bench_max_down_cycles_per_token,8192
kvp_slice,bench_max_first_result_cycles,44
kvp_slice,bench_max_up_cycles_per_vector,1024
kvp_slice,bench_max_up_shared_cycles_per_vector,256
kvp_slice,bench_min_down_cycles_per_token,8192
kvp_slice,bench_min_first_result_cycles,44
kvp_slice,bench_min_up_cycles_per_vector,1024
kvp_slice,bench_min_up_shared_cycles_per_vector,256
kvp_slice,branches_percent,100
kvp_slice,clock_arrival_clk_func_FF_ns,0.15825
kvp_slice,clock_arrival_clk_func_SS_ns,0.253871
kvp_slice,clock_arrival_clk_func_TT_ns,0.192289
kvp_slice,clock_arrival_clk_shift_FF_ns,0.15825
kvp_slice,clock_arrival_clk_shift_SS_ns,0.253871
kvp_slice,clock_arrival_clk_shift_TT_ns,0.192289
kvp_slice,clock_latency_ns,0.253871
kvp_slice,clock_power_mw,3.23414
kvp_slice,clock_skew_ns,0.03875
kvp_slice,clock_slew_ps,44.527
kvp_slice,combinational_power_mw,15.5879
kvp_slice,control_mutants_percent,80
kvp_slice,core_height_um,112.05
kvp_slice,core_width_um,201.582
kvp_slice,crossings,0
kvp_slice,die_height_um,113.13
kvp_slice,die_width_um,202.662
kvp_slice,drc_stock_markers,15167
kvp_slice,drc_violations,0
kvp_slice,hold_slack_func_FF_ns,0.006048
kvp_slice,hold_slack_func_SS_ns,0.033523
kvp_slice,hold_slack_func_TT_ns,0.01941
kvp_slice,hold_slack_shift_FF_ns,0.006048
kvp_slice,hold_slack_shift_SS_ns,0.033523
kvp_slice,hold_slack_shift_TT_ns,0.01941
kvp_slice,internal_power_mw,31.7395
kvp_slice,ir_drop_mv,4.541
kvp_slice,ir_drop_pct,0.648714
kvp_slice,leakage_power_mw,0.953733
kvp_slice,lines_percent,100
kvp_slice,logic_cells,49304
kvp_slice,macro_area_um2,5042.75
kvp_slice,macro_power_mw,35.8357
kvp_slice,mutants_percent,90
kvp_slice,pad_power_mw,0
kvp_slice,period_clk_ns,0.889
kvp_slice,placed_cells,54503
kvp_slice,port_skew_ns,0.00756295
kvp_slice,registers,4633
kvp_slice,router_violations,0
kvp_slice,rtl_simulation_s,16.012
kvp_slice,sequential_power_mw,7.85202
kvp_slice,setup_slack_func_FF_ns,0.111644
kvp_slice,setup_slack_func_SS_ns,0.010517
kvp_slice,setup_slack_func_TT_ns,0.078241
kvp_slice,setup_slack_shift_FF_ns,4.85445
kvp_slice,setup_slack_shift_SS_ns,4.73435
kvp_slice,setup_slack_shift_TT_ns,4.81375
kvp_slice,switching_power_mw,12.8166
kvp_slice,utilisation_pct,51.9271
kvp_slice,vias,488874
kvp_slice,wire_capacitance_FF_pf,37.541
kvp_slice,wire_capacitance_SS_pf,37.541
kvp_slice,wire_capacitance_TT_pf,37.541
kvp_slice,wire_length_M1_um,0
kvp_slice,wire_length_M2_um,69946.8
kvp_slice,wire_length_M3_um,84671.5
kvp_slice,wire_length_M4_um,64408.5
kvp_slice,wire_length_M5_um,10279.8
kvp_slice,wire_length_M6_um,10056
kvp_slice,wire_length_M7_um,0
kvp_slice,wire_length_M8_um,0
kvp_slice,wire_length_M9_um,0
kvp_slice,wire_length_Pad_um,0
kvp_slice,workload_energy_nj,7476.97
kvp_slice,workload_ns,119613
