# Setup repair as in the slice
source $::env(PEAFOWL_ROOT)/flow/common/post_resize.tcl

# Scan enable tree
# The flow's SDC holds test_mode at 0, which makes u_core.scan_en a constant, so repair never
# sees its 3,400 scan flops. We free test_mode for one more repair_design, which buffers that
# net to the fanout, slew and capacitance limits, and hold it at 0 again after.
set scan_enable [get_nets u_core.scan_en]
puts "scan enable loads before: [llength [get_pins -of_objects $scan_enable -filter direction==input]]"
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
puts "scan enable loads after: [llength [get_pins -of_objects [get_nets u_core.scan_en] -filter direction==input]]"

# a buffer beside each slice data input (after repair, so that it stays the last driver)
source $::env(PEAFOWL_ROOT)/flow/peafowl_chip/input_beside.tcl
