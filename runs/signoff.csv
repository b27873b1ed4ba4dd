name,figure,value
kvp_slice,bench_down_cycles_per_token,8192
kvp_slice,bench_first_result_cycles,44
kvp_slice,bench_up_cycles_per_vector,1024
kvp_slice,bench_up_shared_cycles_per_vector,256
kvp_slice,cell_area_um2,6615.31
kvp_slice,core_area_um2,22587.3
kvp_slice,die_area_um2,22927.2
kvp_slice,excepted_endpoints,0
kvp_slice,exceptions,1
kvp_slice,hold_slack_ns,0.006458
kvp_slice,period_ns,0.889
kvp_slice,power_mw,62.5071
kvp_slice,setup_slack_ns,0.009212
kvp_slice,synth_cells,51510
kvp_slice,timed_endpoints,24736
kvp_slice,wire_length_um,239339
kvp_slice_eco,bench_down_cycles_per_token,8192
kvp_slice_eco,bench_first_result_cycles,44
kvp_slice_eco,bench_up_cycles_per_vector,1024
kvp_slice_eco,bench_up_shared_cycles_per_vector,256
kvp_slice_eco,cell_area_um2,6636.5
kvp_slice_eco,core_area_um2,22587.3
kvp_slice_eco,die_area_um2,22927.2
kvp_slice_eco,eco_cells_added_or_moved,196
kvp_slice_eco,excepted_endpoints,0
kvp_slice_eco,exceptions,1
kvp_slice_eco,hold_slack_ns,0.0066
kvp_slice_eco,period_ns,0.889
kvp_slice_eco,power_mw,62.5136
kvp_slice_eco,setup_slack_ns,0.009236
kvp_slice_eco,synth_cells,52027
kvp_slice_eco,timed_endpoints,24736
kvp_slice_eco,wire_length_um,242491
kvp_top,bench_down_cycles_per_token,8192
kvp_top,bench_first_result_cycles,44
kvp_top,bench_up_cycles_per_vector,1024
kvp_top,bench_up_shared_cycles_per_vector,256
kvp_top,cell_area_um2,5913.12
kvp_top,core_area_um2,238331
kvp_top,die_area_um2,239553
kvp_top,excepted_endpoints,0
kvp_top,exceptions,1
kvp_top,hold_slack_ns,0.000812
kvp_top,period_ns,0.889
kvp_top,power_mw,516.243
kvp_top,setup_slack_ns,0.006827
kvp_top,synth_cells,29493
kvp_top,timed_endpoints,34711
kvp_top,wire_length_um,674458
kvp_top_eco,bench_down_cycles_per_token,8192
kvp_top_eco,bench_first_result_cycles,44
kvp_top_eco,bench_up_cycles_per_vector,1024
kvp_top_eco,bench_up_shared_cycles_per_vector,256
kvp_top_eco,cell_area_um2,5913.12
kvp_top_eco,core_area_um2,238331
kvp_top_eco,die_area_um2,239553
kvp_top_eco,eco_cells_added_or_moved,0
kvp_top_eco,excepted_endpoints,0
kvp_top_eco,exceptions,1
kvp_top_eco,hold_slack_ns,0.000812
kvp_top_eco,period_ns,0.889
kvp_top_eco,power_mw,516.294
kvp_top_eco,setup_slack_ns,0.006827
kvp_top_eco,synth_cells,29493
kvp_top_eco,timed_endpoints,34711
kvp_top_eco,wire_length_um,674458
