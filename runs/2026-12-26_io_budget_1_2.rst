I/O budget
==========

Flat timing through the pad cells, from scripts/io_budget.py.

| DATABASE search_slice build/flow/search_slice/results/ihp-sg13g2/search_slice/base/6_final.odb sha256 ec40664adf0d387af97db3394f7735f18ff9e832385902f4a1d8f830455ff18f
| DATABASE peafowl_chip build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1/6_final.odb sha256 6050a27bed957842adc45cab0f8fe680d7dbd4c71461312924b4e46bbb330e54
| CLOCKS propagated
| CONSTRAINTS constraints
| PARASITICS peafowl_chip extracted from build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1/6_final.odb as at sign-off, *C_UNIT 0.88 PF
| PARASITICS peafowl_chip extracted from build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1/6_final.odb as at sign-off, *C_UNIT 1.12 PF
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

===========  =======  ======  =====  =========  =========  =====  ===========================================================================
interface    mode     corner  check  path ns    margin ns  state  worst path
===========  =======  ======  =====  =========  =========  =====  ===========================================================================
sample_bus   func     slow    setup  2.164      138.259    met    smp_i[6] to u_core.u_ingest.capture_sample[6]$_DFF_PN0_/D
sample_bus   func     slow    hold   0.201      1.262      met    smp_q[3] to u_core.u_ingest.capture_sample[11]$_DFF_PN0_/D
spi_in       func     slow    setup  3.926      26.373     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
spi_in       func     slow    hold   2.044      1.188      met    spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D
spi_cs_n     func     slow    setup  1.179      8.417      met    spi_cs_n to u_core.u_spi_slave.u_cs_sync.meta$_DFF_PN0_/D
spi_cs_n     func     slow    hold   1.588      0.776      met    spi_cs_n to u_core.u_spi_slave.shift[9]$_DFF_PN0_/RESET_B
spi_miso     func     slow    setup  4.695 (a)  18.332     met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
spi_miso     func     slow    hold   3.887 (a)  5.321      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
irq_pkt_det  func     slow    setup  5.402 (a)  2.844      met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
irq_pkt_det  func     slow    hold   4.112 (a)  6.936      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
gpio_out     func     slow    setup  6.388 (a)  9.853      met    u_core.u_reg_file.gpio_oe[3]$_DFFE_PN0P_/Q to gpio[3]
gpio_out     func     slow    hold   2.723 (a)  5.481      met    u_core.u_reg_file.gpio_oe[1]$_DFFE_PN0P_/Q to gpio[1]
gpio_in      func     slow    setup  1.858      7.742      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
reset        func     slow    setup  2.259      7.438      met    rst_n to u_core.u_clock_reset.u_smp_sync.meta$_DFF_PN0_/RESET_B
sample_bus   func     fast    setup  1.200      138.805    met    smp_i[6] to u_core.u_ingest.capture_sample[6]$_DFF_PN0_/D
sample_bus   func     fast    hold   0.080      1.654      met    smp_q[3] to u_core.u_ingest.capture_sample[11]$_DFF_PN0_/D
spi_in       func     fast    setup  1.816      28.136     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
spi_in       func     fast    hold   0.799      0.418      met    spi_mosi to u_core.u_spi_slave.shift[0]$_DFF_PN0_/D
spi_cs_n     func     fast    setup  0.784      9.069      met    spi_cs_n to u_core.u_spi_slave.u_cs_sync.meta$_DFF_PN0_/D
spi_cs_n     func     fast    hold   0.917      0.532      met    spi_cs_n to u_core.u_spi_slave.shift[9]$_DFF_PN0_/RESET_B
spi_miso     func     fast    setup  2.002 (a)  22.024     met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
spi_miso     func     fast    hold   1.452 (a)  1.999      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
irq_pkt_det  func     fast    setup  2.253 (a)  7.987      met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
irq_pkt_det  func     fast    hold   1.528 (a)  2.710      met    u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q to pkt_det
gpio_out     func     fast    setup  2.705 (a)  15.554     met    u_core.u_reg_file.gpio_oe[3]$_DFFE_PN0P_/Q to gpio[3]
gpio_out     func     fast    hold   1.088 (a)  2.249      met    u_core.u_reg_file.gpio_oe[1]$_DFFE_PN0P_/Q to gpio[1]
gpio_in      func     fast    setup  1.027      8.829      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
reset        func     fast    setup  1.228      8.772      met    rst_n to _27473_/B
scan_in      shift    slow    setup  2.390      29.511     met    smp_i[6] to u_core.u_ingest.capture_sample[6]$_DFF_PN0_/D
scan_in      shift    slow    hold   0.258      0.734      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  shift    slow    setup  8.516      23.299     met    gpio[4] to u_core.u_slice0/u_combiner.lane_x[6]$_DFFE_PN0P_/SCE
scan_enable  shift    slow    hold   0.824      1.387      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    shift    slow    setup  4.152      27.699     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    shift    slow    hold   0.121      0.553      met    gpio[0] to u_core.u_reg_file.g_gpio_sync[0].u_sync.meta$_DFF_PN0_/D
test_reset   shift    slow    setup  8.185      23.602     met    rst_n to u_core.u_despreader.u_aligner.multiplicand[35]$_DFFE_PN0P_/RESET_B
test_reset   shift    slow    hold   1.254      1.750      met    rst_n to u_core.u_clock_reset.u_core_sync.meta$_DFF_PN0_/RESET_B
scan_out     shift    slow    setup  6.450 (a)  20.063     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     shift    slow    hold   4.781 (a)  7.629      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   shift    slow    setup  5.402 (a)  20.840     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   shift    slow    hold   3.887 (a)  6.873      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
scan_in      shift    fast    setup  1.423      29.271     met    smp_i[6] to u_core.u_ingest.capture_sample[6]$_DFF_PN0_/D
scan_in      shift    fast    hold   0.105      1.935      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  shift    fast    setup  3.534      27.172     met    gpio[4] to u_core.u_slice0/u_combiner.lane_v[4]$_DFFE_PN0P_/SCE
scan_enable  shift    fast    hold   0.305      2.179      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    shift    fast    setup  2.039      28.608     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    shift    fast    hold   0.080      1.895      met    smp_q[3] to u_core.u_ingest.capture_sample[11]$_DFF_PN0_/D
test_reset   shift    fast    setup  3.108      27.546     met    rst_n to u_core.u_despreader.u_aligner.zi[30]$_DFFE_PN0P_/RESET_B
test_reset   shift    fast    hold   0.500      2.361      met    rst_n to u_core.u_clock_reset.u_core_sync.meta$_DFF_PN0_/RESET_B
scan_out     shift    fast    setup  2.637 (a)  25.619     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     shift    fast    hold   1.778 (a)  3.034      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   shift    fast    setup  2.253 (a)  25.984     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   shift    fast    hold   1.452 (a)  2.694      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
scan_in      capture  slow    setup  2.390      29.511     met    smp_i[6] to u_core.u_ingest.capture_sample[6]$_DFF_PN0_/D
scan_in      capture  slow    hold   0.258      0.734      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  capture  slow    setup  8.516      23.299     met    gpio[4] to u_core.u_slice0/u_combiner.lane_x[6]$_DFFE_PN0P_/SCE
scan_enable  capture  slow    hold   0.824      1.387      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    capture  slow    setup  4.152      27.699     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    capture  slow    hold   0.121      0.553      met    gpio[0] to u_core.u_reg_file.g_gpio_sync[0].u_sync.meta$_DFF_PN0_/D
test_reset   capture  slow    setup  8.185      23.602     met    rst_n to u_core.u_despreader.u_aligner.multiplicand[35]$_DFFE_PN0P_/RESET_B
test_reset   capture  slow    hold   1.254      1.750      met    rst_n to u_core.u_clock_reset.u_core_sync.meta$_DFF_PN0_/RESET_B
scan_out     capture  slow    setup  6.450 (a)  20.063     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     capture  slow    hold   4.781 (a)  7.629      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   capture  slow    setup  5.402 (a)  20.840     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   capture  slow    hold   3.887 (a)  6.873      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
scan_in      capture  fast    setup  1.423      29.271     met    smp_i[6] to u_core.u_ingest.capture_sample[6]$_DFF_PN0_/D
scan_in      capture  fast    hold   0.105      1.935      met    smp_i[2] to u_core.u_ingest.capture_valid$_DFF_PN0_/SCD
scan_enable  capture  fast    setup  3.534      27.172     met    gpio[4] to u_core.u_slice0/u_combiner.lane_v[4]$_DFFE_PN0P_/SCE
scan_enable  capture  fast    hold   0.305      2.179      met    gpio[4] to u_core.u_reg_file.g_gpio_sync[4].u_sync.meta$_DFF_PN0_/D
tester_in    capture  fast    setup  2.039      28.608     met    spi_mosi to u_core.u_spi_slave.is_write$_DFFE_PN0P_/D
tester_in    capture  fast    hold   0.080      1.895      met    smp_q[3] to u_core.u_ingest.capture_sample[11]$_DFF_PN0_/D
test_reset   capture  fast    setup  3.108      27.546     met    rst_n to u_core.u_despreader.u_aligner.zi[30]$_DFFE_PN0P_/RESET_B
test_reset   capture  fast    hold   0.500      2.361      met    rst_n to u_core.u_clock_reset.u_core_sync.meta$_DFF_PN0_/RESET_B
scan_out     capture  fast    setup  2.637 (a)  25.619     met    u_core.u_slice1/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[7]
scan_out     capture  fast    hold   1.778 (a)  3.034      met    u_core.u_slice0/g_lane[2].u_lane.hold[10]$_DFFE_PN0P_/Q to smp_q[3]
tester_out   capture  fast    setup  2.253 (a)  25.984     met    u_core.u_irq_ctrl.irq$_DFF_PN0_/Q to irq
tester_out   capture  fast    hold   1.452 (a)  2.694      met    u_core.u_spi_slave.spi_miso$_DFF_PN0_/Q to spi_miso
===========  =======  ======  =====  =========  =========  =====  ===========================================================================

A missed figure is listed when the open item io_budget_sheet names its interface.

(a) The path drives the SDC's 10 pF board load through the pad, beyond the pad pin's max_capacitance in the kit's Liberty (sg13g2_IOPadInOut16mA 6.47 pF at fast, sg13g2_IOPadInOut16mA 2.19 pF at slow, sg13g2_IOPadOut16mA 6.50 pF at fast, sg13g2_IOPadOut16mA 2.10 pF at slow). Its delay is extrapolated from the pad's tables and is not a characterized figure.

Pad edges
---------

Delay from the core_clk pin edge to the pad at the board load, in func mode. A pulse at the pin is its length in core cycles plus the trailing edge's delay minus the leading edge's, and these figures are also written to io_edges.tsv.

=======  ======  ====  ======  ======  ===========  =====================================
pad      corner  edge  max ns  min ns  launched by  startpoint
=======  ======  ====  ======  ======  ===========  =====================================
irq      slow    rise  8.856   7.612   core_clk     spare50_sdff1/Q
irq      slow    fall  8.426   7.227   core_clk     spare50_sdff1/Q
irq      fast    rise  3.713   3.243   core_clk     spare50_sdff1/Q
irq      fast    fall  3.299   2.880   core_clk     spare50_sdff1/Q
pkt_det  slow    rise  8.071   7.280   core_clk     u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q
pkt_det  slow    fall  7.735   6.986   core_clk     u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q
pkt_det  fast    rise  3.435   3.097   core_clk     u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q
pkt_det  fast    fall  3.059   2.760   core_clk     u_core.u_irq_ctrl.pkt_det$_DFF_PN0_/Q
=======  ======  ====  ======  ======  ===========  =====================================
