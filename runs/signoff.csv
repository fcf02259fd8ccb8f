name,figure,value
search_slice,bench_cycles,364288
search_slice,bench_pass_turnaround_cycles,70
search_slice,bench_passes_per_fragment,24
search_slice,bench_sample_overruns,0
search_slice,bench_swap_latency_cycles,69
search_slice,cell_area_um2,249143
search_slice,core_area_um2,564863
search_slice,die_area_um2,598560
search_slice,excepted_endpoints,0
search_slice,exceptions,5
search_slice,hold_slack_ns,0.07567
search_slice,period_ns,10
search_slice,power_mw,20.8779
search_slice,setup_slack_ns,1.33718
search_slice,synth_cells,12619
search_slice,timed_endpoints,18346
search_slice,wire_length_um,520834
