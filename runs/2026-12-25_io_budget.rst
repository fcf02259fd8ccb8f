I/O budget
==========

Flat timing through the pad cells, from scripts/io_budget.py.

| DATABASE search_slice build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final.odb sha256 ec40664adf0d387af97db3394f7735f18ff9e832385902f4a1d8f830455ff18f
| DATABASE peafowl_chip build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco/6_final.odb sha256 b1ab1dff1069b23f9640fc7995f4e8a2578cb05f9e93e3ed235ceefe347c4e21
| CLOCKS propagated
| CONSTRAINTS constraints
| PARASITICS peafowl_chip extracted from build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco/6_final.odb as at sign-off, *C_UNIT 0.88 PF
| PARASITICS peafowl_chip extracted from build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco/6_final.odb as at sign-off, *C_UNIT 1.12 PF
| PARASITICS search_slice extracted from build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final.odb as at sign-off, *C_UNIT 0.88 PF
| PARASITICS search_slice extracted from build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final.odb as at sign-off, *C_UNIT 1.12 PF

===========  ==============  ====================================================================  =======================================================================
interface    modes           budget                                                                source
===========  ==============  ====================================================================  =======================================================================
sample_bus   func            valid from 110 ns after a smp_clk pin edge until 2 ns after the next  Peafowl-RX specification, I/O budgets; Peafowl-RX interface, Sample bus
spi_in       func            0 to 20 ns after the spi_sclk pin edge                                Peafowl-RX specification, I/O budgets
spi_cs_n     func            0 to 20 ns after spi_sclk, and 30 ns to the core_clk synchronizer     Peafowl-RX specification, I/O budgets and Crossings
spi_miso     func            valid 25 ns before the next spi_sclk pin edge, held 0 ns              Peafowl-RX specification, I/O budgets
irq_pkt_det  func            valid within 12 ns of the core_clk pin edge (output delay -2 ns)      Peafowl-RX specification, I/O budgets
gpio_out     func            valid within 20 ns, two core periods, of the core_clk pin edge        Peafowl-RX specification, I/O budgets; Peafowl-RX interface, GPIO
gpio_in      func            pad to synchronizer within 10 ns                                      Peafowl-RX specification, I/O budgets
reset        func            pad to both reset synchronizers within 10 ns                          Peafowl-RX specification, Resets
scan_in      shift, capture  inputs change 3 to 10 ns after the core_clk pin edge, 40 ns period    Peafowl-RX interface, Test mode; Peafowl-RX specification, I/O budgets
scan_enable  shift, capture  inputs change 3 to 10 ns after the core_clk pin edge, 40 ns period    Peafowl-RX interface, Test mode; Peafowl-RX specification, I/O budgets
tester_in    shift, capture  inputs change 3 to 10 ns after the core_clk pin edge, 40 ns period    Peafowl-RX interface, Test mode; Peafowl-RX specification, I/O budgets
test_reset   shift, capture  inputs change 3 to 10 ns after the core_clk pin edge, 40 ns period    Peafowl-RX interface, Test mode; Peafowl-RX specification, I/O budgets
scan_out     shift, capture  strobed 10 ns before the next core_clk pin edge, held 0 ns            Peafowl-RX interface, Test mode; Peafowl-RX specification, I/O budgets
tester_out   shift, capture  strobed 10 ns before the next core_clk pin edge, held 0 ns            Peafowl-RX interface, Test mode; Peafowl-RX specification, I/O budgets
===========  ==============  ====================================================================  =======================================================================

================  ====================  =========  ===========================================================
pins              modes                 direction  no path, since
================  ====================  =========  ===========================================================
test_mode         func, shift, capture  in         held by case analysis in every mode
smp_q[*]          func                  out        the pads drive only in test mode, their enable is test_mode
smp_clk spi_sclk  shift, capture        in         not used in test mode, the clock muxes select core_clk
================  ====================  =========  ===========================================================

===========  =======  ======  =====  =========  =========  =====  ===================================================================
interface    mode     corner  check  path ns    margin ns  state  worst path
===========  =======  ======  =====  =========  =========  =====  ===================================================================
sample_bus   func     slow    setup  2.187      138.216    met    smp_i[4] to u_core.u_ingest.capture_sample[4]$_DFF_PN0_/D
sample_bus   func     slow    hold   0.217      1.287      met    smp_q[4] to u_core.u_ingest.capture_sample[12]$_DFF_PN0_/D
spi_in       func     slow    setup  3.864      26.439     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
spi_in       func     slow    hold   2.013      1.162      met    spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D
spi_cs_n     func     slow    setup  1.168      8.432      met    spi_cs_n to u_core.u_spi_slave.u_cs_sync.meta$_DFF_PN0_/D
spi_cs_n     func     slow    hold   1.555      0.742      met    spi_cs_n to u_core.u_spi_slave.shift[13]$_DFF_PN0_/RESET_B
spi_miso     func     slow    setup  4.733 (a)  18.265     met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
spi_miso     func     slow    hold   3.897 (a)  5.352      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
irq_pkt_det  func     slow    setup  4.989 (a)  3.510      met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
irq_pkt_det  func     slow    hold   4.104 (a)  6.845      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
gpio_out     func     slow    setup  6.327 (a)  10.214     met    u_core.u_reg_file.gpio_oe[3]$_DFFE_PN0P_/Q to gpio[3]
gpio_out     func     slow    hold   2.929 (a)  5.692      met    u_core.u_reg_file.gpio_oe[0]$_DFFE_PN0P_/Q to gpio[0]
gpio_in      func     slow    setup  1.977      7.613      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
reset        func     slow    setup  1.773      7.901      met    rst_n to u_core.u_clock_reset.u_smp_sync.meta$_DFF_PN0_/RESET_B
sample_bus   func     fast    setup  1.206      138.803    met    smp_i[7] to u_core.u_ingest.capture_sample[7]$_DFF_PN0_/D
sample_bus   func     fast    hold   0.085      1.664      met    smp_q[4] to u_core.u_ingest.capture_sample[12]$_DFF_PN0_/D
spi_in       func     fast    setup  1.795      28.159     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
spi_in       func     fast    hold   0.789      0.411      met    spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D
spi_cs_n     func     fast    setup  0.780      9.074      met    spi_cs_n to u_core.u_spi_slave.u_cs_sync.meta$_DFF_PN0_/D
spi_cs_n     func     fast    hold   0.907      0.521      met    spi_cs_n to u_core.u_spi_slave.shift[13]$_DFF_PN0_/RESET_B
spi_miso     func     fast    setup  2.016 (a)  22.001     met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
spi_miso     func     fast    hold   1.457 (a)  2.012      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
irq_pkt_det  func     fast    setup  2.107 (a)  8.227      met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
irq_pkt_det  func     fast    hold   1.524 (a)  2.671      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
gpio_out     func     fast    setup  2.715 (a)  15.616     met    u_core.u_reg_file.gpio_oe[3]$_DFFE_PN0P_/Q to gpio[3]
gpio_out     func     fast    hold   1.120 (a)  2.291      met    u_core.u_reg_file.gpio_oe[0]$_DFFE_PN0P_/Q to gpio[0]
gpio_in      func     fast    setup  1.070      8.785      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
reset        func     fast    setup  1.146      8.854      met    rst_n to _27473_/B
scan_in      shift    slow    setup  2.413      29.468     met    smp_i[4] to u_core.u_ingest.capture_sample[4]$_DFF_PN0_/D
scan_in      shift    slow    hold   0.250      0.706      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  shift    slow    setup  7.972      23.825     met    gpio[4] to u_core.u_slice0/u_combiner.lane_x[6]$_DFFE_PN0P_/SCE
scan_enable  shift    slow    hold   0.946      1.530      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    shift    slow    setup  4.090      27.768     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    shift    slow    hold   0.136      0.640      met    gpio[1] to u_core.u_reg_file.g_gpio_sync[1].u_sync.meta$_DFF_PN0_/D
test_reset   shift    slow    setup  8.383      23.428     met    rst_n to u_core.u_soft_map.bank_q[64]$_DFF_PN0_/RESET_B
test_reset   shift    slow    hold   0.897      1.389      met    rst_n to u_core.u_clock_reset.u_core_sync.q$_DFF_PN0_/RESET_B
scan_out     shift    slow    setup  6.427 (a)  20.110     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     shift    slow    hold   4.786 (a)  7.616      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   shift    slow    setup  4.989 (a)  21.506     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   shift    slow    hold   4.104 (a)  6.849      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
scan_in      shift    fast    setup  1.429      29.271     met    smp_i[7] to u_core.u_ingest.capture_sample[7]$_DFF_PN0_/D
scan_in      shift    fast    hold   0.102      1.926      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  shift    fast    setup  3.375      27.311     met    gpio[4] to u_core.u_slice0/u_combiner.lane_v[4]$_DFFE_PN0P_/SCE
scan_enable  shift    fast    hold   0.347      2.223      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    shift    fast    setup  2.018      28.633     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    shift    fast    hold   0.085      1.902      met    smp_q[4] to u_core.u_ingest.capture_sample[12]$_DFF_PN0_/D
test_reset   shift    fast    setup  3.211      27.428     met    rst_n to u_core.u_soft_map.bank_q[64]$_DFF_PN0_/RESET_B
test_reset   shift    fast    hold   0.412      2.260      met    rst_n to u_core.u_clock_reset.u_core_sync.q$_DFF_PN0_/RESET_B
scan_out     shift    fast    setup  2.638 (a)  25.619     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     shift    fast    hold   1.776 (a)  3.013      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   shift    fast    setup  2.107 (a)  26.225     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   shift    fast    hold   1.524 (a)  2.673      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
scan_in      capture  slow    setup  2.413      29.468     met    smp_i[4] to u_core.u_ingest.capture_sample[4]$_DFF_PN0_/D
scan_in      capture  slow    hold   0.250      0.706      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  capture  slow    setup  7.972      23.825     met    gpio[4] to u_core.u_slice0/u_combiner.lane_x[6]$_DFFE_PN0P_/SCE
scan_enable  capture  slow    hold   0.946      1.530      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    capture  slow    setup  4.090      27.768     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    capture  slow    hold   0.136      0.640      met    gpio[1] to u_core.u_reg_file.g_gpio_sync[1].u_sync.meta$_DFF_PN0_/D
test_reset   capture  slow    setup  8.383      23.428     met    rst_n to u_core.u_soft_map.bank_q[64]$_DFF_PN0_/RESET_B
test_reset   capture  slow    hold   0.897      1.389      met    rst_n to u_core.u_clock_reset.u_core_sync.q$_DFF_PN0_/RESET_B
scan_out     capture  slow    setup  6.427 (a)  20.110     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     capture  slow    hold   4.786 (a)  7.616      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   capture  slow    setup  4.989 (a)  21.506     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   capture  slow    hold   4.104 (a)  6.849      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
scan_in      capture  fast    setup  1.429      29.271     met    smp_i[7] to u_core.u_ingest.capture_sample[7]$_DFF_PN0_/D
scan_in      capture  fast    hold   0.102      1.926      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  capture  fast    setup  3.375      27.311     met    gpio[4] to u_core.u_slice0/u_combiner.lane_v[4]$_DFFE_PN0P_/SCE
scan_enable  capture  fast    hold   0.347      2.223      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    capture  fast    setup  2.018      28.633     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    capture  fast    hold   0.085      1.902      met    smp_q[4] to u_core.u_ingest.capture_sample[12]$_DFF_PN0_/D
test_reset   capture  fast    setup  3.211      27.428     met    rst_n to u_core.u_soft_map.bank_q[64]$_DFF_PN0_/RESET_B
test_reset   capture  fast    hold   0.412      2.260      met    rst_n to u_core.u_clock_reset.u_core_sync.q$_DFF_PN0_/RESET_B
scan_out     capture  fast    setup  2.638 (a)  25.619     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     capture  fast    hold   1.776 (a)  3.013      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   capture  fast    setup  2.107 (a)  26.225     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   capture  fast    hold   1.524 (a)  2.673      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
===========  =======  ======  =====  =========  =========  =====  ===================================================================

A missed figure is listed when the open item io_budget_sheet names its interface.

(a) The path drives the SDC's 10 pF board load through the pad, beyond the pad pin's max_capacitance in the kit's Liberty (sg13g2_IOPadInOut16mA 6.47 pF at fast, sg13g2_IOPadInOut16mA 2.19 pF at slow, sg13g2_IOPadOut16mA 6.50 pF at fast, sg13g2_IOPadOut16mA 2.10 pF at slow). Its delay is extrapolated from the pad's tables and is not a characterized figure.
