// Top-level testbench of peafowl_chip, driven through its pads only.
// Each run is chosen by +test=NAME. Runs with a case stream the samples of
// tests/cases/NAME, compare every window result and the despread symbols with
// the model's files as they complete, and check the status registers at the
// end. The resets and spi runs first put the chip through resets and frames,
// and the irq_low run checks the irq pin's polarity setting. With +pkt_hold
// the packet run goes on to replay its fragments around pkt_det's hold, and
// +soft_search, +burst_windows, +sign_trial, +trial_diagonal, +restart and
// +double_restart add cases to the resets, spi, bins and two_tx runs.
`timescale 1ns / 1ps

module peafowl_tb;

  // register map
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] CTRL          = 16'h0001;
  localparam logic [15:0] STATUS        = 16'h0002;
  localparam logic [15:0] IRQ_STATUS    = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] SEED1         = 16'h0005;
  localparam logic [15:0] SEED2         = 16'h0006;
  localparam logic [15:0] CODE_OFFSET   = 16'h0007;
  localparam logic [15:0] SEARCH_CFG    = 16'h0008;
  localparam logic [15:0] DET_CFG       = 16'h0009;
  localparam logic [15:0] DSP_CTRL      = 16'h000A;
  localparam logic [15:0] DSP_PHASE     = 16'h000B;
  localparam logic [15:0] DSP_FREQ      = 16'h000C;
  localparam logic [15:0] DSP_STATUS    = 16'h000D;
  localparam logic [15:0] GPIO_OUT      = 16'h000E;
  localparam logic [15:0] GPIO_OE       = 16'h000F;
  localparam logic [15:0] GPIO_IN       = 16'h0010;
  localparam logic [15:0] OVERRUN_COUNT = 16'h0011;
  localparam logic [15:0] TURNAROUND    = 16'h0012;
  localparam logic [15:0] PASSES        = 16'h0013;
  localparam logic [15:0] FRAGMENT      = 16'h0014;
  localparam logic [15:0] RESULT        = 16'h0018;
  localparam logic [15:0] SYMBOLS       = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5046_0200;
  localparam int FRAGMENT_SAMPLES = 2048;

  // interrupt sources
  localparam int IRQ_WINDOW = 0;
  localparam int IRQ_DETECT = 1;
  localparam int IRQ_SYMBOLS = 2;
  localparam int IRQ_OVERRUN = 3;
  localparam logic [3:0] IRQ_ENABLED = 4'b1101;
  localparam int IRQ_LOW = 8;

  // A fragment's search takes at most 80 + 24 * 2048 + 23 * 80 cycles from
  // its swap. The margin covers the ingest and the power pipeline.
  localparam int SEARCH_LIMIT_CYCLES = 80 + 24 * 2048 + 23 * 80 + 1000;

  // pads
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  wire smp_clk;
  wire smp_valid;
  wire [7:0] smp_i;
  wire [7:0] smp_q_radio;
  wire [7:0] smp_q;
  wire spi_cs_n;
  wire spi_sclk;
  wire spi_mosi;
  wire spi_miso;
  wire irq;
  wire pkt_det;
  wire [4:0] gpio;
  logic [4:0] gpio_level = '0;
  logic [4:0] gpio_drive = '0;

  assign smp_q = smp_q_radio;

  // The gpio pads are pulled low, so that whatever the chip drives on them is seen in every
  // run. The bench drives a pad only where a run sets an input level.
  for (genvar i = 0; i < 5; i++) begin : g_gpio
    assign gpio[i] = gpio_drive[i] ? gpio_level[i] : 1'bz;
    pulldown (gpio[i]);
  end

  peafowl_chip dut (
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .spi_cs_n  (spi_cs_n),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .pkt_det   (pkt_det),
    .gpio      (gpio),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode)
  );

  peafowl_spi_host spi (
    .cs_n (spi_cs_n),
    .sclk (spi_sclk),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  peafowl_sample_source source (
    .smp_clk   (smp_clk),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q_radio)
  );

  // core clock
  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // heartbeat for the service loop, and pin monitors
  logic tick = 1'b0;
  realtime irq_rise_time = 0.0;

  always #1000 tick = ~tick;

  // IRQ_LOW turns the irq pin active low. irq_idle_level is the level that the bench expects
  // with no request, and a run changes it only once the pin has settled there.
  logic irq_idle_level = 1'b0;
  wire irq_asserted = irq ^ irq_idle_level;

  always @(posedge irq_asserted) irq_rise_time = $realtime;

  // irq and pkt_det stay asserted for at least 16 core cycles once they rise,
  // unless rst_n cuts the pulse
  bit pins_judged = 0;
  bit irq_pulses_judged = 1;
  realtime pkt_det_rise_time = 0.0;
  realtime pkt_det_fall_time = 0.0;
  realtime reset_time = 0.0;

  always @(posedge pkt_det) pkt_det_rise_time = $realtime;
  always @(negedge pkt_det) pkt_det_fall_time = $realtime;
  always @(negedge rst_n) reset_time = $realtime;

  always @(negedge irq_asserted)
    if (pins_judged && irq_pulses_judged && reset_time < irq_rise_time && $realtime - irq_rise_time < 16 * period_ns - 0.01)
      fail($sformatf("irq was released %0.1f ns after it was asserted (idle level %0d)", $realtime - irq_rise_time,
                     irq_idle_level));

  always @(negedge pkt_det)
    if (pins_judged && reset_time < pkt_det_rise_time && $realtime - pkt_det_rise_time < 16 * period_ns - 0.01)
      fail($sformatf("pkt_det fell %0.1f ns after it rose", $realtime - pkt_det_rise_time));

  // gpio outputs
  // The SDC gives GPIO_OUT and GPIO_OE two core periods to the pads, which holds only because
  // they change on a host write alone. We decode the written words on the SPI pins and sample
  // the pads left to the chip at every falling core_clk edge. A word loads its register on the
  // third or fourth core edge after its last bit, so it allows one change within four periods
  // of that bit, and no change may follow another on the next edge.
  int frame_bits = 0;
  logic [7:0] frame_command;
  logic [15:0] frame_address;
  logic [15:0] word_address;
  realtime gpio_write_time = -1.0e9;
  bit gpio_write_used = 1;
  logic [4:0] gpio_seen = '0;
  logic [4:0] gpio_watched = '0;
  bit gpio_changed = 0;
  bit gpio_changed_before = 0;

  always @(negedge spi_cs_n) frame_bits = 0;

  always @(posedge spi_sclk)
    if (!spi_cs_n) begin
      if (frame_bits < 8) frame_command = {frame_command[6:0], spi_mosi};
      else if (frame_bits < 24) frame_address = {frame_address[14:0], spi_mosi};
      frame_bits++;
      word_address = frame_address + 16'((frame_bits - 56) / 32);
      if (frame_command == 8'h02 && frame_bits >= 56 && frame_bits % 32 == 24 &&
          (word_address == GPIO_OUT || word_address == GPIO_OE)) begin
        gpio_write_time = $realtime;
        gpio_write_used = 0;
      end
    end

  // rst_n clears both registers at once, and a pad that the bench takes over or lets go of
  // starts afresh
  always @(negedge core_clk) begin
    gpio_changed = 0;
    for (int i = 0; i < 5; i++)
      if (gpio_watched[i] && gpio[i] !== gpio_seen[i]) gpio_changed = 1;
    if (!pins_judged || !rst_n || test_mode || gpio_watched !== ~gpio_drive) begin
      gpio_changed = 0;
    end else if (gpio_changed) begin
      if (gpio_changed_before)
        fail($sformatf("gpio pads changed on two core_clk edges in a row, %b after %b", gpio, gpio_seen));
      if (gpio_write_used || $realtime - gpio_write_time > 4.5 * period_ns)
        fail($sformatf("gpio pads changed from %b to %b with no write to GPIO_OUT or GPIO_OE", gpio_seen, gpio));
      gpio_write_used = 1;
    end
    gpio_changed_before = gpio_changed;
    gpio_seen = gpio;
    gpio_watched = ~gpio_drive;
  end

  // run state and reporting
  string test = "";
  string case_name = "";
  string case_root = "tests/cases";
  string stage = "start";
  int errors = 0;
  realtime deadline = 3.0e6;

  initial begin
    forever begin
      #20000;
      if ($realtime > deadline) begin
        $display("BENCH FAIL %s: watchdog expired at %0.1f us during %s", run_name(), $realtime / 1000.0, stage);
        $finish;
      end
    end
  end

  // a case that rides on another run is named after both
  function automatic string run_name();
    return case_name == test ? test : {test, "/", case_name};
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s", run_name(), message);
    errors++;
  endfunction

  // The simulation completes the time step after $finish, so the
  // failing process waits here for good.
  event halt;

  task automatic stop_on_errors();
    if (errors > 0) begin
      $display("BENCH FAIL %s: stopped after %0d errors during %s", run_name(), errors, stage);
      $finish;
      @(halt);
    end
  endtask

  function automatic void expect_word(string what, logic [31:0] got, logic [31:0] expected);
    if (got !== expected) fail($sformatf("%s is 0x%08x, expected 0x%08x", what, got, expected));
  endfunction

  // case files, where bit 32 marks a word that the file did not fill
  localparam int MAX_SETUP = 512;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_SYMBOL_WORDS = 2 + 256;
  localparam int MAX_LEAD_IN = 4;

  logic [32:0] params [16];
  logic [32:0] setup [MAX_SETUP];
  logic [32:0] windows [6 * MAX_WINDOWS];
  logic [32:0] symbols [MAX_SYMBOL_WORDS];

  int fragments;
  int smp_period_ps;
  int arm_fragment;
  logic [31:0] arm_value;
  int window_count;
  bit has_symbols;
  int slots;
  int window_length;
  logic [31:0] setup_dsp_ctrl;
  logic [31:0] setup_dsp_phase;
  logic [31:0] setup_search_cfg;
  int lead_in_segments;
  logic [31:0] lead_in_config [MAX_LEAD_IN];
  int lead_in_count [MAX_LEAD_IN];
  int lead_in_samples;

  // case progress
  int windows_seen;
  bit symbols_seen;
  bit armed;
  bit auto_start;
  int start_phase;
  bit last_detect;
  realtime window_time [MAX_WINDOWS];

  // registers as the resets and spi runs set them, with every gpio pad driven
  localparam logic [31:0] CONFIG_VALUES [12] = '{
    32'h0000_000A, 32'h0002_AB5D, 32'h0005_3C71, 32'h0001_2345,
    32'h0005_0903, 32'h0000_0031, 32'h0000_5730, 32'h0000_02C5,
    32'h0000_FF40, 32'h0000_0000, 32'h0000_0015, 32'h0000_001F
  };

  function automatic logic [31:0] reset_value(int address);
    case (address)
      ID:         return ID_VALUE;
      SEED1:      return 32'h1;
      SEED2:      return 32'h1;
      SEARCH_CFG: return 32'h0008_0000;
      DET_CFG:    return 32'd64;
      DSP_CTRL:   return 32'h0000_0040;
      GPIO_IN:    return {27'b0, gpio_level};
      PASSES:     return 32'd31;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic string register_name(int address);
    string names [30] = '{
      "ID", "CTRL", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "SEED1", "SEED2",
      "CODE_OFFSET", "SEARCH_CFG", "DET_CFG", "DSP_CTRL", "DSP_PHASE",
      "DSP_FREQ", "DSP_STATUS", "GPIO_OUT", "GPIO_OE", "GPIO_IN",
      "OVERRUN_COUNT", "TURNAROUND", "PASSES", "FRAGMENT", "0x0015", "0x0016",
      "0x0017", "RESULT", "NOISE_FLOOR", "CAND0", "CAND1", "CAND2", "CAND3"
    };
    if (address < 30) return names[address];
    if (address >= SYMBOLS && address < SYMBOLS + 256) return $sformatf("SYMBOLS[%0d]", address - SYMBOLS);
    return $sformatf("0x%04x", address);
  endfunction

  function automatic string describe_result(int index, logic [31:0] value);
    case (index)
      0: return $sformatf("0x%08x (window %0d, detect %0d)", value, value[15:0], value[16]);
      1: return $sformatf("0x%08x (noise floor %0d)", value, value[15:0]);
      default: return $sformatf("0x%08x (phase %0d, bin %0d, valid %0d, power %0d)",
                                value, value[10:0], $signed(value[14:12]), value[15], value[31:16]);
    endcase
  endfunction

  function automatic string describe_dsp_status(logic [31:0] value);
    return $sformatf("0x%08x (tracked phase %0d, sign %0d, fragments %0d, done %0d, busy %0d)",
                     value, $signed(value[12:0]), value[16], value[23:20], value[24], value[25]);
  endfunction

  function automatic string describe_symbol(logic [31:0] value);
    return $sformatf("0x%08x (I %0d, Q %0d)", value, $signed(value[31:16]), $signed(value[15:0]));
  endfunction

  // Read count registers from first and compare with their reset values
  task automatic check_reset_values(logic [15:0] first, int count, string when);
    spi.read_burst(first, count);
    for (int i = 0; i < count; i++)
      expect_word($sformatf("%s %s", register_name(first + i), when), spi.data[i], reset_value(first + i));
    stop_on_errors();
  endtask

  task automatic write_config();
    for (int i = 0; i < 12; i++) spi.data[i] = CONFIG_VALUES[i];
    spi.write_burst(IRQ_ENABLE, 12);
  endtask

  task automatic check_config(string when);
    spi.read_burst(IRQ_ENABLE, 9);
    for (int i = 0; i < 9; i++)
      expect_word($sformatf("%s %s", register_name(IRQ_ENABLE + i), when), spi.data[i], CONFIG_VALUES[i]);
    stop_on_errors();
  endtask

  // Asynchronous resets act in simulation only on an edge, so rst_n falls
  // after a high start. The SPI flops see no edge of their reset until
  // spi_cs_n rises in a frame, which leaves the first frame after a random
  // start misaligned, so we drop spi_cs_n once without a clock first.
  task automatic power_up();
    stage = "power-up reset";
    #1;
    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
    spi.start_ns = $realtime + 100.0;
    spi.select_only();
    spi.start_ns = spi.cs_rise_time + 50.0;
    pins_judged = 1;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
    spi.start_ns = $realtime + 100.0;
  endtask

  // case files

  task automatic load_case();
    string directory;
    int loaded;
    int total;
    bit ended;

    directory = {case_root, "/", case_name};
    stage = {"loading ", directory};
    foreach (params[i]) params[i] = 33'h1_0000_0000;
    foreach (setup[i]) setup[i] = 33'h1_0000_0000;
    foreach (windows[i]) windows[i] = 33'h1_0000_0000;
    foreach (symbols[i]) symbols[i] = 33'h1_0000_0000;

    $readmemh({directory, "/params.hex"}, params);
    for (int i = 0; i < 7; i++)
      if (params[i][32]) fail($sformatf("%s/params.hex has no word %0d", directory, i));
    stop_on_errors();

    fragments = params[0][31:0];
    smp_period_ps = params[1][31:0];
    arm_fragment = params[2][31:0];
    arm_value = params[3][31:0];
    window_count = params[4][31:0];
    has_symbols = params[5][0];
    lead_in_segments = params[6][31:0];
    lead_in_samples = 0;

    if (fragments < 1 || fragments > source.MAX_SAMPLES / FRAGMENT_SAMPLES)
      fail($sformatf("params.hex asks for %0d fragments", fragments));
    if (smp_period_ps < 240000 || smp_period_ps > 260000)
      fail($sformatf("params.hex gives an smp_clk period of %0d ps", smp_period_ps));
    if (arm_fragment > fragments)
      fail($sformatf("params.hex arms during fragment %0d of %0d", arm_fragment - 1, fragments));
    if (window_count > MAX_WINDOWS)
      fail($sformatf("params.hex expects %0d windows", window_count));
    if (params[5][31:0] > 1)
      fail($sformatf("params.hex word 5 is %0d", params[5][31:0]));
    if (lead_in_segments > MAX_LEAD_IN)
      fail($sformatf("params.hex gives %0d segments before the search", lead_in_segments));
    else if (!params[7 + 2 * lead_in_segments][32])
      fail($sformatf("params.hex holds more than %0d segments before the search", lead_in_segments));
    stop_on_errors();
    for (int i = 0; i < lead_in_segments; i++) begin
      lead_in_config[i] = params[7 + 2 * i][31:0];
      lead_in_count[i] = params[8 + 2 * i][31:0];
      lead_in_samples += lead_in_count[i];
      if (params[7 + 2 * i][32] || params[8 + 2 * i][32])
        fail($sformatf("params.hex lacks segment %0d before the search", i));
      else if (lead_in_count[i] < 1 || lead_in_config[i][31:20] != 0)
        fail($sformatf("params.hex segment %0d before the search is 0x%08x, %0d samples", i,
                       lead_in_config[i], lead_in_count[i]));
    end
    if ((fragments * FRAGMENT_SAMPLES + lead_in_samples) > source.MAX_SAMPLES)
      fail($sformatf("%0d samples before the search do not fit", lead_in_samples));
    stop_on_errors();

    $readmemh({directory, "/setup.hex"}, setup);
    ended = 0;
    window_length = 1;
    setup_dsp_ctrl = 32'h40;
    setup_dsp_phase = 0;
    setup_search_cfg = 32'h0008_0000;
    for (int i = 0; i < MAX_SETUP; i += 2) begin
      if (setup[i][32]) break;
      if (setup[i][31:0] == 32'hFFFF_FFFF) begin
        ended = 1;
        break;
      end
      if (setup[i + 1][32]) break;
      if (setup[i][31:0] == SEARCH_CFG) begin
        window_length = setup[i + 1][3:0] + 1;
        setup_search_cfg = setup[i + 1][31:0];
      end
      if (setup[i][31:0] == DSP_CTRL) setup_dsp_ctrl = setup[i + 1][31:0];
      if (setup[i][31:0] == DSP_PHASE) setup_dsp_phase = setup[i + 1][31:0];
      if (setup[i][31:0] == CTRL || setup[i][31:16] != 0)
        fail($sformatf("setup.hex writes address 0x%08x", setup[i][31:0]));
    end
    if (!ended) fail("setup.hex has no FFFFFFFF end mark");

    $readmemh({directory, "/windows.hex"}, windows);
    for (int i = 0; i < 6 * window_count; i++)
      if (windows[i][32]) begin
        fail($sformatf("windows.hex has %0d words, expected %0d", i, 6 * window_count));
        break;
      end
    if (window_count < MAX_WINDOWS && !windows[6 * window_count][32])
      fail($sformatf("windows.hex holds more than %0d windows", window_count));

    if (has_symbols) begin
      $readmemh({directory, "/symbols.hex"}, symbols);
      slots = symbols[0][31:0];
      if (symbols[0][32] || !(slots inside {1, 2, 4, 8, 16, 32, 64, 128, 256}))
        fail($sformatf("symbols.hex gives %0d slots", slots));
      else
        for (int i = 1; i < slots + 2; i++)
          if (symbols[i][32]) begin
            fail($sformatf("symbols.hex has %0d words, expected %0d", i, slots + 2));
            break;
          end
    end

    total = lead_in_samples + fragments * FRAGMENT_SAMPLES;
    loaded = source.load({directory, "/samples.hex"}, total);
    if (loaded != total)
      fail($sformatf("samples.hex has %0d samples, expected %0d", loaded, total));
    else if (total < source.MAX_SAMPLES && !source.samples[total][16])
      fail("samples.hex holds more samples than params.hex gives");
    stop_on_errors();

    $display("case %s: %0d fragments, smp_clk %0d ps, R = %0d, %0d windows, symbols %0d, manual arm %0d, %0d samples before the search",
             case_name, fragments, smp_period_ps, window_length, window_count, has_symbols, arm_fragment,
             lead_in_samples);
  endtask

  // case run

  task automatic apply_setup();
    stage = "setup writes";
    for (int i = 0; i < MAX_SETUP; i += 2) begin
      if (setup[i][31:0] == 32'hFFFF_FFFF) break;
      spi.write(setup[i][15:0], setup[i + 1][31:0]);
    end
  endtask

  // DETECT may still be set from a window that the host could not read
  task automatic check_window(logic [3:0] sources, bit detect_before = 0);
    string names [6] = '{"RESULT", "NOISE_FLOOR", "CAND0", "CAND1", "CAND2", "CAND3"};
    logic [31:0] got [6];
    logic [31:0] expected;
    int index;

    index = windows_seen;
    stage = $sformatf("window %0d", index + 1);
    spi.read_burst(RESULT, 6);
    for (int i = 0; i < 6; i++) got[i] = spi.data[i];

    if (index >= window_count) begin
      fail($sformatf("window %0d completed, the case expects %0d: %s", index + 1, window_count,
                     describe_result(0, got[0])));
      stop_on_errors();
    end

    for (int i = 0; i < 6; i++) begin
      expected = windows[6 * index + i][31:0];
      if (got[i] !== expected)
        fail($sformatf("window %0d %s is %s, expected %s", index + 1, names[i],
                       describe_result(i, got[i]), describe_result(i, expected)));
    end
    if (sources[IRQ_DETECT] !== (got[0][16] | detect_before))
      fail($sformatf("window %0d: IRQ_STATUS.DETECT is %0d, RESULT.DETECT is %0d", index + 1,
                     sources[IRQ_DETECT], got[0][16]));
    if (pkt_det !== got[0][16])
      fail($sformatf("window %0d: pkt_det is %0d, RESULT.DETECT is %0d", index + 1, pkt_det, got[0][16]));
    stop_on_errors();

    if (got[0][16] && start_phase < 0 && auto_start && armed) start_phase = got[2][10:0];
    last_detect = got[0][16];
    window_time[index] = irq_rise_time;
    windows_seen++;
    $display("%0.1f us: window %0d matches (%s)", $realtime / 1000.0, index + 1, describe_result(2, got[2]));
  endtask

  task automatic check_symbols();
    logic [31:0] status;
    logic [31:0] expected;
    bit all_zero;

    stage = "symbols";
    if (!has_symbols) fail("the despreader raised SYMBOLS, the case expects no symbols");
    if (symbols_seen) fail("the despreader raised SYMBOLS a second time without ARM");
    stop_on_errors();

    spi.read(DSP_STATUS, status);
    if (!status[24]) fail($sformatf("SYMBOLS is set but DSP_STATUS is %s", describe_dsp_status(status)));
    expected = symbols[1][31:0];
    if (status[25:0] !== expected[25:0])
      fail($sformatf("DSP_STATUS is %s, expected %s", describe_dsp_status({6'b0, status[25:0]}),
                     describe_dsp_status(expected)));
    if ((case_name == "bins" || case_name.substr(0, 9) == "trial_high") && !status[16])
      fail("the sign trial kept the lower frequency (DSP_STATUS.SIGN = 0)");
    if (case_name.substr(0, 8) == "trial_low" && status[16])
      fail("the sign trial kept the higher frequency (DSP_STATUS.SIGN = 1)");

    spi.read_burst(SYMBOLS, slots);
    all_zero = 1;
    for (int k = 0; k < slots; k++) begin
      expected = symbols[2 + k][31:0];
      if (expected != 0) all_zero = 0;
      if (spi.data[k] !== expected)
        fail($sformatf("symbol slot %0d is %s, expected %s", k, describe_symbol(spi.data[k]),
                       describe_symbol(expected)));
    end
    stop_on_errors();

    if (all_zero) fail("the case's symbols are all zero, so they show nothing");
    if (case_name == "tracking" && start_phase >= 0 && status[12:0] == start_phase[12:0])
      fail($sformatf("the tracked phase stayed at its start, %0d, so tracking never stepped", start_phase));
    stop_on_errors();

    symbols_seen = 1;
    $display("%0.1f us: symbols match, %s", $realtime / 1000.0, describe_dsp_status(status));
  endtask

  task automatic serve_irq();
    logic [31:0] sources;
    logic [31:0] after;

    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] == 0) begin
      #500;
      if (irq_asserted) begin
        fail("irq is asserted while IRQ_STATUS is 0");
        stop_on_errors();
      end
      return;
    end

    if (sources[IRQ_OVERRUN]) begin
      spi.read(OVERRUN_COUNT, after);
      fail($sformatf("OVERRUN interrupt after %0d samples, OVERRUN_COUNT %0d", source.captured, after));
      stop_on_errors();
    end
    if (sources[IRQ_WINDOW]) check_window(sources[3:0]);
    else if (sources[IRQ_DETECT]) fail("IRQ_STATUS.DETECT is set without WINDOW");
    if (sources[IRQ_SYMBOLS]) check_symbols();
    stop_on_errors();

    spi.write(IRQ_STATUS, {28'b0, sources[3:0]});
    spi.read(IRQ_STATUS, after);
    if ((after & sources & 32'h7) != 0)
      fail($sformatf("IRQ_STATUS is 0x%x after writing 0x%x to clear it", after, sources[3:0]));
    if (irq_asserted && (after[3:0] & IRQ_ENABLED) == 0) fail("irq stays asserted after its sources were cleared");
    stop_on_errors();
  endtask

  // A read burst from ID over the result registers, timed so that window 2
  // ends while RESULT to CAND3 are read. The copy must wait for the burst.
  task automatic spanning_burst();
    realtime window_end;
    realtime start;
    realtime burst_end;
    localparam int WORDS = 64;

    stage = "read burst across the end of window 2";
    window_end = window_time[0] + window_length * FRAGMENT_SAMPLES * (smp_period_ps / 1000.0);
    start = window_end - 25.0 - 50.0 * (32 + 32 * 26);
    if (start < $realtime + 100.0) begin
      fail("no time left to open the burst before window 2 ends");
      stop_on_errors();
    end
    #(start - $realtime - 60.0);
    if (irq_asserted) begin
      fail($sformatf("window 2 ended at %0.1f us, before the burst that should span it",
                     irq_rise_time / 1000.0));
      stop_on_errors();
    end

    spi.start_ns = start;
    spi.read_burst(ID, WORDS);
    burst_end = $realtime;

    if (irq_rise_time > start) fail("irq rose while the read burst was open");
    for (int i = 0; i < 6; i++)
      if (spi.data[RESULT + i] !== windows[i][31:0])
        fail($sformatf("burst across the window end read %s as %s, window 1 has %s", register_name(RESULT + i),
                       describe_result(i, spi.data[RESULT + i]), describe_result(i, windows[i][31:0])));
    expect_word("ID in the long burst", spi.data[ID], ID_VALUE);
    for (int i = 16'h15; i < WORDS; i++)
      if (i < RESULT || i > RESULT + 5) expect_word($sformatf("unmapped %s", register_name(i)), spi.data[i], 0);
    stop_on_errors();

    #2000;
    if (!irq_asserted || irq_rise_time < burst_end) begin
      fail($sformatf("no window result was copied when the burst ended at %0.1f us (expected end near %0.1f us)",
                     burst_end / 1000.0, window_end / 1000.0));
      stop_on_errors();
    end
    $display("%0.1f us: window 2 was copied %0.0f ns after the burst ended", $realtime / 1000.0,
             irq_rise_time - burst_end);
  endtask

  // A read burst from RESULT that holds the copy of window 2, which detects,
  // until a few cycles before window 3, which does not. The second copy then
  // clears DETECT inside the 17 cycles that the pkt_det register is held.
  task automatic held_window_burst();
    localparam int WORDS = 330;
    localparam real COPY_GAP_NS = 60.0;
    // from the end of a burst to the delayed copy's irq, as in the spi run
    localparam real COPY_LATENCY_NS = 35.0;
    realtime fragment_ns;
    realtime window2_due;
    realtime window3_due;
    realtime start;
    realtime burst_end;
    realtime high_ns;
    logic [31:0] sources;

    stage = "read burst that holds window 2 until window 3 ends";
    fragment_ns = window_length * FRAGMENT_SAMPLES * (smp_period_ps / 1000.0);
    window2_due = window_time[0] + fragment_ns;
    window3_due = window2_due + fragment_ns;
    start = window3_due - COPY_GAP_NS - COPY_LATENCY_NS - 50.0 * (32 + 32 * WORDS);
    if (start < $realtime + 100.0 || start > window2_due - 1000.0) begin
      fail($sformatf("a burst from %0.1f us cannot span the end of window 2 at %0.1f us", start / 1000.0,
                     window2_due / 1000.0));
      stop_on_errors();
    end
    #(start - $realtime - 60.0);
    if (irq_asserted || pkt_det) begin
      fail($sformatf("irq asserted %0d and pkt_det %0d before the burst that should hold window 2", irq_asserted, pkt_det));
      stop_on_errors();
    end

    spi.start_ns = start;
    spi.read_burst(RESULT, WORDS);
    burst_end = $realtime;

    if (irq_rise_time > start && irq_rise_time < burst_end) fail("irq rose while the read burst was open");
    for (int i = 0; i < 6; i++)
      if (spi.data[i] !== windows[i][31:0])
        fail($sformatf("long burst read %s as %s, window 1 has %s", register_name(RESULT + i),
                       describe_result(i, spi.data[i]), describe_result(i, windows[i][31:0])));
    for (int i = 6; i < SYMBOLS - RESULT; i++)
      expect_word($sformatf("unmapped %s", register_name(RESULT + i)), spi.data[i], 0);
    stop_on_errors();

    #2000;
    if (pkt_det_rise_time < burst_end || pkt_det_fall_time < pkt_det_rise_time) begin
      fail($sformatf("pkt_det rose at %0.1f us and fell at %0.1f us, the burst ended at %0.1f us",
                     pkt_det_rise_time / 1000.0, pkt_det_fall_time / 1000.0, burst_end / 1000.0));
      stop_on_errors();
    end
    high_ns = pkt_det_fall_time - pkt_det_rise_time;
    if (high_ns > 17.5 * period_ns)
      fail($sformatf("pkt_det was high for %0.1f ns, so window 3 did not clear it within its minimum pulse",
                     high_ns));
    else if (high_ns < 16.5 * period_ns)
      fail($sformatf("pkt_det was high for %0.1f ns with DETECT cleared inside its hold, expected 17 cycles",
                     high_ns));
    stop_on_errors();
    $display("%0.1f us: window 2 was copied %0.0f ns after the burst ended, and pkt_det was high for %0.0f ns",
             $realtime / 1000.0, pkt_det_rise_time - burst_end, high_ns);

    // the host never reads window 2
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] !== 4'b0011)
      fail($sformatf("IRQ_STATUS is 0x%x after the copies of windows 2 and 3, expected WINDOW and DETECT",
                     sources[3:0]));
    stop_on_errors();
    windows_seen++;
    check_window(sources[3:0], 1);
    spi.write(IRQ_STATUS, {28'b0, sources[3:0]});
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] != 0 || irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after clearing", sources[3:0], irq_asserted));
    stop_on_errors();
  endtask

  task automatic final_checks();
    logic [31:0] overruns;
    logic [31:0] turnaround;
    logic [31:0] passes;
    logic [31:0] filled;
    logic [31:0] status;

    stage = "final status";
    if (windows_seen != window_count) fail($sformatf("%0d windows completed, expected %0d", windows_seen, window_count));
    if (has_symbols && !symbols_seen) fail("the despreader never raised SYMBOLS");
    stop_on_errors();

    spi.read_burst(OVERRUN_COUNT, 4);
    overruns = spi.data[0];
    turnaround = spi.data[1];
    passes = spi.data[2];
    filled = spi.data[3];
    spi.read(STATUS, status);

    if (case_name == "workload") begin
      $display("FIGURE passes_per_fragment %0d", passes[4:0]);
      $display("FIGURE sample_overruns %0d", overruns + status[1]);
      $display("FIGURE pass_turnaround_cycles %0d", turnaround[7:0]);
      $display("FIGURE swap_latency_cycles %0d", turnaround[23:16]);
      $display("FIGURE cycles %0d", $rtoi($realtime / period_ns));
    end

    expect_word("OVERRUN_COUNT", overruns, 0);
    if (status[1]) fail("STATUS.FIFO_OVERFLOW is set");
    expect_word("FRAGMENT (fragments filled)", filled, fragments);
    expect_word("PASSES.fragments searched", {16'b0, passes[31:16]}, fragments);
    expect_word("PASSES.fewest passes", {27'b0, passes[4:0]}, 24);
    if (turnaround[7:0] == 0 || turnaround[7:0] > 80)
      fail($sformatf("longest pass turnaround is %0d cycles, limit 80", turnaround[7:0]));
    if (turnaround[23:16] == 0 || turnaround[23:16] > 80)
      fail($sformatf("longest swap-to-pass-0 latency is %0d cycles, limit 80", turnaround[23:16]));
    if (status[4] !== last_detect) fail($sformatf("STATUS.DETECT is %0d, the last window's is %0d", status[4], last_detect));
    if (has_symbols && !status[2]) fail("STATUS.DSP_DONE is clear after the symbols were done");
    if (pkt_det !== last_detect) fail($sformatf("pkt_det is %0d, the last window's detect is %0d", pkt_det, last_detect));
    stop_on_errors();
  endtask

  // Samples before the search, each segment with its own SEARCH_CFG. They
  // reach the DC integrators but no fragment.
  task automatic play_lead_in();
    int first;

    first = 0;
    for (int i = 0; i < lead_in_segments; i++) begin
      stage = $sformatf("segment %0d before the search", i);
      spi.write(SEARCH_CFG, lead_in_config[i]);
      source.start_file(first, lead_in_count[i]);
      wait (source.finished);
      #1000;
      first += lead_in_count[i];
    end
  endtask

  task automatic run_case(bit hard_reset);
    realtime end_time;
    bit burst_done;
    int bursts;

    source.period_ps = smp_period_ps;
    deadline = $realtime + 1.0e6
             + ((fragments + 2) * FRAGMENT_SAMPLES + lead_in_samples) * (smp_period_ps / 1000.0);

    if (hard_reset) begin
      stage = "reset";
      chip_reset();
    end
    play_lead_in();
    apply_setup();

    stage = "search start";
    spi.write(IRQ_ENABLE, IRQ_ENABLED);
    spi.write(CTRL, 32'h1);

    windows_seen = 0;
    symbols_seen = 0;
    last_detect = 0;
    armed = arm_fragment == 0;
    auto_start = setup_dsp_ctrl[1] || (!armed && arm_value[1]);
    start_phase = auto_start ? -1 : int'(setup_dsp_phase[10:0]);
    source.mark_reached = 0;
    source.mark = armed ? -1 : (arm_fragment - 1) * FRAGMENT_SAMPLES + 1024;
    source.start_file(lead_in_samples, fragments * FRAGMENT_SAMPLES);
    end_time = 0.0;
    burst_done = 0;
    bursts = 0;
    stage = "streaming";

    forever begin
      if (source.finished && end_time == 0.0)
        end_time = source.finish_time + SEARCH_LIMIT_CYCLES * period_ns;

      if (irq_asserted) begin
        serve_irq();
        if (case_name == "spi" && windows_seen == 1 && !burst_done) begin
          if (window_count < 2) begin
            fail("the spi case must complete at least two windows");
            stop_on_errors();
          end
          spanning_burst();
          burst_done = 1;
        end
        if (case_name == "packet" && windows_seen == 1 && !burst_done) begin
          held_window_burst();
          burst_done = 1;
        end
        while (case_name == "burst_windows" && windows_seen == 2 * bursts + 2 && bursts < 2) begin
          windows_in_burst(windows_seen + 1, bursts + 2);
          bursts++;
        end
      end else if (!armed && source.mark_reached) begin
        stage = "manual arm";
        spi.write(DSP_CTRL, arm_value);
        armed = 1;
        $display("%0.1f us: DSP_CTRL = 0x%08x written in fragment %0d", $realtime / 1000.0, arm_value,
                 arm_fragment - 1);
      end else if (end_time > 0.0 && $realtime >= end_time) begin
        break;
      end else begin
        @(posedge irq_asserted or posedge tick);
      end
    end

    if (!armed) fail("the manual arm point was never reached");
    final_checks();
  endtask

  // resets

  // rst_n for 500 ns at the end of a write burst that enables the search,
  // once at each core cycle of an smp_clk period, with traffic on the sample
  // bus. The burst's last word is cut, and a read follows 100 ns after rst_n.
  task automatic reset_sweep();
    localparam int BITS = 24 + 32 * 10;
    realtime fall;

    for (int k = 0; k < 25; k++) begin
      stage = $sformatf("rst_n sweep, phase %0d", k);
      spi.data[0] = 32'h1;
      spi.data[1] = 32'h0;
      spi.data[2] = 32'h0;
      for (int i = 0; i < 7; i++) spi.data[3 + i] = CONFIG_VALUES[i];
      @(posedge smp_clk);
      fall = source.edge_time + 6.0 + period_ns * k + 50.0 * BITS;
      fork
        begin
          spi.start_ns = fall + 525.0 - 50.0 * BITS;
          spi.write_burst(CTRL, 10);
        end
        begin
          #(fall - $realtime);
          rst_n = 1'b0;
          #500;
          rst_n = 1'b1;
        end
      join

      spi.start_ns = fall + 600.0;
      check_reset_values(ID, 11, $sformatf("after rst_n at phase %0d", k));
    end
  endtask

  // SOFT_SEARCH and then SOFT_INGEST, each at every core cycle of an smp_clk
  // period, with the search running on traffic. The traffic starts 8 % fast,
  // so fragment 1 is complete before the search of fragment 0 ends and is
  // lost, and the sweeps begin while fragment 2 is searched.
  task automatic soft_reset_sweeps();
    logic [31:0] value;

    stage = "overrun on a fast sample clock";
    write_config();
    source.period_ps = 230000;
    @(posedge smp_clk);
    spi.write(CTRL, 32'h1);
    #(3 * FRAGMENT_SAMPLES * 230.0 + 40000.0);
    source.period_ps = 250000;

    spi.read_burst(OVERRUN_COUNT, 4);
    expect_word("OVERRUN_COUNT after fragment 1 was lost", spi.data[0], FRAGMENT_SAMPLES);
    if (spi.data[1][7:0] == 0 || spi.data[1][23:16] == 0)
      fail($sformatf("TURNAROUND is 0x%08x while fragment 2 is searched", spi.data[1]));
    expect_word("PASSES.fewest passes after fragment 0", {27'b0, spi.data[2][4:0]}, 24);
    expect_word("FRAGMENT while fragment 2 is searched", spi.data[3], 3);
    spi.read(IRQ_STATUS, value);
    if (!value[IRQ_OVERRUN] || !irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after an overrun", value, irq_asserted));
    spi.read(STATUS, value);
    if (value[1]) fail("STATUS.FIFO_OVERFLOW is set by a lost fragment");
    spi.write(IRQ_STATUS, 32'h8);
    spi.read(IRQ_STATUS, value);
    if (value[IRQ_OVERRUN] || irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after clearing OVERRUN", value, irq_asserted));
    stop_on_errors();

    for (int k = 0; k < 25; k++) begin
      stage = $sformatf("SOFT_SEARCH sweep, phase %0d", k);
      @(posedge smp_clk);
      spi.start_ns = source.edge_time + 254.4 + period_ns * k;
      spi.write(CTRL, 32'h3);
      spi.read(CTRL, value);
      expect_word($sformatf("CTRL after SOFT_SEARCH at phase %0d", k), value, 32'h1);
      if (k == 0) begin
        spi.read_burst(TURNAROUND, 3);
        expect_word("TURNAROUND after SOFT_SEARCH", spi.data[0], 0);
        expect_word("PASSES after SOFT_SEARCH", spi.data[1], 31);
        expect_word("FRAGMENT after SOFT_SEARCH", spi.data[2], 0);
      end
      stop_on_errors();
    end

    for (int k = 0; k < 25; k++) begin
      stage = $sformatf("SOFT_INGEST sweep, phase %0d", k);
      @(posedge smp_clk);
      spi.start_ns = source.edge_time + 254.4 + period_ns * k;
      spi.write(CTRL, 32'h5);
      #1000;
      spi.read(CTRL, value);
      expect_word($sformatf("CTRL after SOFT_INGEST at phase %0d", k), value, 32'h1);
      stop_on_errors();
    end

    stage = "after the soft resets";
    spi.read_burst(STATUS, 1);
    if (spi.data[0][1]) fail("STATUS.FIFO_OVERFLOW is set after SOFT_INGEST");
    spi.read(OVERRUN_COUNT, value);
    expect_word("OVERRUN_COUNT after SOFT_INGEST", value, 0);
    check_config("after the soft resets");
  endtask

  // Frames cut by spi_cs_n, each followed by a frame 50 ns later
  task automatic chip_select_resets();
    logic [31:0] value;

    stage = "spi_cs_n resets";
    write_config();

    spi.data[0] = 32'h0007_0F0F;
    spi.write_burst(SEED1, 1, 24 + 20);
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.read(SEED1, value);
    expect_word("SEED1 after a write cut after 20 data bits", value, CONFIG_VALUES[1]);

    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.raw(8'h02, SEED2, 5);
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.write(SEED2, 32'h0004_4444);
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.read(SEED2, value);
    expect_word("SEED2 written after a frame cut in its command", value, 32'h0004_4444);

    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.read_burst(ID, 1, 28);
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.read(ID, value);
    expect_word("ID read after a read cut in its dummy byte", value, ID_VALUE);

    spi.data[0] = 32'h0001_1111;
    spi.data[1] = 32'h0002_2222;
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.write_burst(SEED1, 2, 24 + 32 + 10);
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.read_burst(SEED1, 2);
    expect_word("SEED1 from a burst cut in its second word", spi.data[0], 32'h0001_1111);
    expect_word("SEED2 from a burst cut in its second word", spi.data[1], 32'h0004_4444);
    stop_on_errors();
  endtask

  // Both soft resets and rst_n together: rst_n falls in each of the five core
  // cycles after the last edge of the CTRL write, while it is handed to the core
  task automatic resets_together();
    realtime start;

    for (int j = 0; j < 5; j++) begin
      stage = $sformatf("soft resets with rst_n %0d cycles after the write", j);
      write_config();
      start = $realtime + 200.0;
      fork
        begin
          spi.start_ns = start;
          spi.write(CTRL, 32'h7);
        end
        begin
          #(start + 25.0 + 50.0 * 55 + 7.0 + period_ns * j - $realtime);
          rst_n = 1'b0;
          #500;
          rst_n = 1'b1;
        end
      join
      spi.start_ns = $realtime + 100.0;
      check_reset_values(ID, 11, $sformatf("after rst_n %0d cycles after a soft reset write", j));
    end
    check_reset_values(OVERRUN_COUNT, 4, "after rst_n during soft resets");
    check_reset_values(RESULT, 6, "after rst_n during soft resets");
  endtask

  task automatic run_resets();
    power_up();
    load_case();
    stage = "reset values from a random start";
    check_reset_values(ID, 21, "after power-up reset");
    check_reset_values(RESULT, 6, "after power-up reset");

    deadline = $realtime + 5.0e6;
    source.traffic = 1;
    reset_sweep();
    chip_select_resets();
    resets_together();
    soft_reset_sweeps();

    // Stop the traffic before the ingest reset, so the DC integrators start
    // the case from zero as they would after rst_n.
    stage = "soft resets before the search";
    source.traffic = 0;
    #1000;
    spi.write(CTRL, 32'h6);
    #1000;
    spi.data[0] = 32'h0;
    for (int i = 1; i < 12; i++) spi.data[i] = reset_value(IRQ_ENABLE + i);
    spi.write_burst(IRQ_ENABLE, 12);
    spi.write(IRQ_STATUS, 32'hF);
    check_reset_values(CTRL, 15, "after soft resets and rewrites");

    run_case(0);
  endtask

  // spi

  // six writes 50 ns apart, at eight phases of the core clock
  task automatic back_to_back_writes();
    logic [31:0] values [6];
    logic [15:0] targets [6] = '{SEED1, SEED2, SEED1, CODE_OFFSET, DSP_PHASE, DSP_PHASE};

    for (int p = 0; p < 8; p++) begin
      stage = $sformatf("back-to-back writes, phase %0d", p);
      spi.phase_ns = 0.7 + 1.25 * p;
      values = '{32'h0001_0000 + 32'h111 * p, 32'h0002_0000 + 32'h222 * p, 32'h0003_0000 + 32'h333 * p,
                 32'h0004_0000 + 32'h444 * p, 32'h100 + p, 32'h200 + 32'h11 * p};
      for (int i = 0; i < 6; i++) begin
        if (i > 0) spi.start_ns = spi.cs_rise_time + 50.0;
        spi.write(targets[i], values[i]);
      end
      spi.read_burst(SEED1, 7);
      expect_word("SEED1 after two back-to-back writes", spi.data[0], values[2]);
      expect_word("SEED2 after back-to-back writes", spi.data[1], values[1]);
      expect_word("CODE_OFFSET after back-to-back writes", spi.data[2], values[3]);
      expect_word("SEARCH_CFG untouched by back-to-back writes", spi.data[3], reset_value(SEARCH_CFG));
      expect_word("DSP_PHASE after two back-to-back writes", spi.data[6], values[5]);
      stop_on_errors();
    end
    spi.phase_ns = 2.5;
  endtask

  task automatic read_only_writes();
    logic [31:0] value;

    stage = "writes to read-only and unmapped registers";
    spi.write(ID, 32'h0);
    spi.read(ID, value);
    expect_word("ID after a write", value, ID_VALUE);

    for (int i = 0; i < 17; i++) spi.data[i] = 32'hFFFF_FFFF;
    spi.data[1] = 32'h0000_000A;
    spi.data[2] = 32'h0;
    spi.write_burst(DSP_STATUS, 17);
    spi.read_burst(DSP_STATUS, 17);
    expect_word("DSP_STATUS after a write", spi.data[0], 0);
    expect_word("GPIO_OUT from a burst", spi.data[1], 32'h0000_000A);
    expect_word("GPIO_OE from a burst", spi.data[2], 0);
    for (int i = 3; i < 17; i++)
      expect_word($sformatf("%s after a write", register_name(DSP_STATUS + i)), spi.data[i],
                  reset_value(DSP_STATUS + i));
    stop_on_errors();
  endtask

  task automatic gpio_pins();
    logic [31:0] value;

    stage = "gpio";
    gpio_drive = 5'b00000;
    spi.write(GPIO_OUT, 32'h15);
    spi.write(GPIO_OE, 32'h1F);
    #100;
    if (gpio !== 5'h15) fail($sformatf("gpio pads are %b with GPIO_OUT 10101 driven", gpio));
    spi.read(GPIO_IN, value);
    expect_word("GPIO_IN with the pads driven by the chip", value, 32'h15);
    spi.write(GPIO_OUT, 32'h1A);
    #100;
    if (gpio !== 5'h1A) fail($sformatf("gpio pads are %b with GPIO_OUT 11010 driven", gpio));

    spi.write(GPIO_OE, 32'h0F);
    gpio_drive = 5'b10000;
    gpio_level = 5'b10000;
    #100;
    if (gpio !== 5'h1A) fail($sformatf("gpio pads are %b with GPIO_OE 01111", gpio));
    spi.write(GPIO_OE, 32'h0);
    #100;
    gpio_drive = 5'b11111;
    gpio_level = 5'b01010;
    spi.read(GPIO_IN, value);
    expect_word("GPIO_IN with the pads driven by the bench", value, 32'h0A);
    gpio_drive = 5'b00000;
    gpio_level = 5'b00000;
    spi.write(GPIO_OUT, 32'h0);
    stop_on_errors();
  endtask

  // rst_n in the middle of a long read burst. From the first edge after rst_n
  // rises, MOSI repeats a write of 0x55555 to SEED1, which a slave that woke
  // up inside the frame would carry out.
  task automatic reset_in_burst();
    localparam int WORDS = 40;
    localparam int WAKE_EDGE = 32 + 32 * 7;
    logic [55:0] pattern = {8'h02, 16'h0005, 32'h0005_5555};
    realtime start;
    realtime rise;

    stage = "rst_n inside a read burst";
    write_config();
    for (int i = 0; i < 32 * WORDS; i++)
      spi.fill[i] = (i + 32 >= WAKE_EDGE) ? pattern[55 - (i + 32 - WAKE_EDGE) % 56] : 1'b0;
    spi.use_fill = 1;

    start = $realtime + 200.0;
    rise = start + 25.0 + 50.0 * WAKE_EDGE - 40.0;
    fork
      begin
        spi.start_ns = start;
        spi.read_burst(IRQ_ENABLE, WORDS);
      end
      begin
        #(rise - 500.0 - $realtime);
        rst_n = 1'b0;
        #500;
        rst_n = 1'b1;
      end
    join
    spi.use_fill = 0;

    for (int i = 0; i < 6; i++)
      expect_word($sformatf("%s read before rst_n", register_name(IRQ_ENABLE + i)), spi.data[i], CONFIG_VALUES[i]);
    stop_on_errors();
    check_reset_values(ID, 21, "after rst_n inside a read burst");
    check_reset_values(RESULT, 6, "after rst_n inside a read burst");
  endtask

  // Every SF_LOG2 value that the host can write, read back through DSP_CTRL:
  // 0 is stored as 1 and 10 to 15 as 9 (interface, Registers). SYM_SHIFT and
  // FRAGMENTS carry other values alongside so that the fields stay apart; ARM,
  // AUTO and TRIAL stay 0, and the reset value goes back at the end.
  task automatic sf_log2_limits();
    logic [31:0] value;
    logic [3:0] stored;

    stage = "SF_LOG2 limits";
    for (int v = 0; v < 16; v++) begin
      stored = v == 0 ? 4'd1 : v > 9 ? 4'd9 : 4'(v);
      spi.write(DSP_CTRL, {16'h0, 4'(15 - v), 4'(v), 4'(v), 4'h0});
      spi.read(DSP_CTRL, value);
      expect_word($sformatf("DSP_CTRL after SF_LOG2 = %0d", v), value,
                  {16'h0, 4'(15 - v), 4'(v), stored, 4'h0});
    end
    spi.write(DSP_CTRL, reset_value(DSP_CTRL));
    stop_on_errors();
  endtask

  task automatic run_spi();
    logic [31:0] value;
    string later_cases [$];

    power_up();
    load_case();
    stage = "first frame after rst_n";
    chip_reset();
    spi.write(SEED1, 32'h0003_1337);
    spi.read(SEED1, value);
    expect_word("SEED1 written 100 ns after rst_n", value, 32'h0003_1337);
    spi.start_ns = spi.cs_rise_time + 50.0;
    spi.write(SEED1, 32'h1);
    stop_on_errors();

    back_to_back_writes();
    read_only_writes();
    sf_log2_limits();
    gpio_pins();
    reset_in_burst();

    // later cases of the run, behind their plusargs
    if ($test$plusargs("burst_windows")) later_cases.push_back("burst_windows");
    for (int i = 0; i <= later_cases.size(); i++) begin
      if (i > 0) begin
        case_name = later_cases[i - 1];
        load_case();
        check_case_purpose();
      end
      run_case(1);
    end
  endtask

  // irq polarity

  // edges of the irq pin while a step traces them
  bit irq_tracing = 0;
  realtime irq_edge_time [$];
  logic irq_edge_level [$];

  always @(irq)
    if (irq_tracing) begin
      irq_edge_time.push_back($realtime);
      irq_edge_level.push_back(irq);
    end

  task automatic trace_irq();
    irq_edge_time.delete();
    irq_edge_level.delete();
    irq_tracing = 1;
  endtask

  function automatic string irq_edges();
    string text = "";
    foreach (irq_edge_time[i]) text = {text, $sformatf(" %0d@%0.1f", irq_edge_level[i], irq_edge_time[i])};
    return text == "" ? " none" : text;
  endfunction

  // rising core_clk edge number n after time t
  function automatic realtime core_edge_after(realtime t, int n);
    return period_ns / 2.0 + ($floor((t - period_ns / 2.0) / period_ns) + n) * period_ns;
  endfunction

  // An active-low host, which counts an assertion on each fall of the pin while its input is
  // not masked
  bit host_masked = 1;
  int host_assertions = 0;

  always @(negedge irq) if (!host_masked) host_assertions++;

  // The monitor above reads a change of the idle level as the end of a pulse, so it looks away
  // while the level is changed.
  task automatic set_irq_idle(logic level);
    irq_pulses_judged = 0;
    irq_idle_level = level;
    #0.1;
    irq_pulses_judged = 1;
  endtask

  task automatic host_unmask();
    host_masked = 0;
    if (irq !== 1'b1) host_assertions++;
  endtask

  // A write to IRQ_ENABLE while no request is held. A new IRQ_LOW reaches the pin within two core
  // cycles of the write, which lands on the third or fourth core edge after its last bit.
  task automatic write_idle_enable(logic [31:0] value, string what);
    realtime landing;
    logic [31:0] got;

    irq_pulses_judged = 0;
    trace_irq();
    spi.write(IRQ_ENABLE, value);
    landing = core_edge_after(spi.last_edge_time, 3);
    #(landing + 3.0 * period_ns + 1.0 - $realtime);
    irq_tracing = 0;
    if (irq !== value[IRQ_LOW] || irq_edge_time.size() != int'(value[IRQ_LOW] != irq_idle_level))
      fail($sformatf("irq edges%s after %s, last bit at %0.1f ns, expected the pin at %0d", irq_edges(), what,
                     spi.last_edge_time, value[IRQ_LOW]));
    else if (irq_edge_time.size() == 1 && (irq_edge_time[0] < landing - 0.01 || irq_edge_time[0] > landing + 3.0 * period_ns + 0.01))
      fail($sformatf("irq moved at %0.1f ns after %s, not within two cycles of its landing at %0.1f or %0.1f ns",
                     irq_edge_time[0], what, landing, landing + period_ns));
    set_irq_idle(value[IRQ_LOW]);

    spi.read(IRQ_ENABLE, got);
    expect_word($sformatf("IRQ_ENABLE after %s", what), got, value & 32'h0000_010F);
    stop_on_errors();
  endtask

  task automatic irq_low_register();
    logic [31:0] value;

    stage = "ID and IRQ_LOW";
    spi.read(ID, value);
    expect_word("ID", value, ID_VALUE);
    spi.read(IRQ_ENABLE, value);
    expect_word("IRQ_ENABLE after rst_n", value, 0);
    if (irq !== 1'b0) fail($sformatf("irq is %b after rst_n", irq));
    stop_on_errors();

    write_idle_enable(32'hFFFF_FEF0, "a write of every bit but IRQ_LOW and the enables");
    write_idle_enable(32'h0000_0100, "a write of IRQ_LOW alone");
    write_idle_enable(32'hFFFF_FFFF, "a write of every bit");
    write_idle_enable(32'h0000_000F, "a write of the enables alone");
    write_idle_enable(32'h0000_0100, "a second write of IRQ_LOW");
  endtask

  // Soft resets keep IRQ_LOW, and rst_n clears it. An active-low host masks its input from
  // before rst_n until it has written IRQ_LOW again.
  task automatic irq_low_resets();
    logic [31:0] value;

    stage = "soft resets with IRQ_LOW set";
    write_idle_enable(32'h0000_010D, "IRQ_LOW and three enables");
    trace_irq();
    spi.write(CTRL, 32'h7);
    #1000;
    spi.write(CTRL, 32'h6);
    #1000;
    spi.read(IRQ_ENABLE, value);
    irq_tracing = 0;
    expect_word("IRQ_ENABLE after the soft resets", value, 32'h0000_010D);
    if (irq !== 1'b1 || irq_edge_time.size() != 0) fail($sformatf("irq edges%s during the soft resets", irq_edges()));
    write_idle_enable(32'h0000_0100, "IRQ_LOW alone");
    stop_on_errors();

    stage = "rst_n with IRQ_LOW set";
    host_masked = 1;
    irq_pulses_judged = 0;
    trace_irq();
    rst_n = 1'b0;
    #(period_ns);
    if (irq !== 1'b0) fail($sformatf("irq is %b one core cycle into rst_n", irq));
    #(500.0 - period_ns);
    if (irq !== 1'b0) fail($sformatf("irq is %b at the end of rst_n", irq));
    rst_n = 1'b1;
    spi.start_ns = $realtime + 100.0;
    set_irq_idle(1'b0);
    #5000;
    spi.read(IRQ_ENABLE, value);
    irq_tracing = 0;
    expect_word("IRQ_ENABLE after rst_n", value, 0);
    if (irq !== 1'b0 || irq_edge_time.size() != 1 || irq_edge_time[0] > reset_time + period_ns)
      fail($sformatf("irq edges%s from rst_n at %0.1f ns until IRQ_LOW is written again", irq_edges(), reset_time));
    stop_on_errors();

    stage = "active-low host after rst_n";
    write_idle_enable(32'h0000_0100, "IRQ_LOW after rst_n");
    host_unmask();
    #5000;
    if (host_assertions != 0) fail($sformatf("the host saw %0d assertions with no request", host_assertions));
    stop_on_errors();
  endtask

  // Windows of a search on traffic, with WINDOW enabled alone. At R = 1 a window ends once per
  // fragment at the same point of the sample stream, so after the first one the bench knows the
  // core edge on which irq asserts and can land a write in any cycle around it.
  localparam real FRAGMENT_NS = FRAGMENT_SAMPLES * 250.0;
  realtime window_due;

  // a window held until the host clears WINDOW, 30 cycles after the assertion
  task automatic held_window(realtime asserted);
    realtime landing;

    #(asserted + 30.0 * period_ns - $realtime);
    if (irq_asserted !== 1'b1 || irq_edge_time.size() != 1 || irq_edge_time[0] != asserted)
      fail($sformatf("irq edges%s in the 30 cycles after WINDOW asserted irq", irq_edges()));
    spi.write(IRQ_STATUS, 32'h1);
    landing = core_edge_after(spi.last_edge_time, 3);
    #(landing + 3.0 * period_ns - $realtime);
    irq_tracing = 0;
    if (irq !== irq_idle_level || irq_edge_time.size() != 2 || irq_edge_time[1] < landing - 0.01 ||
        irq_edge_time[1] > landing + 2.0 * period_ns + 0.01)
      fail($sformatf("irq edges%s, WINDOW cleared on the core edge at %0.1f or %0.1f ns with irq idle at %0d",
                     irq_edges(), landing, landing + period_ns, irq_idle_level));
    $display("%0.1f us: irq at %0d for %0.0f ns (idle %0d)", $realtime / 1000.0, irq_edge_level[0],
             irq_edge_time[1] - irq_edge_time[0], irq_idle_level);
    stop_on_errors();
  endtask

  // One window with a write that inverts IRQ_LOW, its last bit placed so that it lands near cycle
  // offset of the assertion. With keep the write leaves WINDOW enabled and a clear of IRQ_STATUS
  // releases irq later; without it the write drops the request itself.
  task automatic irq_low_trial(int offset, bit keep);
    logic old_level;
    logic new_level;
    realtime landing;
    realtime clear_landing;
    realtime asserted;
    realtime released;
    realtime switched;
    realtime last;
    bit order_ok;
    string how;

    old_level = irq_idle_level;
    new_level = !old_level;
    how = "with WINDOW dropped";
    if (keep) how = "beside WINDOW";
    stage = $sformatf("IRQ_LOW %0d %s in cycle %0d of the window at %0.3f us", new_level, how, offset,
                      window_due / 1000.0);
    irq_pulses_judged = 0;
    trace_irq();
    spi.start_ns = window_due + (offset - 4) * period_ns + 2.5 - spi.lead_ns - 2.0 * spi.half_ns * 55;
    spi.write(IRQ_ENABLE, {23'b0, new_level, 7'b0, keep});
    landing = core_edge_after(spi.last_edge_time, 3);
    last = (landing > window_due ? landing : window_due) + 30.0 * period_ns;
    #(last - $realtime);
    clear_landing = 0.0;
    if (keep) begin
      spi.write(IRQ_STATUS, 32'h1);
      clear_landing = core_edge_after(spi.last_edge_time, 3);
      last = clear_landing;
    end
    #(last + 5.0 * period_ns - $realtime);
    irq_tracing = 0;

    // a polarity switch, an assertion and its release, each on an edge of its own
    asserted = -1.0;
    released = -1.0;
    switched = -1.0;
    if (irq_edge_time.size() == 1 && irq_edge_level[0] == new_level) begin
      switched = irq_edge_time[0];
    end else if (irq_edge_time.size() == 3 && irq_edge_level[0] == new_level && irq_edge_level[1] == old_level &&
                 irq_edge_level[2] == new_level) begin
      if (irq_edge_time[0] == window_due) begin
        asserted = irq_edge_time[0];
        released = irq_edge_time[1];
        switched = irq_edge_time[2];
      end else begin
        switched = irq_edge_time[0];
        asserted = irq_edge_time[1];
        released = irq_edge_time[2];
      end
    end

    order_ok = 1;
    if (switched < 0.0 || irq !== new_level) order_ok = 0;
    else if (asserted < 0.0) begin
      if (keep || landing > window_due - period_ns + 0.01) order_ok = 0;
    end else if (asserted != window_due) order_ok = 0;
    if (!order_ok) begin
      fail($sformatf("irq edges%s, expected IRQ_LOW %0d to land at %0.1f or %0.1f ns, WINDOW due at %0.1f ns",
                     irq_edges(), new_level, landing, landing + period_ns, window_due));
      stop_on_errors();
    end

    if (asserted >= 0.0 && released - asserted < 16.0 * period_ns - 0.01)
      fail($sformatf("irq was asserted for %0.1f ns (IRQ_LOW %0d landing at %0.1f or %0.1f ns)",
                     released - asserted, new_level, landing, landing + period_ns));
    // the irq register is held one cycle past its 16-cycle count
    if (asserted >= 0.0 && !keep && released < asserted + 17.0 * period_ns - 0.01)
      fail($sformatf("irq was asserted for %0.1f ns with its request dropped at %0.1f or %0.1f ns, expected 17 cycles",
                     released - asserted, landing, landing + period_ns));
    if (asserted >= 0.0 && !keep && released > (landing > asserted + 16.0 * period_ns ? landing + 2.0 * period_ns : asserted + 17.0 * period_ns) + 0.01)
      fail($sformatf("irq was released at %0.1f ns, after it asserted at %0.1f ns and its request was dropped at %0.1f or %0.1f ns",
                     released, asserted, landing, landing + period_ns));
    if (keep && (released < clear_landing - 0.01 || released > clear_landing + 2.0 * period_ns + 0.01))
      fail($sformatf("irq was released at %0.1f ns, WINDOW cleared on the core edge at %0.1f or %0.1f ns",
                     released, clear_landing, clear_landing + period_ns));
    if (switched > released && switched > asserted) begin
      if (asserted >= 0.0 && switched > released + 2.0 * period_ns + 0.01)
        fail($sformatf("irq took IRQ_LOW %0d at %0.1f ns, %0.1f ns after its release", new_level, switched,
                       switched - released));
      if (asserted >= 0.0 && landing < asserted - 3.0 * period_ns - 0.01)
        fail($sformatf("IRQ_LOW %0d landed at %0.1f or %0.1f ns with irq idle, but waited for the assertion at %0.1f ns",
                       new_level, landing, landing + period_ns, asserted));
      if (asserted < 0.0 && (switched < landing - 0.01 || switched > landing + 3.0 * period_ns + 0.01))
        fail($sformatf("irq took IRQ_LOW %0d at %0.1f ns, landing at %0.1f or %0.1f ns with irq idle", new_level,
                       switched, landing, landing + period_ns));
    end else if (switched < landing - 0.01 || switched > landing + 3.0 * period_ns + 0.01) begin
      fail($sformatf("irq took IRQ_LOW %0d at %0.1f ns, landing at %0.1f or %0.1f ns with irq idle", new_level,
                     switched, landing, landing + period_ns));
    end
    $display("%0.1f us: IRQ_LOW %0d landing at %0.1f ns, window at %0.1f ns: irq edges%s", $realtime / 1000.0,
             new_level, landing, window_due, irq_edges());
    stop_on_errors();

    set_irq_idle(new_level);
    spi.write(IRQ_STATUS, 32'hF);
    write_idle_enable({23'b0, new_level, 8'h1}, "WINDOW enabled again");
    window_due += FRAGMENT_NS;
  endtask

  task automatic irq_low_windows();
    realtime limit;

    stage = "first window, irq active low";
    spi.write(IRQ_STATUS, 32'hF);
    write_idle_enable(32'h0000_0101, "IRQ_LOW with WINDOW enabled");
    source.period_ps = 250000;
    source.traffic = 1;
    trace_irq();
    spi.write(CTRL, 32'h1);
    limit = $realtime + 2.0 * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
    while (irq_asserted !== 1'b1 && $realtime < limit) @(posedge irq_asserted or posedge tick);
    #1;
    if (irq_asserted !== 1'b1) begin
      fail("no window asserted irq");
      stop_on_errors();
    end
    held_window(irq_rise_time);
    if (host_assertions != 1) fail($sformatf("the host saw %0d assertions for one window", host_assertions));
    window_due = irq_edge_time[0] + FRAGMENT_NS;

    stage = "second window, irq active high";
    host_masked = 1;
    write_idle_enable(32'h0000_0001, "WINDOW enabled alone");
    trace_irq();
    #(window_due + period_ns - $realtime);
    held_window(window_due);
    window_due += FRAGMENT_NS;

    for (int offset = -3; offset <= 1; offset++) irq_low_trial(offset, 1);
    for (int offset = -1; offset <= 19; offset++) irq_low_trial(offset, 0);
    spi.write(CTRL, 32'h0);
    source.traffic = 0;
  endtask

  task automatic run_irq_low();
    power_up();
    deadline = $realtime + 20.0e6;
    irq_low_register();
    irq_low_resets();
    irq_low_windows();
  endtask

`ifdef PEAFOWL_IRQ_PROBE
  // The irq pin is the XOR of two registers, which must never change on one core edge. The
  // sign-off runs may not reach inside the chip, so this check is built only on request.
  logic probe_irq = 1'b0;
  logic probe_applied = 1'b0;

  always @(negedge core_clk) begin
    if (rst_n && dut.u_core.u_irq_ctrl.irq !== probe_irq && dut.u_core.u_irq_ctrl.irq_low_applied !== probe_applied)
      fail($sformatf("irq and irq_low_applied changed on one core edge, to %b and %b",
                     dut.u_core.u_irq_ctrl.irq, dut.u_core.u_irq_ctrl.irq_low_applied));
    probe_irq = dut.u_core.u_irq_ctrl.irq;
    probe_applied = dut.u_core.u_irq_ctrl.irq_low_applied;
  end
`endif

  // pkt_det hold

  // edges of the pkt_det pin while a step traces them
  bit pkt_tracing = 0;
  realtime pkt_edge_time [$];
  logic pkt_edge_level [$];

  always @(pkt_det)
    if (pkt_tracing) begin
      pkt_edge_time.push_back($realtime);
      pkt_edge_level.push_back(pkt_det);
    end

  task automatic trace_pkt_det();
    pkt_edge_time.delete();
    pkt_edge_level.delete();
    pkt_tracing = 1;
  endtask

  function automatic string pkt_edges();
    string text = "";
    foreach (pkt_edge_time[i]) text = {text, $sformatf(" %0d@%0.1f", pkt_edge_level[i], pkt_edge_time[i])};
    return text == "" ? " none" : text;
  endfunction

  function automatic bit same_time(realtime t, realtime expected);
    return t > expected - 0.01 && t < expected + 0.01;
  endfunction

  // The packet case's fragment 1 holds its transmitter and fragment 2 does not. The search
  // correlates fragment number f at code position CODE_OFFSET + 512 * f chips, so fragment 1
  // replayed as number f detects only with CODE_OFFSET moved back by 512 chips for each
  // fragment it moved on. CODE_OFFSET for a fragment is read in the last pass of the search
  // before it, so the offset of a packet fragment is written at least one fragment ahead.
  localparam int PACKET_FRAGMENT = 1;
  localparam int QUIET_FRAGMENT = 2;
  localparam longint CODE_PERIOD = 2 ** 19 - 1;
  logic [31:0] packet_code_offset;
  int replay_first;
  int replay_first_window;
  realtime replay_first_due;

  function automatic logic [31:0] packet_offset(int count);
    longint offset;

    offset = (longint'(packet_code_offset) - 512 * longint'(replay_first + count - PACKET_FRAGMENT)) % CODE_PERIOD;
    if (offset < 0) offset += CODE_PERIOD;
    return 32'(offset);
  endfunction

  // the core edge on which the window of replayed fragment count asserts irq
  function automatic realtime replay_due(int count);
    return replay_first_due + count * FRAGMENT_NS;
  endfunction

  // Replayed fragments back to back, P for the packet fragment and Q for the quiet one. Each
  // is queued while the last sample of the one before is on the bus.
  task automatic play_fragments(string kinds);
    foreach (kinds[i]) begin
      source.start_file((kinds[i] == "P" ? PACKET_FRAGMENT : QUIET_FRAGMENT) * FRAGMENT_SAMPLES, FRAGMENT_SAMPLES);
      wait (source.captured == FRAGMENT_SAMPLES - 1);
    end
  endtask

  // a write that lands offset - 1 or offset cycles after the core edge at due
  task automatic write_near(realtime due, int offset, logic [15:0] address, logic [31:0] value);
    spi.start_ns = due + (offset - 4) * period_ns + 2.5 - spi.lead_ns - 2.0 * spi.half_ns * 55;
    spi.write(address, value);
  endtask

  // The window of a packet fragment, held by a read burst that ends so that its copy raises
  // pkt_det position cycles before the next window, of a quiet fragment, clears DETECT. DETECT
  // then falls in cycle position of the pulse, which ends after 17 cycles or after that cycle.
  // WINDOW stays set from the first window, so irq is asserted throughout. The next window's
  // results replace the held ones three cycles before its irq, so position is at least 2.
  task automatic pkt_fall_trial(int position, int count);
    localparam int WORDS = 321;
    realtime due;
    realtime rise;
    realtime fall;
    realtime cs_rise;
    logic [31:0] value;

    due = replay_due(count + 1);
    rise = due - position * period_ns;
    fall = rise + (position > 17 ? position : 17) * period_ns;
    stage = $sformatf("DETECT falling in cycle %0d of pkt_det, window at %0.3f us", position, due / 1000.0);
    spi.write(CODE_OFFSET, packet_offset(count + 2));

    // spi_cs_n rises 2.5 ns after a core edge, and the copy raises pkt_det on the fourth edge
    trace_pkt_det();
    trace_irq();
    cs_rise = rise - 4.0 * period_ns + 2.5;
    spi.start_ns = cs_rise - spi.lead_ns - (2 * (32 + 32 * WORDS) - 1) * spi.half_ns;
    spi.read_burst(RESULT, WORDS);
    #(fall + 5.0 * period_ns - $realtime);
    pkt_tracing = 0;
    irq_tracing = 0;

    expect_word("RESULT as the burst began", spi.data[0], replay_first_window + count - 1);
    if (pkt_edge_time.size() != 2 || pkt_edge_level[0] !== 1'b1 || !same_time(pkt_edge_time[0], rise) ||
        !same_time(pkt_edge_time[1], fall))
      fail($sformatf("pkt_det edges%s, expected a rise at %0.1f ns and a fall at %0.1f ns", pkt_edges(), rise, fall));
    if (irq !== 1'b1 || irq_edge_time.size() != 0) fail($sformatf("irq edges%s with WINDOW set", irq_edges()));
    spi.read(RESULT, value);
    expect_word("RESULT after the quiet window", value, replay_first_window + count + 1);
    stop_on_errors();
    $display("%0.1f us: DETECT cleared in cycle %0d, pkt_det high for %0.0f ns", $realtime / 1000.0, position,
             pkt_edge_time[1] - pkt_edge_time[0]);
  endtask

  // A window on its own with irq idle before it. The host drops WINDOW's enable three cycles
  // after irq asserts, so irq must end on its own tail after 17 cycles, whatever pkt_det does.
  task automatic pkt_irq_window(int count, bit packet);
    realtime due;

    due = replay_due(count);
    stage = $sformatf("%s window with irq released early, at %0.3f us", packet ? "packet" : "quiet", due / 1000.0);
    trace_pkt_det();
    trace_irq();
    write_near(due, 4, IRQ_ENABLE, 32'h0);
    #(due + 25.0 * period_ns - $realtime);
    pkt_tracing = 0;
    irq_tracing = 0;

    if (irq_edge_time.size() != 2 || irq_edge_level[0] !== 1'b1 || !same_time(irq_edge_time[0], due) ||
        !same_time(irq_edge_time[1], due + 17.0 * period_ns))
      fail($sformatf("irq edges%s, expected 17 cycles from %0.1f ns", irq_edges(), due));
    if (packet && pkt_edge_time.size() != 0)
      fail($sformatf("pkt_det edges%s while DETECT stayed set", pkt_edges()));
    if (!packet && (pkt_edge_time.size() != 1 || pkt_edge_level[0] !== 1'b0 || !same_time(pkt_edge_time[0], due)))
      fail($sformatf("pkt_det edges%s, expected a fall at %0.1f ns as DETECT cleared", pkt_edges(), due));
    spi.write(IRQ_STATUS, 32'hF);
    spi.write(IRQ_ENABLE, 32'h1);
    stop_on_errors();
    $display("%0.1f us: irq high for %0.0f ns, pkt_det edges%s", $realtime / 1000.0,
             irq_edge_time[1] - irq_edge_time[0], pkt_edges());
  endtask

  task automatic pkt_resets(int count);
    realtime due;
    realtime fall;
    logic [31:0] value;

    due = replay_due(count);
    stage = $sformatf("soft resets in the hold of pkt_det at %0.3f us", due / 1000.0);
    trace_pkt_det();
    write_near(due, 6, CTRL, 32'h7);
    #(due + 40.0 * period_ns - $realtime);
    if (pkt_edge_time.size() != 1 || pkt_edge_level[0] !== 1'b1 || !same_time(pkt_edge_time[0], due))
      fail($sformatf("pkt_det edges%s, expected a rise at %0.1f ns and no fall while DETECT is set", pkt_edges(), due));
    stop_on_errors();

    stage = "soft resets with pkt_det held by DETECT";
    spi.write(CTRL, 32'h7);
    #2000;
    spi.read(STATUS, value);
    pkt_tracing = 0;
    if (pkt_det !== 1'b1 || pkt_edge_time.size() != 1 || !value[4])
      fail($sformatf("pkt_det edges%s and STATUS 0x%08x after the soft resets", pkt_edges(), value));
    stop_on_errors();

    stage = "rst_n with pkt_det held by DETECT";
    trace_pkt_det();
    rst_n = 1'b0;
    fall = $realtime;
    #(period_ns);
    if (pkt_det !== 1'b0) fail($sformatf("pkt_det is %b one core cycle into rst_n", pkt_det));
    #(500.0 - period_ns);
    rst_n = 1'b1;
    spi.start_ns = $realtime + 100.0;
    spi.read(STATUS, value);
    #2000;
    pkt_tracing = 0;
    if (pkt_det !== 1'b0 || pkt_edge_time.size() != 1 || pkt_edge_time[0] > fall + period_ns || value[4])
      fail($sformatf("pkt_det edges%s from rst_n at %0.1f ns, STATUS 0x%08x after it", pkt_edges(), fall, value));
    stop_on_errors();
  endtask

  // After the case, with DETECT clear from window 3: soft resets, then the case's fragments
  // replayed, a quiet one first, whose window gives the schedule of those that follow.
  task automatic run_pkt_hold();
    logic [31:0] value;
    realtime limit;
    string kinds;

    deadline = $realtime + 30.0e6;
    for (int i = 0; i < MAX_SETUP && setup[i][31:0] != 32'hFFFF_FFFF; i += 2)
      if (setup[i][15:0] == CODE_OFFSET) packet_code_offset = setup[i + 1][31:0];

    stage = "soft resets with pkt_det low";
    trace_pkt_det();
    spi.write(CTRL, 32'h3);
    spi.write(CTRL, 32'h5);
    #2000;
    pkt_tracing = 0;
    if (pkt_det !== 1'b0 || pkt_edge_time.size() != 0) fail($sformatf("pkt_det edges%s during the soft resets", pkt_edges()));
    stop_on_errors();

    stage = "first replayed window";
    spi.read(FRAGMENT, value);
    replay_first = value;
    spi.write(CODE_OFFSET, packet_offset(1));
    spi.write(IRQ_STATUS, 32'hF);
    spi.write(IRQ_ENABLE, 32'h1);
    kinds = "Q";
    for (int position = 2; position <= 18; position++) kinds = {kinds, "PQ"};
    kinds = {kinds, "PPQP"};
    trace_pkt_det();
    fork
      play_fragments(kinds);
    join_none
    limit = $realtime + 2.0 * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
    while (irq_asserted !== 1'b1 && $realtime < limit) @(posedge irq_asserted or posedge tick);
    #(30.0 * period_ns);
    pkt_tracing = 0;
    if (irq_asserted !== 1'b1) fail("no window asserted irq");
    if (pkt_edge_time.size() != 0) fail($sformatf("pkt_det edges%s with the quiet fragment", pkt_edges()));
    stop_on_errors();
    replay_first_due = irq_rise_time;
    spi.read(RESULT, value);
    if (value[31:16] != 0) fail($sformatf("RESULT is 0x%08x after the quiet fragment", value));
    replay_first_window = value;
    stop_on_errors();

    for (int position = 2; position <= 18; position++) pkt_fall_trial(position, 2 * position - 3);

    stage = "irq released with pkt_det low";
    trace_pkt_det();
    trace_irq();
    spi.write(IRQ_STATUS, 32'hF);
    spi.write(CODE_OFFSET, packet_offset(36));
    #1000;
    pkt_tracing = 0;
    irq_tracing = 0;
    if (irq !== 1'b0 || irq_edge_time.size() != 1 || pkt_edge_time.size() != 0)
      fail($sformatf("irq edges%s and pkt_det edges%s after WINDOW was cleared", irq_edges(), pkt_edges()));
    stop_on_errors();

    stage = "packet window with irq idle";
    trace_pkt_det();
    trace_irq();
    #(replay_due(35) + 30.0 * period_ns - $realtime);
    spi.write(IRQ_STATUS, 32'hF);
    spi.write(CODE_OFFSET, packet_offset(38));
    #1000;
    pkt_tracing = 0;
    irq_tracing = 0;
    if (pkt_edge_time.size() != 1 || !same_time(pkt_edge_time[0], replay_due(35)) || irq_edge_time.size() != 2 ||
        !same_time(irq_edge_time[0], replay_due(35)))
      fail($sformatf("pkt_det edges%s and irq edges%s, window at %0.1f ns", pkt_edges(), irq_edges(), replay_due(35)));
    spi.read_burst(RESULT, 3);
    if (!spi.data[0][16] || spi.data[2][10:0] !== windows[6 + 2][10:0])
      fail($sformatf("the replayed packet fragment gave %s and %s, window 2 of the case %s", describe_result(0, spi.data[0]),
                     describe_result(2, spi.data[2]), describe_result(2, windows[6 + 2][31:0])));
    stop_on_errors();

    pkt_irq_window(36, 1);
    pkt_irq_window(37, 0);
    pkt_resets(38);
  endtask

`ifdef PEAFOWL_PKT_FORCE
  // Patterns of the detection flag forced at irq_ctrl's input, one level per core cycle. The
  // pads make DETECT fall in any cycle of the pulse (packet with +pkt_hold), but a rise inside
  // it would need three window copies within 17 cycles. The sign-off runs may not reach inside
  // the chip, so this run is built only on request.
  localparam int PATTERN_CYCLES = 48;

  // Forces the flag to flag[p] in cycle p, from the edge at the start of cycle 0, and compares
  // the pin with the rule: pkt_det rises on the edge after a cycle with the flag set, and falls
  // on the edge after the first cycle from its 17th on with the flag clear.
  task automatic force_pattern(logic [PATTERN_CYCLES-1:0] flag, string what);
    realtime start;
    realtime expected_time [$];
    logic expected_level [$];
    logic level;
    int high;
    string expected;

    stage = what;
    level = 1'b0;
    high = 0;
    for (int p = 0; p < PATTERN_CYCLES; p++) begin
      if (!level && flag[p]) begin
        level = 1'b1;
        high = 0;
        expected_time.push_back(p + 1);
        expected_level.push_back(1'b1);
      end else if (level) begin
        high++;
        if (high >= 17 && !flag[p]) begin
          level = 1'b0;
          expected_time.push_back(p + 1);
          expected_level.push_back(1'b0);
        end
      end
    end
    if (level) begin
      fail($sformatf("pattern %b leaves pkt_det high", flag));
      stop_on_errors();
    end

    @(negedge core_clk);
    if (pkt_det !== 1'b0) fail($sformatf("pkt_det is %b before %s", pkt_det, what));
    trace_pkt_det();
    start = $realtime - period_ns / 2.0;
    for (int p = 0; p < PATTERN_CYCLES; p++) begin
      force dut.u_core.u_irq_ctrl.result_detect = flag[p];
      @(negedge core_clk);
    end
    release dut.u_core.u_irq_ctrl.result_detect;
    #(5.0 * period_ns);
    pkt_tracing = 0;

    expected = "";
    foreach (expected_time[i]) begin
      expected_time[i] = start + expected_time[i] * period_ns;
      expected = {expected, $sformatf(" %0d@%0.1f", expected_level[i], expected_time[i])};
    end
    if (pkt_edge_time.size() != expected_time.size())
      fail($sformatf("pkt_det edges%s, expected%s", pkt_edges(), expected));
    else
      foreach (expected_time[i])
        if (pkt_edge_level[i] !== expected_level[i] || !same_time(pkt_edge_time[i], expected_time[i])) begin
          fail($sformatf("pkt_det edges%s, expected%s", pkt_edges(), expected));
          break;
        end
    stop_on_errors();
  endtask

  // falls in cycles 1 to 19 of the pulse, and rises in cycles 2 to 19, for one cycle or to cycle 24
  task automatic force_sweep(string when);
    logic [PATTERN_CYCLES-1:0] flag;

    for (int position = 1; position <= 19; position++) begin
      flag = '0;
      for (int p = 0; p < position; p++) flag[p] = 1'b1;
      force_pattern(flag, $sformatf("flag falling in cycle %0d, %s", position, when));
    end
    $display("%0.1f us: the flag falling in cycles 1 to 19 matches, %s", $realtime / 1000.0, when);
    for (int position = 2; position <= 19; position++) begin
      flag = '0;
      flag[0] = 1'b1;
      flag[position] = 1'b1;
      force_pattern(flag, $sformatf("flag rising for one cycle in cycle %0d, %s", position, when));
      for (int p = position; p <= 24; p++) flag[p] = 1'b1;
      force_pattern(flag, $sformatf("flag rising in cycle %0d until cycle 24, %s", position, when));
    end
    $display("%0.1f us: the flag rising in cycles 2 to 19 matches, %s", $realtime / 1000.0, when);
  endtask

  // rst_n in each cycle of the pulse, and a full pulse after it
  task automatic force_resets();
    logic [PATTERN_CYCLES-1:0] flag;
    realtime fall;

    flag = '0;
    flag[0] = 1'b1;
    for (int position = 1; position <= 18; position++) begin
      stage = $sformatf("rst_n in cycle %0d of pkt_det", position);
      trace_pkt_det();
      @(negedge core_clk);
      force dut.u_core.u_irq_ctrl.result_detect = 1'b1;
      @(negedge core_clk);
      force dut.u_core.u_irq_ctrl.result_detect = 1'b0;
      #((position - 1) * period_ns + 2.0);
      rst_n = 1'b0;
      fall = $realtime;
      #0.1;
      if (pkt_det !== 1'b0 || pkt_edge_time.size() != 2 || (position < 18 && !same_time(pkt_edge_time[1], fall)))
        fail($sformatf("pkt_det edges%s with rst_n at %0.1f ns", pkt_edges(), fall));
      pkt_tracing = 0;
      #(5.0 * period_ns);
      rst_n = 1'b1;
      release dut.u_core.u_irq_ctrl.result_detect;
      #(5.0 * period_ns);
      stop_on_errors();
      force_pattern(flag, $sformatf("a pulse after rst_n in cycle %0d", position));
    end
    $display("%0.1f us: rst_n in cycles 1 to 18 cuts pkt_det, and a full pulse follows", $realtime / 1000.0);
    spi.start_ns = $realtime + 100.0;
  endtask

  task automatic run_pkt_force();
    realtime limit;

    power_up();
    deadline = $realtime + 5.0e6;
    force_sweep("irq idle");

    stage = "a window to hold irq asserted";
    spi.write(IRQ_ENABLE, 32'h1);
    source.traffic = 1;
    spi.write(CTRL, 32'h1);
    limit = $realtime + 2.0 * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
    while (irq !== 1'b1 && $realtime < limit) @(posedge irq or posedge tick);
    source.traffic = 0;
    if (irq !== 1'b1) fail("no window asserted irq");
    stop_on_errors();
    #(100.0 * period_ns);
    force_sweep("irq asserted");
    if (irq !== 1'b1) fail("irq was released while WINDOW is set");
    stop_on_errors();

    force_resets();
  endtask
`endif

  // sign trial of bin -4

  // One fragment from rst_n with SYMBOLS enabled alone. The despreader is armed with TRIAL in
  // the setup, so fragment 0 is despread at DSP_FREQ and 256 higher.
  string trial_cases [$] = {"trial_high16", "trial_low16", "trial_high8", "trial_low8"};

  // the same at SF 16 with the carrier at -45 degrees, behind +trial_diagonal
  string diagonal_cases [$] = {"trial_high16_diagonal", "trial_low16_diagonal"};

  task automatic run_trial_case(string name);
    logic [31:0] sources;
    realtime limit;

    case_name = name;
    load_case();
    check_case_purpose();
    source.period_ps = smp_period_ps;
    deadline = $realtime + 1.0e6 + (fragments + 2) * FRAGMENT_SAMPLES * (smp_period_ps / 1000.0);

    stage = "reset";
    chip_reset();
    apply_setup();
    stage = "search start";
    spi.write(IRQ_ENABLE, 32'h4);
    spi.write(CTRL, 32'h1);
    symbols_seen = 0;
    source.start_file(0, fragments * FRAGMENT_SAMPLES);

    stage = "sign trial";
    limit = $realtime + fragments * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
    while (!irq_asserted && $realtime < limit) @(posedge irq_asserted or posedge tick);
    if (!irq_asserted) fail("the despreader never raised SYMBOLS");
    stop_on_errors();
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] !== 4'b0100) fail($sformatf("IRQ_STATUS is 0x%x, expected SYMBOLS alone", sources[3:0]));
    stop_on_errors();
    check_symbols();
    spi.write(IRQ_STATUS, 32'h4);

    wait (source.finished);
    spi.write(CTRL, 32'h0);
  endtask

  // read bursts across window ends

  // Windows first to first + count - 1 end while a one-word read of STATUS is open, from 2,000
  // cycles before the first copy is due until 3,000 after the last, with spi_sclk held low in
  // the data word. The first and the last window are copied as the burst ends, one cycle
  // apart, so the first starts one pkt_det pulse and RESULT keeps the last.
  task automatic windows_in_burst(int first, int count);
    realtime fragment_ns;
    realtime first_due;
    realtime last_due;
    realtime start;
    realtime burst_end;
    realtime high_ns;
    logic [31:0] sources;

    stage = $sformatf("read burst open across the ends of windows %0d to %0d", first, first + count - 1);
    fragment_ns = window_length * FRAGMENT_SAMPLES * (smp_period_ps / 1000.0);
    first_due = window_time[1] + (first - 2) * fragment_ns;
    last_due = first_due + (count - 1) * fragment_ns;
    start = first_due - 2000.0 * period_ns;
    if (start < $realtime + 100.0) begin
      fail($sformatf("no time left to open the burst before window %0d ends", first));
      stop_on_errors();
    end
    #(start - $realtime - 60.0);
    if (irq_asserted || pkt_det) begin
      fail($sformatf("irq asserted %0d and pkt_det %0d before the burst", irq_asserted, pkt_det));
      stop_on_errors();
    end

    spi.start_ns = start;
    spi.pause_edge = 40;
    spi.pause_ns = last_due + 3000.0 * period_ns - start - spi.lead_ns - 2.0 * spi.half_ns * 64;
    spi.read_burst(STATUS, 1);
    burst_end = $realtime;
    if (irq_rise_time > start) fail("irq rose while the read burst was open");
    if (pkt_det_rise_time > start && pkt_det_rise_time < burst_end) fail("pkt_det rose while the read burst was open");
    stop_on_errors();

    #2000;
    if (!irq_asserted || irq_rise_time < burst_end)
      fail($sformatf("no window result was copied when the burst ended at %0.1f us", burst_end / 1000.0));
    if (pkt_det_rise_time < burst_end || pkt_det_fall_time < pkt_det_rise_time) begin
      fail($sformatf("pkt_det gave no pulse for window %0d after the burst ended at %0.1f us (last rise at %0.1f us, fall at %0.1f us)",
                     first, burst_end / 1000.0, pkt_det_rise_time / 1000.0, pkt_det_fall_time / 1000.0));
    end else begin
      high_ns = pkt_det_fall_time - pkt_det_rise_time;
      if (high_ns < 16.5 * period_ns || high_ns > 17.5 * period_ns)
        fail($sformatf("pkt_det was high for %0.1f ns, expected 17 cycles with DETECT cleared by the next copy",
                       high_ns));
    end
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] !== 4'b0011)
      fail($sformatf("IRQ_STATUS is 0x%x after the burst, expected WINDOW and DETECT from window %0d", sources[3:0],
                     first));
    stop_on_errors();

    // RESULT holds the last window, and the ones between are lost
    windows_seen = first + count - 2;
    check_window(sources[3:0], 1);
    spi.write(IRQ_STATUS, {28'b0, sources[3:0]});
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] != 0 || irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after clearing", sources[3:0], irq_asserted));
    stop_on_errors();
    $display("%0.1f us: windows %0d and %0d copied after the burst, pkt_det high for %0.0f ns", $realtime / 1000.0,
             first, first + count - 1, high_ns);
  endtask

  // search restarted during a search

  // Fragment 0 of the two_tx case is swapped in, and 8,000 cycles into its search SEARCH_EN is
  // cleared and set again, restarts times in a row, with CODE_OFFSET moved on by 512 chips.
  // Fragment 1, searched as f = 0, then gives window 2 of the case. The stale fragment would
  // detect as well, so any trace of its window shows, and an armed AUTO despreader must not
  // take it. Two restarts in a row show whether the stale fragment is told apart by more than
  // the parity of the searches started since.
  task automatic restart_during_search(int restarts);
    localparam logic [31:0] PHASE_MARK = 32'h0000_05A5;
    localparam logic [31:0] FREQ_MARK = 32'h0000_1357;
    logic [31:0] code_offset;
    logic [31:0] sources;
    logic [31:0] expected;
    logic [31:0] got [6];
    realtime filled;
    realtime restarted;
    realtime limit;
    string what;

    case_name = restarts == 1 ? "restart" : "double_restart";
    what = restarts == 1 ? "restart" : $sformatf("%0d restarts", restarts);
    deadline = $realtime + 1.0e6 + 4.0 * FRAGMENT_NS;
    stage = "reset";
    chip_reset();
    apply_setup();
    code_offset = 0;
    for (int i = 0; i < MAX_SETUP && setup[i][31:0] != 32'hFFFF_FFFF; i += 2)
      if (setup[i][15:0] == CODE_OFFSET) code_offset = setup[i + 1][31:0];
    spi.write(DSP_PHASE, PHASE_MARK);
    spi.write(DSP_FREQ, FREQ_MARK);
    spi.write(DSP_CTRL, setup_dsp_ctrl & 32'hFFF0 | 32'h3);
    spi.write(IRQ_ENABLE, IRQ_ENABLED);
    spi.write(CTRL, 32'h1);

    stage = "fragment 0 of the first search";
    source.start_file(0, FRAGMENT_SAMPLES);
    wait (source.finished);
    filled = source.finish_time - source.launch_ns;

    stage = {what, " 8,000 cycles into the search of fragment 0"};
    trace_pkt_det();
    spi.write(CODE_OFFSET, 32'((longint'(code_offset) + 512) % CODE_PERIOD));
    spi.start_ns = filled + 8000.0 * period_ns;
    for (int k = 0; k < restarts; k++) begin
      if (k > 0) spi.start_ns = spi.cs_rise_time + 50.0;
      spi.write(CTRL, 32'h0);
      spi.start_ns = spi.cs_rise_time + 50.0;
      spi.write(CTRL, 32'h1);
    end
    restarted = spi.cs_rise_time;
    source.start_file(FRAGMENT_SAMPLES, FRAGMENT_SAMPLES);

    // the stale search ends about 50,842 cycles after its swap
    #(filled + 53000.0 * period_ns - $realtime);
    pkt_tracing = 0;
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] != 0 || irq_asserted)
      fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d once the stale fragment was searched", sources[3:0],
                     irq_asserted));
    if (pkt_edge_time.size() != 0) fail($sformatf("pkt_det edges%s from the stale fragment", pkt_edges()));
    spi.read_burst(RESULT, 6);
    for (int i = 0; i < 6; i++)
      expect_word($sformatf("%s after the stale fragment", register_name(RESULT + i)), spi.data[i], 0);
    spi.read_burst(DSP_PHASE, 3);
    expect_word("DSP_PHASE with AUTO armed", spi.data[0], PHASE_MARK);
    expect_word("DSP_FREQ with AUTO armed", spi.data[1], FREQ_MARK);
    if (spi.data[2][25:24] !== 2'b10)
      fail($sformatf("DSP_STATUS is %s with AUTO armed, expected busy", describe_dsp_status(spi.data[2])));
    spi.read_burst(OVERRUN_COUNT, 4);
    expect_word("OVERRUN_COUNT before the new fragment 0", spi.data[0], 0);
    expect_word("TURNAROUND before the new fragment 0", spi.data[1], 0);
    expect_word("PASSES before the new fragment 0", spi.data[2], 31);
    expect_word("FRAGMENT before the new fragment 0", spi.data[3], 0);
    stop_on_errors();
    $display("%0.1f us: no trace of the fragment searched across the %s", $realtime / 1000.0, what);

    stage = "window 1 of the restarted search";
    limit = restarted + FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
    while (!irq_asserted && $realtime < limit) @(posedge irq_asserted or posedge tick);
    if (!irq_asserted) fail("the restarted search gave no window");
    stop_on_errors();
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] !== 4'b0011) fail($sformatf("IRQ_STATUS is 0x%x, expected WINDOW and DETECT", sources[3:0]));
    spi.read_burst(RESULT, 6);
    for (int i = 0; i < 6; i++) got[i] = spi.data[i];
    for (int i = 0; i < 6; i++) begin
      expected = i == 0 ? {windows[6][31:16], 16'd1} : windows[6 + i][31:0];
      if (got[i] !== expected)
        fail($sformatf("%s is %s, expected %s", register_name(RESULT + i), describe_result(i, got[i]),
                       describe_result(i, expected)));
    end
    if (pkt_det !== 1'b1) fail("pkt_det is low after a detecting window");

    // AUTO takes the new window
    spi.read_burst(DSP_PHASE, 3);
    expect_word("DSP_PHASE after AUTO took window 1", spi.data[0], {21'b0, got[2][10:0]});
    expect_word("DSP_FREQ after AUTO took window 1", spi.data[1], {16'b0, 16'(32 * $signed(got[2][14:12]))});
    if (!spi.data[2][25]) fail($sformatf("DSP_STATUS is %s after AUTO took window 1", describe_dsp_status(spi.data[2])));
    spi.read_burst(OVERRUN_COUNT, 4);
    expect_word("OVERRUN_COUNT after the new fragment 0", spi.data[0], 0);
    if (spi.data[1][7:0] == 0 || spi.data[1][7:0] > 80 || spi.data[1][23:16] == 0 || spi.data[1][23:16] > 80)
      fail($sformatf("TURNAROUND is 0x%08x after the new fragment 0", spi.data[1]));
    expect_word("PASSES after the new fragment 0", spi.data[2], {16'd1, 16'd24});
    expect_word("FRAGMENT after the new fragment 0", spi.data[3], 1);
    stop_on_errors();
    $display("%0.1f us: the restarted search's window 1 matches window 2 of the case (%s)", $realtime / 1000.0,
             describe_result(2, got[2]));
  endtask

  // SOFT_SEARCH near a window's copy and near a fragment's end

  // Copies of fragment 0 of the resets case, each pauses[i] smp_clk periods after the one
  // before. With DC removal off every copy searched as f = 0 gives window 1 of the case.
  // fill_end takes the edge that captures each copy's last sample once its first is taken.
  realtime fill_end [$];

  task automatic play_copies(int pauses [$]);
    foreach (pauses[i]) begin
      if (i > 0) begin
        wait (source.finished);
        repeat (pauses[i]) @(posedge smp_clk);
      end
      source.start_file(0, FRAGMENT_SAMPLES);
      while (source.captured < 1) @(negedge smp_clk);
      fill_end.push_back(source.edge_time + (FRAGMENT_SAMPLES - 1) * (source.period_ps / 1000.0));
    end
  endtask

  // RESULT to CAND3 in spi.data against window 1 of the case under number
  task automatic expect_copy(int number, string what);
    logic [31:0] expected;

    for (int i = 0; i < 6; i++) begin
      expected = i == 0 ? {windows[0][31:16], 16'(number)} : windows[i][31:0];
      if (spi.data[i] !== expected)
        fail($sformatf("%s: %s is %s, expected %s", what, register_name(RESULT + i),
                       describe_result(i, spi.data[i]), describe_result(i, expected)));
    end
    if (pkt_det !== spi.data[0][16]) fail($sformatf("%s: pkt_det is %0d, RESULT.DETECT %0d", what, pkt_det, spi.data[0][16]));
    stop_on_errors();
  endtask

  // a write that must start at the time write_near gives it
  task automatic placed_write(realtime due, int offset, logic [31:0] value);
    if (due + (offset - 4) * period_ns + 2.5 - spi.lead_ns - 2.0 * spi.half_ns * 55 < $realtime + 60.0) begin
      fail($sformatf("no time left to place the write %0d cycles from %0.1f ns", offset, due));
      stop_on_errors();
    end
    write_near(due, offset, CTRL, value);
  endtask

  task automatic soft_search_trials();
    int pauses [$];
    int offsets [$] = {-4, -3, -2, -1, 0, 1};
    int gaps [$] = {20, 150, 360};
    int number;
    int index;
    realtime irq_delay;
    realtime due;
    realtime limit;
    logic [31:0] sources;
    string what;

    case_name = "soft_copy";
    stage = "search restart for the SOFT_SEARCH trials";
    deadline = $realtime + 1.0e6 + 12.0 * FRAGMENT_NS;
    spi.write(CTRL, 32'h0);
    spi.write(IRQ_ENABLE, 32'h9);
    spi.write(IRQ_STATUS, 32'hF);
    spi.write(CTRL, 32'h1);

    // a pause of 40 periods puts each copy 1,223 cycles before the next fill ends
    pauses = {0};
    for (int k = 0; k < offsets.size(); k++) pauses.push_back(40);
    for (int k = 0; k < gaps.size(); k++) pauses.push_back(200);
    fill_end.delete();
    fork
      play_copies(pauses);
    join_none

    // the schedule of irq, which follows the copy by a fixed number of cycles
    stage = "window 1 left alone";
    while (fill_end.size() < 1) @(posedge smp_clk);
    limit = fill_end[0] + SEARCH_LIMIT_CYCLES * period_ns;
    while (!irq_asserted && $realtime < limit) @(posedge irq_asserted or posedge tick);
    if (!irq_asserted) fail("no window from the first fragment");
    stop_on_errors();
    #1;
    irq_delay = irq_rise_time - fill_end[0];
    spi.read(IRQ_STATUS, sources);
    if (sources[3:0] !== 4'b0011) fail($sformatf("IRQ_STATUS is 0x%x, expected WINDOW and DETECT", sources[3:0]));
    spi.read_burst(RESULT, 6);
    expect_copy(1, "window 1");
    number = 1;
    spi.write(IRQ_STATUS, 32'hF);
    $display("%0.1f us: window 1 asserted irq %0.0f ns after its last sample", $realtime / 1000.0, irq_delay);

    // abandoned, or copied whole and numbered on
    for (int k = 0; k < offsets.size(); k++) begin
      what = $sformatf("SOFT_SEARCH landing %0d cycles from the irq of window %0d", offsets[k], number + 1);
      stage = what;
      while (fill_end.size() <= k + 1) @(posedge smp_clk);
      due = fill_end[k + 1] + irq_delay;
      placed_write(due, offsets[k], 32'h3);
      #(due + 200.0 * period_ns - $realtime);
      spi.read(IRQ_STATUS, sources);
      spi.read_burst(RESULT, 6);
      if (sources[IRQ_WINDOW]) begin
        if (sources[3:0] !== 4'b0011) fail($sformatf("%s: IRQ_STATUS is 0x%x, expected WINDOW and DETECT", what, sources[3:0]));
        expect_copy(number + 1, $sformatf("%s, copied", what));
        number++;
      end else begin
        if (sources[3:0] !== 4'b0000) fail($sformatf("%s: IRQ_STATUS is 0x%x without WINDOW", what, sources[3:0]));
        expect_copy(number, $sformatf("%s, abandoned", what));
      end
      spi.write(IRQ_STATUS, 32'hF);
      $display("%0.1f us: %s: %s", $realtime / 1000.0, what, sources[IRQ_WINDOW] ? "copied whole" : "abandoned");
    end

    // a fill that ends gaps[k] cycles after SOFT_SEARCH is searched as f = 0
    case_name = "soft_fill";
    for (int k = 0; k < gaps.size(); k++) begin
      index = 1 + offsets.size() + k;
      what = $sformatf("fragment completed %0d cycles after SOFT_SEARCH", gaps[k]);
      stage = what;
      while (fill_end.size() <= index) @(posedge smp_clk);
      placed_write(core_edge_after(fill_end[index], 0), -gaps[k], 32'h3);
      limit = fill_end[index] + (SEARCH_LIMIT_CYCLES + 400) * period_ns;
      while (!irq_asserted && $realtime < limit) @(posedge irq_asserted or posedge tick);
      if (!irq_asserted) fail($sformatf("no window from the %s", what));
      stop_on_errors();
      spi.read(IRQ_STATUS, sources);
      if (sources[IRQ_OVERRUN]) begin
        spi.read(OVERRUN_COUNT, sources);
        fail($sformatf("the %s was lost, OVERRUN_COUNT %0d", what, sources));
        stop_on_errors();
      end
      if (sources[3:0] !== 4'b0011) fail($sformatf("%s: IRQ_STATUS is 0x%x, expected WINDOW and DETECT", what, sources[3:0]));
      spi.read_burst(RESULT, 6);
      expect_copy(number + 1, what);
      number++;
      spi.write(IRQ_STATUS, 32'hF);
      $display("%0.1f us: the %s gave window %0d", $realtime / 1000.0, what, number);
    end

    stage = "after the SOFT_SEARCH trials";
    wait (source.finished);
    spi.read_burst(OVERRUN_COUNT, 4);
    expect_word("OVERRUN_COUNT", spi.data[0], 0);
    if (spi.data[1][7:0] == 0 || spi.data[1][7:0] > 80 || spi.data[1][23:16] == 0 || spi.data[1][23:16] > 80)
      fail($sformatf("TURNAROUND is 0x%08x", spi.data[1]));
    expect_word("PASSES after the last trial", spi.data[2], {16'd1, 16'd24});
    expect_word("FRAGMENT after the last trial", spi.data[3], 1);
    spi.read(STATUS, sources);
    if (sources[1]) fail("STATUS.FIFO_OVERFLOW is set");
    stop_on_errors();
    spi.write(CTRL, 32'h0);
  endtask

  // runs

  task automatic check_case_purpose();
    if (case_name == "fastclock" && (smp_period_ps >= 250000 || fragments < 5))
      fail($sformatf("fastclock case has smp_clk %0d ps over %0d fragments", smp_period_ps, fragments));
    if (case_name == "fullscale" && window_length != 16)
      fail($sformatf("fullscale case combines R = %0d fragments", window_length));
    if (case_name == "workload" && (fragments < 6 || !has_symbols))
      fail("workload case needs at least 6 fragments and symbols");
    if (case_name == "two_tx") begin
      if (window_count < 1 || !windows[6 * (window_count - 1) + 2][15] || !windows[6 * (window_count - 1) + 3][15])
        fail("two_tx case does not expect two candidates");
    end
    if (case_name == "fastclock" && (lead_in_segments < 2 || lead_in_config[lead_in_segments - 1][19:16] != 0 ||
                                lead_in_config[0][19:16] == 0 || setup_search_cfg[19:16] == 0))
      fail("fastclock case needs DC removal on and then off before a search with it on");
    if (case_name == "packet") begin
      if (setup_search_cfg[12:8] > 3 || window_length != 1)
        fail($sformatf("packet case has POWER_SHIFT %0d and R = %0d", setup_search_cfg[12:8], window_length));
      if (window_count != 3 || windows[0][16] || !windows[6][16] || windows[12][16])
        fail("packet case does not expect detections in window 2 alone");
      if (window_count > 1 && windows[8][31:16] == 16'hFFFF)
        fail("packet case saturates the power of its transmitter");
    end
    if (case_name == "burst_windows") begin
      if (window_length != 1 || window_count != 7)
        fail($sformatf("burst_windows case has R = %0d and %0d windows", window_length, window_count));
      else
        for (int i = 0; i < 7; i++)
          if (windows[6 * i][16] != (i % 2 == 0 && i < 5)) fail("burst_windows case does not detect in windows 1, 3 and 5 alone");
    end
    if (case_name.substr(0, 5) == "trial_" && (!setup_dsp_ctrl[2] || setup_dsp_ctrl[1] || !setup_dsp_ctrl[0]))
      fail($sformatf("%s case arms the despreader with DSP_CTRL 0x%08x, expected ARM and TRIAL", case_name,
                     setup_dsp_ctrl));
    if ((case_name.substr(0, 5) == "trial_" || case_name == "residual" || case_name == "tracking" || case_name == "symalign" || case_name == "fullscale" ||
         case_name == "bins") && !has_symbols)
      fail($sformatf("%s case expects no symbols", case_name));
    stop_on_errors();

    // The carrier of a diagonal case starts at -45 degrees, so the right word's symbols lie
    // near I = -Q, with neither part under half the other.
    if (case_name.len() > 8 && case_name.substr(case_name.len() - 8, case_name.len() - 1) == "diagonal")
      for (int k = 0; k < slots; k++) begin
        int symbol_i;
        int symbol_q;
        int size_i;
        int size_q;

        symbol_i = int'($signed(symbols[2 + k][31:16]));
        symbol_q = int'($signed(symbols[2 + k][15:0]));
        size_i = symbol_i < 0 ? -symbol_i : symbol_i;
        size_q = symbol_q < 0 ? -symbol_q : symbol_q;
        if (symbols[2 + k][31:0] != 0 && (symbol_i * symbol_q >= 0 || 2 * size_i < size_q || 2 * size_q < size_i))
          fail($sformatf("%s case has symbol slot %0d at %s, off the diagonal", case_name, k,
                         describe_symbol(symbols[2 + k][31:0])));
      end
    stop_on_errors();
  endtask

  task automatic run_model_case();
    power_up();
    load_case();
    check_case_purpose();
    run_case(0);
    if (test == "two_tx") begin
      int first = windows[6 * (window_count - 1) + 2][10:0];
      int second = windows[6 * (window_count - 1) + 3][10:0];
      if (first - second < 4 && second - first < 4)
        fail($sformatf("two_tx candidates at phases %0d and %0d are closer than 4", first, second));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
      @(halt);
    end
    case_name = test;
    void'($value$plusargs("case_dir=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    spi.core_edge_ns = period_ns / 2.0;
    spi.core_period_ns = period_ns;
    $display("peafowl_tb: test %s, core_clk %0.3f ns, cases from %s", test, period_ns, case_root);

    if (test == "resets") begin
      run_resets();
      if ($test$plusargs("soft_search")) soft_search_trials();
    end else if (test == "spi") begin
      run_spi();
    end
    else if (test == "irq_low") run_irq_low();
`ifdef PEAFOWL_PKT_FORCE
    else if (test == "pkt_force") run_pkt_force();
`endif
    else if (test == "workload" || test == "residual" || test == "tracking" || test == "fastclock" ||
             test == "fullscale" || test == "bins" || test == "two_tx" || test == "symalign" ||
             test == "packet") begin
      run_model_case();
      if (test == "packet" && $test$plusargs("pkt_hold")) run_pkt_hold();
      if (test == "bins" && $test$plusargs("sign_trial"))
        for (int i = 0; i < trial_cases.size(); i++) run_trial_case(trial_cases[i]);
      if (test == "bins" && $test$plusargs("trial_diagonal"))
        for (int i = 0; i < diagonal_cases.size(); i++) run_trial_case(diagonal_cases[i]);
      if (test == "two_tx" && $test$plusargs("restart")) restart_during_search(1);
      if (test == "two_tx" && $test$plusargs("double_restart")) restart_during_search(2);
    end
    else fail("unknown test name");

    if (spi.idle_miso_high > 0) fail($sformatf("spi_miso was high with spi_cs_n high before %0d frames", spi.idle_miso_high));
    stop_on_errors();
    $display("%s done at %0.1f us, %0d SPI frames", test, $realtime / 1000.0, spi.frames);
    $display("BENCH PASS");
    $finish;
  end

endmodule
