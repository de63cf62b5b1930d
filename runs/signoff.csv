name,figure,value
bpa_slice,bench_pop_latency_cycles,7
bpa_slice,bench_slice_ops_per_cycle,2
bpa_slice,bench_slice_pops_per_cycle,1
bpa_slice,bench_slice_pushes_per_cycle,1
bpa_slice,cell_area_um2,6447.51
bpa_slice,core_area_um2,17087.3
bpa_slice,die_area_um2,17087.3
bpa_slice,excepted_endpoints,0
bpa_slice,exceptions,2
bpa_slice,hold_slack_ns,0.003474
bpa_slice,period_ns,1.3
bpa_slice,power_mw,85.0467
bpa_slice,setup_slack_ns,0.176676
bpa_slice,synth_cells,31938
bpa_slice,timed_endpoints,70306
bpa_slice,wire_length_um,413760
bpa_slice_b0,bench_pop_latency_cycles,7
bpa_slice_b0,bench_slice_ops_per_cycle,2
bpa_slice_b0,bench_slice_pops_per_cycle,1
bpa_slice_b0,bench_slice_pushes_per_cycle,1
bpa_slice_b0,cell_area_um2,6514.61
bpa_slice_b0,core_area_um2,17087.3
bpa_slice_b0,die_area_um2,17087.3
bpa_slice_b0,excepted_endpoints,0
bpa_slice_b0,exceptions,2
bpa_slice_b0,hold_slack_ns,0.004925
bpa_slice_b0,period_ns,1.25
bpa_slice_b0,power_mw,86.9455
bpa_slice_b0,setup_slack_ns,0.126922
bpa_slice_b0,synth_cells,31938
bpa_slice_b0,timed_endpoints,70306
bpa_slice_b0,wire_length_um,414129
bpa_slice_b1,bench_pop_latency_cycles,7
bpa_slice_b1,bench_slice_ops_per_cycle,2
bpa_slice_b1,bench_slice_pops_per_cycle,1
bpa_slice_b1,bench_slice_pushes_per_cycle,1
bpa_slice_b1,cell_area_um2,6548.69
bpa_slice_b1,core_area_um2,17087.3
bpa_slice_b1,die_area_um2,17087.3
bpa_slice_b1,excepted_endpoints,0
bpa_slice_b1,exceptions,2
bpa_slice_b1,hold_slack_ns,0.00604
bpa_slice_b1,period_ns,1.25
bpa_slice_b1,power_mw,86.9329
bpa_slice_b1,setup_slack_ns,0.068527
bpa_slice_b1,synth_cells,31840
bpa_slice_b1,timed_endpoints,70306
bpa_slice_b1,wire_length_um,418215
bpa_slice_c0,bench_pop_latency_cycles,7
bpa_slice_c0,bench_slice_ops_per_cycle,2
bpa_slice_c0,bench_slice_pops_per_cycle,1
bpa_slice_c0,bench_slice_pushes_per_cycle,1
bpa_slice_c0,cell_area_um2,6615.38
bpa_slice_c0,core_area_um2,17087.3
bpa_slice_c0,die_area_um2,17087.3
bpa_slice_c0,excepted_endpoints,0
bpa_slice_c0,exceptions,2
bpa_slice_c0,hold_slack_ns,0.005544
bpa_slice_c0,period_ns,1.111
bpa_slice_c0,power_mw,92.9342
bpa_slice_c0,setup_slack_ns,0.07366
bpa_slice_c0,synth_cells,31799
bpa_slice_c0,timed_endpoints,70306
bpa_slice_c0,wire_length_um,420294
bpa_top,bench_pop_latency_cycles,7
bpa_top,bench_slice_ops_per_cycle,2
bpa_top,bench_slice_pops_per_cycle,1
bpa_top,bench_slice_pushes_per_cycle,1
bpa_top,cell_area_um2,5597.8
bpa_top,core_area_um2,79615.5
bpa_top,die_area_um2,133810
bpa_top,excepted_endpoints,74
bpa_top,exceptions,10
bpa_top,hold_slack_ns,0.008833
bpa_top,max_delays_ns,1.3
bpa_top,period_ns,1.3
bpa_top,power_mw,359.497
bpa_top,setup_slack_ns,0.065967
bpa_top,synth_cells,26520
bpa_top,timed_endpoints,61832
bpa_top,wire_length_um,672628
bpa_top_b0,bench_pop_latency_cycles,7
bpa_top_b0,bench_slice_ops_per_cycle,2
bpa_top_b0,bench_slice_pops_per_cycle,1
bpa_top_b0,bench_slice_pushes_per_cycle,1
bpa_top_b0,cell_area_um2,5679.81
bpa_top_b0,core_area_um2,79615.5
bpa_top_b0,die_area_um2,133810
bpa_top_b0,excepted_endpoints,74
bpa_top_b0,exceptions,10
bpa_top_b0,hold_slack_ns,0.008819
bpa_top_b0,max_delays_ns,1.25
bpa_top_b0,period_ns,1.25
bpa_top_b0,power_mw,367.615
bpa_top_b0,setup_slack_ns,0.027522
bpa_top_b0,synth_cells,26520
bpa_top_b0,timed_endpoints,61832
bpa_top_b0,wire_length_um,673009
bpa_top_b1,bench_pop_latency_cycles,7
bpa_top_b1,bench_slice_ops_per_cycle,2
bpa_top_b1,bench_slice_pops_per_cycle,1
bpa_top_b1,bench_slice_pushes_per_cycle,1
bpa_top_b1,cell_area_um2,5517.29
bpa_top_b1,core_area_um2,79615.5
bpa_top_b1,die_area_um2,133810
bpa_top_b1,excepted_endpoints,74
bpa_top_b1,exceptions,10
bpa_top_b1,hold_slack_ns,0.010304
bpa_top_b1,max_delays_ns,1.25
bpa_top_b1,period_ns,1.25
bpa_top_b1,power_mw,367.398
bpa_top_b1,setup_slack_ns,0.062532
bpa_top_b1,synth_cells,25402
bpa_top_b1,timed_endpoints,60488
bpa_top_b1,wire_length_um,668175
bpa_top_c0,bench_pop_latency_cycles,7
bpa_top_c0,bench_slice_ops_per_cycle,2
bpa_top_c0,bench_slice_pops_per_cycle,1
bpa_top_c0,bench_slice_pushes_per_cycle,1
bpa_top_c0,cell_area_um2,5662.39
bpa_top_c0,core_area_um2,79615.5
bpa_top_c0,die_area_um2,133810
bpa_top_c0,excepted_endpoints,74
bpa_top_c0,exceptions,10
bpa_top_c0,hold_slack_ns,0.009218
bpa_top_c0,max_delays_ns,1.111
bpa_top_c0,period_ns,1.111
bpa_top_c0,power_mw,393.428
bpa_top_c0,setup_slack_ns,0.033706
bpa_top_c0,synth_cells,26840
bpa_top_c0,timed_endpoints,61832
bpa_top_c0,wire_length_um,662459
