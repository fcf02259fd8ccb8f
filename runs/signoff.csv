name,figure,value
peafowl_chip,bench_cycles,364288
peafowl_chip,bench_pass_turnaround_cycles,70
peafowl_chip,bench_passes_per_fragment,24
peafowl_chip,bench_sample_overruns,0
peafowl_chip,bench_swap_latency_cycles,69
peafowl_chip,cell_area_um2,472343
peafowl_chip,core_area_um2,3.9701e+06
peafowl_chip,die_area_um2,7.25764e+06
peafowl_chip,excepted_endpoints,1002
peafowl_chip,exceptions,19
peafowl_chip,hold_slack_ns,0.073294
peafowl_chip,max_delays_ns,40
peafowl_chip,multicycles,3
peafowl_chip,period_ns,10
peafowl_chip,power_mw,74.7358
peafowl_chip,setup_slack_ns,1.09768
peafowl_chip,synth_cells,23209
peafowl_chip,timed_endpoints,38363
peafowl_chip,wire_length_um,2.19705e+06
peafowl_chip_eco1,bench_cycles,364288
peafowl_chip_eco1,bench_pass_turnaround_cycles,70
peafowl_chip_eco1,bench_passes_per_fragment,24
peafowl_chip_eco1,bench_sample_overruns,0
peafowl_chip_eco1,bench_swap_latency_cycles,69
peafowl_chip_eco1,cell_area_um2,472343
peafowl_chip_eco1,core_area_um2,3.9701e+06
peafowl_chip_eco1,die_area_um2,7.25764e+06
peafowl_chip_eco1,excepted_endpoints,1004
peafowl_chip_eco1,exceptions,19
peafowl_chip_eco1,hold_slack_ns,0.073294
peafowl_chip_eco1,max_delays_ns,40
peafowl_chip_eco1,multicycles,3
peafowl_chip_eco1,period_ns,10
peafowl_chip_eco1,power_mw,74.7889
peafowl_chip_eco1,setup_slack_ns,1.09811
peafowl_chip_eco1,synth_cells,22956
peafowl_chip_eco1,timed_endpoints,38377
peafowl_chip_eco1,wire_length_um,2.20384e+06
peafowl_chip_eco2,bench_cycles,364288
peafowl_chip_eco2,bench_pass_turnaround_cycles,70
peafowl_chip_eco2,bench_passes_per_fragment,24
peafowl_chip_eco2,bench_sample_overruns,0
peafowl_chip_eco2,bench_swap_latency_cycles,69
peafowl_chip_eco2,cell_area_um2,472343
peafowl_chip_eco2,core_area_um2,3.9701e+06
peafowl_chip_eco2,die_area_um2,7.25764e+06
peafowl_chip_eco2,excepted_endpoints,1004
peafowl_chip_eco2,exceptions,19
peafowl_chip_eco2,hold_slack_ns,0.073294
peafowl_chip_eco2,max_delays_ns,40
peafowl_chip_eco2,multicycles,3
peafowl_chip_eco2,period_ns,10
peafowl_chip_eco2,power_mw,74.7976
peafowl_chip_eco2,setup_slack_ns,1.09812
peafowl_chip_eco2,synth_cells,23315
peafowl_chip_eco2,timed_endpoints,38383
peafowl_chip_eco2,wire_length_um,2.20476e+06
search_slice,bench_cycles,364288
search_slice,bench_pass_turnaround_cycles,70
search_slice,bench_passes_per_fragment,24
search_slice,bench_sample_overruns,0
search_slice,bench_swap_latency_cycles,69
search_slice,cell_area_um2,250581
search_slice,core_area_um2,564863
search_slice,die_area_um2,598560
search_slice,excepted_endpoints,0
search_slice,exceptions,5
search_slice,hold_slack_ns,0.069169
search_slice,period_ns,10
search_slice,power_mw,21.5697
search_slice,setup_slack_ns,0.309273
search_slice,synth_cells,10049
search_slice,timed_endpoints,18346
search_slice,wire_length_um,499635
