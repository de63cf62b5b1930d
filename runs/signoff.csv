name,figure,value
bpa_slice,bench_pop_latency_cycles,8
bpa_slice,bench_slice_ops_per_cycle,2
bpa_slice,bench_slice_pops_per_cycle,1
bpa_slice,bench_slice_pushes_per_cycle,1
bpa_slice,cell_area_um2,6588.76
bpa_slice,core_area_um2,17087.3
bpa_slice,die_area_um2,17087.3
bpa_slice,excepted_endpoints,0
bpa_slice,exceptions,3
bpa_slice,hold_slack_ns,0.009887
bpa_slice,period_ns,1.3
bpa_slice,power_mw,84.8208
bpa_slice,setup_slack_ns,0.127446
bpa_slice,synth_cells,31995
bpa_slice,timed_endpoints,60765
bpa_slice,wire_length_um,409466
