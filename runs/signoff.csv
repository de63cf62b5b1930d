name,figure,value
bpa_slice,bench_pop_latency_cycles,7
bpa_slice,bench_slice_ops_per_cycle,2
bpa_slice,bench_slice_pops_per_cycle,1
bpa_slice,bench_slice_pushes_per_cycle,1
bpa_slice,cell_area_um2,6617.03
bpa_slice,core_area_um2,17087.3
bpa_slice,die_area_um2,17087.3
bpa_slice,excepted_endpoints,0
bpa_slice,exceptions,3
bpa_slice,hold_slack_ns,0.010733
bpa_slice,period_ns,1.3
bpa_slice,power_mw,85.0658
bpa_slice,setup_slack_ns,0.07794
bpa_slice,synth_cells,32041
bpa_slice,timed_endpoints,60771
bpa_slice,wire_length_um,417259
bpa_slice_b0,bench_pop_latency_cycles,7
bpa_slice_b0,bench_slice_ops_per_cycle,2
bpa_slice_b0,bench_slice_pops_per_cycle,1
bpa_slice_b0,bench_slice_pushes_per_cycle,1
bpa_slice_b0,cell_area_um2,6617.03
bpa_slice_b0,core_area_um2,17087.3
bpa_slice_b0,die_area_um2,17087.3
bpa_slice_b0,excepted_endpoints,0
bpa_slice_b0,exceptions,3
bpa_slice_b0,hold_slack_ns,0.010733
bpa_slice_b0,period_ns,1.25
bpa_slice_b0,power_mw,86.9661
bpa_slice_b0,setup_slack_ns,0.02794
bpa_slice_b0,synth_cells,32041
bpa_slice_b0,timed_endpoints,60771
bpa_slice_b0,wire_length_um,417259
bpa_top,bench_pop_latency_cycles,7
bpa_top,bench_slice_ops_per_cycle,2
bpa_top,bench_slice_pops_per_cycle,1
bpa_top,bench_slice_pushes_per_cycle,1
bpa_top,cell_area_um2,5980.53
bpa_top,core_area_um2,79615.5
bpa_top,die_area_um2,133810
bpa_top,excepted_endpoints,74
bpa_top,exceptions,11
bpa_top,hold_slack_ns,0.012681
bpa_top,max_delays_ns,1.3
bpa_top,period_ns,1.3
bpa_top,power_mw,359.554
bpa_top,setup_slack_ns,0.072861
bpa_top,synth_cells,25585
bpa_top,timed_endpoints,52750
bpa_top,wire_length_um,671950
bpa_top_b0,bench_pop_latency_cycles,7
bpa_top_b0,bench_slice_ops_per_cycle,2
bpa_top_b0,bench_slice_pops_per_cycle,1
bpa_top_b0,bench_slice_pushes_per_cycle,1
bpa_top_b0,cell_area_um2,5980.67
bpa_top_b0,core_area_um2,79615.5
bpa_top_b0,die_area_um2,133810
bpa_top_b0,excepted_endpoints,74
bpa_top_b0,exceptions,11
bpa_top_b0,hold_slack_ns,0.013014
bpa_top_b0,max_delays_ns,1.25
bpa_top_b0,period_ns,1.25
bpa_top_b0,power_mw,367.676
bpa_top_b0,setup_slack_ns,0.022861
bpa_top_b0,synth_cells,25585
bpa_top_b0,timed_endpoints,52750
bpa_top_b0,wire_length_um,671955
