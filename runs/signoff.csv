name,figure,value
tpf_slice,bench_bist_cycles,20502
tpf_slice,bench_first_prefetch_cycles,14
tpf_slice,bench_obs_accepted_per_kcycle,1000
tpf_slice,bench_workload_end_ns,7139
tpf_slice,bench_workload_start_ns,2435
tpf_slice,cell_area_um2,3544.49
tpf_slice,core_area_um2,9856.72
tpf_slice,die_area_um2,10290.5
tpf_slice,excepted_endpoints,0
tpf_slice,exceptions,7
tpf_slice,hold_slack_ns,0.008619
tpf_slice,period_ns,1.176
tpf_slice,power_mw,16.1964
tpf_slice,setup_slack_ns,0.199893
tpf_slice,synth_cells,18290
tpf_slice,timed_endpoints,42274
tpf_slice,wire_length_um,120088
