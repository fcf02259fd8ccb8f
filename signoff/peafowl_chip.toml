include = "signoff/peafowl_chip.limits.toml"
design = "designs/peafowl_chip.json"
patience = 4

[files]
synth = "build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/base/1_2_yosys.v"
odb = "build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco_fix/6_final.odb"
gds = "build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco_fix/6_final_sealed.gds"

# pad cells' timing views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/peafowl_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peafowl_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/peafowl_chip_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened slice, from its own flow
[[macro]]
name = "search_slice"
lef = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/search_slice.lef"
gds = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final_filled.gds"
lib = { slow = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/search_slice_slow.lib", typical = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/search_slice_typ.lib", fast = "build/flow/search_slice/results/ihp-sg13g2/search_slice/base/search_slice_fast.lib" }

# The tester's timing from the interface specification: inputs change 3 to 10 ns after the
# core_clk pin's rising edge, and outputs are strobed 10 ns before the next one.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [3.0, 10.0]
output_ns = [0.0, 10.0]

# GPIO outputs change only on a register write; the SDC gives their pads two periods.
[[timing.port]]
name = ["gpio"]
modes = ["func"]
output_ns = [0.0, 0.0]

# smp_q drives only in test mode; its functional output budget is nominal.
[[timing.port]]
name = ["smp_q"]
modes = ["func"]
output_ns = [0.0, 0.0]

# scan
[[inserted]]
hold = { test_mode = 0 }
ports = []
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after placement; test_mode at 0 turns scan enable off"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.u_cs_sync.meta"]
modes = ["func"]
reason = "chip select seen by the core to set the SPI ready flag; in test mode the tester drives it on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["gpio"]
to = ["u_core.u_reg_file.g_gpio_sync[*].u_sync.meta"]
modes = ["func"]
reason = "GPIO inputs are outside pins, read through two-flop synchronizers; in test mode the tester drives them on core_clk, gpio[4] as scan enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ingest.u_fifo.overflow_smp", "u_core.u_ingest.u_fifo.rd_gray", "u_core.u_ingest.u_fifo.wr_gray", "u_core.u_spi_slave.is_read", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.write_toggle"]
reason = "Gray pointers of the sample FIFO, its overflow flag, and the SPI toggles and read-burst level"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ingest.u_fifo.storage"]
to = ["u_core.u_ingest.u_fifo.rd_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.addr", "u_core.u_spi_slave.wr_data"]
reason = "held SPI address and write word, taken when the synchronized write or read toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.spi_ready"]
reason = "the core's ready flag only releases the SPI frame reset, and changes only while spi_cs_n is high and spi_sclk is idle"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.rd_data"]
to = ["u_core.u_spi_slave.shift", "u_core.u_spi_slave.spi_miso"]
reason = "the read word is held in the core from the read toggle on and taken by spi_sclk at the end of the dummy byte, at least 300 ns later"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_sync.q"]
to = ["u_core.u_spi_slave.addr", "u_core.u_spi_slave.read_toggle", "u_core.u_spi_slave.wr_data", "u_core.u_spi_slave.write_toggle"]
reason = "the core reset clears the SPI hand-over words, and a frame may start only 100 ns after rst_n rises, so spi_sclk is idle at release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_sync.meta", "u_core.u_clock_reset.u_core_sync.q", "u_core.u_clock_reset.u_smp_sync.meta", "u_core.u_clock_reset.u_smp_sync.q"]
modes = ["func"]
reason = "asynchronous reset pad, released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.soft_ingest"]
modes = ["func"]
reason = "the ingest soft reset asserts the sample side at once and is released by its synchronizer"

# The board's load on the output and bidirectional pads
# The requirements allow board loads up to 10 pF, and the SDC puts 10 pF on every output.
# At the slow corner the kit's pad Liberty gives the pad pins a max_capacitance of 2.10 pF
# (Out16mA) and 2.19 pF (InOut16mA), while its delay tables reach 10 pF. The pad pins that
# face the board are held to the tables' range instead.
[[timing.macro_pin]]
name = ["u_pad_19_smp_q7.u_pad/pad", "u_pad_20_smp_q6.u_pad/pad", "u_pad_21_smp_q5.u_pad/pad", "u_pad_22_smp_q4.u_pad/pad", "u_pad_25_smp_q3.u_pad/pad", "u_pad_26_smp_q2.u_pad/pad", "u_pad_27_smp_q1.u_pad/pad", "u_pad_28_smp_q0.u_pad/pad", "u_pad_38_spi_miso.u_pad/pad", "u_pad_43_irq.u_pad/pad", "u_pad_44_pkt_det.u_pad/pad", "u_pad_45_gpio0.u_pad/pad", "u_pad_46_gpio1.u_pad/pad", "u_pad_56_gpio2.u_pad/pad", "u_pad_57_gpio3.u_pad/pad", "u_pad_58_gpio4.u_pad/pad"]
reason = "the board's 10 pF load: over the pad Liberty's max_capacitance of every output pad of the kit at the slow corner, inside the range of its delay tables"

# The kit's extra rules (its maximal deck, with the recommended rules such as TM2.bR) run on
# the top too, although it has over 10,000 cells.
[decks]
extra_rules = true

# One-line faults of the RTL that a bench run must catch at the pins
[[fault]]
patch = "tests/faults/sf_log2_clamp.patch"
fails = "bench"
