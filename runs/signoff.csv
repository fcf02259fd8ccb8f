name,figure,value
peafowl_chip,bench_cycles,364294
peafowl_chip,bench_pass_turnaround_cycles,70
peafowl_chip,bench_passes_per_fragment,24
peafowl_chip,bench_sample_overruns,0
peafowl_chip,bench_swap_latency_cycles,69
peafowl_chip,cell_area_um2,566926
peafowl_chip,core_area_um2,3.9701e+06
peafowl_chip,die_area_um2,7.25764e+06
peafowl_chip,excepted_endpoints,972
peafowl_chip,exceptions,19
peafowl_chip,hold_slack_ns,0.05338
peafowl_chip,max_delays_ns,40
peafowl_chip,multicycles,3
peafowl_chip,period_ns,10
peafowl_chip,power_mw,80.4097
peafowl_chip,setup_slack_ns,0.195796
peafowl_chip,synth_cells,26225
peafowl_chip,timed_endpoints,45039
peafowl_chip,wire_length_um,2.65065e+06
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
