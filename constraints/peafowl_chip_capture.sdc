# peafowl_chip, scan capture mode
# Pad ports are timed against the core_clk pin. Only core_clk exists: with test_mode high the
# clock muxes put every smp_clk and spi_sclk register on it.

# clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
# test_mode is high in every scan mode.
set_case_analysis 1 [get_ports test_mode]

# pads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# scan enable
# gpio[4] is scan enable in test mode. The tester drives it like the chain inputs, low around
# the capture edge, so it is timed at every scan flop in this mode too.
set_input_delay -clock core_clk -max 10.0 [get_ports {gpio[4]}]
set_input_delay -clock core_clk -min 3.0 [get_ports {gpio[4]}]

# scan chains, chain k in on smp_i[k] and out on smp_q[k]
# The tester's timing from the interface specification, against the core_clk pin: it changes
# every input 3 to 10 ns after the rising edge and strobes every output 10 ns before the next.
set_input_delay -clock core_clk -max 10.0 [get_ports {smp_i[*]}]
set_input_delay -clock core_clk -min 3.0 [get_ports {smp_i[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {smp_q[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {smp_q[*]}]

# other pins under test
# The tester drives and strobes them on core_clk with the same timing. The smp_q pads
# still feed the sample capture registers. The gpio pads are inputs in test mode, since
# test_mode clears their enables, so their output delay only completes the set.
set tester_inputs [get_ports {smp_q[*] smp_valid spi_cs_n spi_mosi gpio[0] gpio[1] gpio[2] gpio[3]}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 3.0 $tester_inputs
set tester_outputs [get_ports {spi_miso irq pkt_det gpio[*]}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# reset
# In test mode the resets bypass their synchronizers and come straight from the rst_n pad,
# so the tester drives rst_n like any other input and recovery and removal are timed.
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 3.0 [get_ports rst_n]
