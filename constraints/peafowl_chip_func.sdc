# peafowl_chip, functional mode
# Pad ports are timed against the clock at its pin, as the interface specification states
# their windows; no budget here counts from the tree.

# clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name smp_clk -period 250.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
# test_mode is held low in operation, so the clock muxes pass smp_clk and spi_sclk and the
# smp_q pads stay inputs.
set_case_analysis 0 [get_ports test_mode]

# pads
# The board's drivers are taken to give 1.0 ns edges at the pads, as in test mode. OpenSTA
# reads the value between 20% and 80% of the swing, as the standard cells measure slew. The
# pad Liberty measures from 10% to 90%, so the pad pins see the same edge as 1.33 ns.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# transition
# A tenth of the period. The cells' own limit of about 2.5 ns let repair leave a gate driving
# 750 um of wire, which lost 2 ns once routed, so long nets are buffered before routing.
# The pad pins of the input pads keep the kit's own limit instead (3.5 ns in the pad Liberty),
# since the board sets their edge and no cell on the chip can change it. OpenSTA holds every
# pin to the tightest of this limit, its port's and its Liberty's, and refuses a limit on an
# instance pin, so those pins are reported at 1.33 ns over this one. Repair leaves nets
# driven by a port alone, and scripts/core_electrical.py holds those pins to the kit's limit.
set_max_transition 1.0 [current_design]

# sample bus, against the smp_clk pin
set samples [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay -clock smp_clk -max 110.0 $samples
set_input_delay -clock smp_clk -min 2.0 $samples

# SPI, mode 0, against the spi_sclk pin
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SPI chip select into the core
# The core sees spi_cs_n only through a two-flop synchronizer (the spi_ready flag). Counted
# from the pad, that path gets the host's 20 ns plus one core period, with no hold check. This
# bound is more specific than the spi_sclk to core_clk bound below and replaces it here.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# scan outputs
# The smp_q pads drive only in test mode (their enable is test_mode), so in operation any
# bound serves. We time them against the core_clk pad edge itself.
set_output_delay -clock core_clk -max 0.0 [get_ports {smp_q[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {smp_q[*]}]

# irq and pkt_det, valid within 12 ns of the core_clk pad edge
set_output_delay -clock core_clk -max -2.0 [get_ports {irq pkt_det}]
set_output_delay -clock core_clk -min 0.0 [get_ports {irq pkt_det}]

# GPIO outputs
# Our own budget: a GPIO pad is valid within two periods of the core_clk pad edge that loads
# GPIO_OUT or GPIO_OE. Those registers change only when the host writes them, at most once
# per SPI frame, and the testbench asserts that neither changes on two edges in a row, so the
# path to the pads gets two cycles and keeps its hold check at the launching edge.
set_output_delay -clock core_clk -max 0.0 [get_ports {gpio[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {gpio[*]}]
set_multicycle_path -setup 2 -to [get_ports {gpio[*]}]
set_multicycle_path -hold 1 -to [get_ports {gpio[*]}]

# GPIO inputs
# Asynchronous to every clock and taken by two-flop synchronizers. Our own budget keeps the
# pad-to-synchronizer path within one core period, and the hold check is meaningless for an
# asynchronous input.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {gpio[*]}]
set_false_path -hold -from [get_ports {gpio[*]}]

# reset
# rst_n asserts asynchronously and is released through a two-flop synchronizer in the core and
# in the sample domain. The bound keeps both synchronizers within one core period of the pad,
# and there is no hold relation to an asynchronous input.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# sample FIFO crossing
# Gray pointers cross each way through two-flop synchronizers, and the data words they guard
# are held while a pointer crosses. Skew between pointer bits must stay below one core period,
# so every path between the two clocks is bounded by 10 ns with no clock latency counted, and
# the hold check, which has no meaning between unrelated clocks, is dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# SPI hand-over
# Command and write words are held while a toggle crosses into the core through a two-flop
# synchronizer. Read data is held in the core from the read toggle on and taken by spi_sclk at
# least 300 ns later, and the core's spi_ready flag releases the SPI reset. All of these are
# held for several core periods, so the same 10 ns bound covers them, without hold checks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
