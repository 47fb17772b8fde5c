name,figure,value
tpf_slice,bench_bist_cycles,20502
tpf_slice,bench_first_prefetch_cycles,14
tpf_slice,bench_obs_accepted_per_kcycle,1000
tpf_slice,bench_workload_end_ns,7161
tpf_slice,bench_workload_start_ns,2457
tpf_slice,cell_area_um2,3618.64
tpf_slice,core_area_um2,9856.72
tpf_slice,die_area_um2,10290.5
tpf_slice,excepted_endpoints,0
tpf_slice,exceptions,4
tpf_slice,hold_slack_ns,0.00961
tpf_slice,period_ns,1.176
tpf_slice,power_mw,13.5051
tpf_slice,setup_slack_ns,0.16094
tpf_slice,synth_cells,18293
tpf_slice,timed_endpoints,51837
tpf_slice,wire_length_um,125189
tpf_slice_1ghz,bench_bist_cycles,20502
tpf_slice_1ghz,bench_first_prefetch_cycles,14
tpf_slice_1ghz,bench_obs_accepted_per_kcycle,1000
tpf_slice_1ghz,bench_workload_end_ns,6096
tpf_slice_1ghz,bench_workload_start_ns,2096
tpf_slice_1ghz,cell_area_um2,3630.08
tpf_slice_1ghz,core_area_um2,9856.72
tpf_slice_1ghz,die_area_um2,10290.5
tpf_slice_1ghz,excepted_endpoints,0
tpf_slice_1ghz,exceptions,4
tpf_slice_1ghz,hold_slack_ns,0.006195
tpf_slice_1ghz,period_ns,1
tpf_slice_1ghz,power_mw,15.9757
tpf_slice_1ghz,setup_slack_ns,0.060331
tpf_slice_1ghz,synth_cells,18310
tpf_slice_1ghz,timed_endpoints,51839
tpf_slice_1ghz,wire_length_um,128838
tpf_top,bench_bist_cycles,20502
tpf_top,bench_first_prefetch_cycles,14
tpf_top,bench_obs_accepted_per_kcycle,1000
tpf_top,bench_workload_end_ns,7161
tpf_top,bench_workload_start_ns,2457
tpf_top,cell_area_um2,4136.89
tpf_top,core_area_um2,104061
tpf_top,die_area_um2,105622
tpf_top,excepted_endpoints,2116
tpf_top,exceptions,12
tpf_top,hold_slack_ns,0.006376
tpf_top,max_delays_ns,3.176
tpf_top,period_ns,1.176
tpf_top,power_mw,69.0923
tpf_top,setup_slack_ns,0.047667
tpf_top,synth_cells,18117
tpf_top,timed_endpoints,53451
tpf_top,wire_length_um,339216
tpf_top_1ghz,bench_bist_cycles,20502
tpf_top_1ghz,bench_first_prefetch_cycles,14
tpf_top_1ghz,bench_obs_accepted_per_kcycle,1000
tpf_top_1ghz,bench_workload_end_ns,6096
tpf_top_1ghz,bench_workload_start_ns,2096
tpf_top_1ghz,cell_area_um2,4121.11
tpf_top_1ghz,core_area_um2,104061
tpf_top_1ghz,die_area_um2,105622
tpf_top_1ghz,excepted_endpoints,2116
tpf_top_1ghz,exceptions,12
tpf_top_1ghz,hold_slack_ns,0.01042
tpf_top_1ghz,max_delays_ns,3
tpf_top_1ghz,period_ns,1
tpf_top_1ghz,power_mw,81.7984
tpf_top_1ghz,setup_slack_ns,0.048888
tpf_top_1ghz,synth_cells,18122
tpf_top_1ghz,timed_endpoints,53431
tpf_top_1ghz,wire_length_um,332266
tpf_top_eco,bench_bist_cycles,20502
tpf_top_eco,bench_first_prefetch_cycles,14
tpf_top_eco,bench_obs_accepted_per_kcycle,1000
tpf_top_eco,bench_workload_end_ns,7161
tpf_top_eco,bench_workload_start_ns,2457
tpf_top_eco,cell_area_um2,4001.6
tpf_top_eco,core_area_um2,104061
tpf_top_eco,die_area_um2,105622
tpf_top_eco,excepted_endpoints,2128
tpf_top_eco,exceptions,12
tpf_top_eco,hold_slack_ns,0.009564
tpf_top_eco,max_delays_ns,3.176
tpf_top_eco,period_ns,1.176
tpf_top_eco,power_mw,81.2359
tpf_top_eco,setup_slack_ns,0.112433
tpf_top_eco,synth_cells,18122
tpf_top_eco,timed_endpoints,50864
tpf_top_eco,wire_length_um,328530
tpf_top_rect,bench_bist_cycles,20502
tpf_top_rect,bench_first_prefetch_cycles,14
tpf_top_rect,bench_obs_accepted_per_kcycle,1000
tpf_top_rect,bench_workload_end_ns,7161
tpf_top_rect,bench_workload_start_ns,2457
tpf_top_rect,cell_area_um2,4077.38
tpf_top_rect,core_area_um2,78109.9
tpf_top_rect,die_area_um2,79404.5
tpf_top_rect,excepted_endpoints,2116
tpf_top_rect,exceptions,12
tpf_top_rect,hold_slack_ns,0.01017
tpf_top_rect,max_delays_ns,3.176
tpf_top_rect,period_ns,1.176
tpf_top_rect,power_mw,68.8691
tpf_top_rect,setup_slack_ns,0.082649
tpf_top_rect,synth_cells,18117
tpf_top_rect,timed_endpoints,53461
tpf_top_rect,wire_length_um,307450
