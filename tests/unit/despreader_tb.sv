// despreader against despreader_ref.py: per-fragment store, phase, sign and trial metrics, then host reads
`timescale 1ns / 1ps

module despreader_tb;

  localparam int MAX_FRAGMENTS = 20;
  localparam int FRAGMENT = 2048;
  localparam int PASSES = 24;
  localparam int BLOCK = 3 + 512;
  localparam int READ_LIMIT = 16;
  localparam int SUM_BASE = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        ds_valid = 1'b0;
  logic [7:0]  ds_i = '0;
  logic [7:0]  ds_q = '0;
  logic [10:0] ds_index = '0;
  logic [4:0]  ds_pass = '0;
  logic        frag_start = 1'b0;
  logic [18:0] frag_base = '0;
  logic        arm = 1'b0;
  logic [10:0] phase_reg = '0;
  logic [15:0] freq_reg = '0;
  logic        window_done = 1'b0;
  logic        detect = 1'b0;
  logic [10:0] cand0_phase = '0;
  logic [2:0]  cand0_bin = '0;
  logic        sym_rd_req = 1'b0;
  logic [7:0]  sym_rd_addr = '0;
  logic        sym_rd_valid;
  logic [31:0] sym_rd_data;
  logic [12:0] track_phase;
  logic        sign;
  logic [3:0]  frag_count;
  logic        done;
  logic        busy;
  logic        auto_load;
  logic [10:0] auto_phase;
  logic [15:0] auto_freq;
  logic        symbols_done;

  logic [31:0] params [19];
  logic [18:0] bases [MAX_FRAGMENTS];
  logic [15:0] samples [MAX_FRAGMENTS * FRAGMENT];
  logic [31:0] expect_words [16 * BLOCK];
  logic [31:0] expect_metrics [5];

  int stream;
  int control;
  int arm_fragment;
  int window_fragment;
  int window_delay;
  int rearm_fragment;
  int period;
  int gap;
  int latency;
  int start;
  int count;
  int host_interval;
  int slots;
  int first_cycle;
  int end_cycle;

  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int symbols_pulses = 0;
  int auto_loads = 0;
  int host_reads = 0;
  int host_latency_max = 0;
  int combine_cycles = 0;
  int combine_max = 0;
  int wait_cycles = 0;
  int wait_min = 1 << 30;
  int metric_checks = 0;
  bit host_busy = 0;
  int host_issue;
  int host_slot;
  logic [31:0] host_seen [READ_LIMIT + 2];
  int host_seen_count;
  bit finished = 0;
  string dir;

  always #5 clk = ~clk;

  despreader dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .seed1        (params[1][18:0]),
    .seed2        (params[2][18:0]),
    .ds_valid     (ds_valid),
    .ds_i         (ds_i),
    .ds_q         (ds_q),
    .ds_index     (ds_index),
    .ds_pass      (ds_pass),
    .frag_start   (frag_start),
    .frag_base    (frag_base),
    .arm          (arm),
    .auto_mode    (params[3][13]),
    .trial        (params[3][12]),
    .sf_log2      (params[3][3:0]),
    .sym_shift    (params[3][7:4]),
    .fragments    (params[3][11:8]),
    .phase        (phase_reg),
    .freq         (freq_reg),
    .window_done  (window_done),
    .detect       (detect),
    .cand0_phase  (cand0_phase),
    .cand0_bin    (cand0_bin),
    .sym_rd_req   (sym_rd_req),
    .sym_rd_addr  (sym_rd_addr),
    .sym_rd_valid (sym_rd_valid),
    .sym_rd_data  (sym_rd_data),
    .track_phase  (track_phase),
    .sign         (sign),
    .frag_count   (frag_count),
    .done         (done),
    .busy         (busy),
    .auto_load    (auto_load),
    .auto_phase   (auto_phase),
    .auto_freq    (auto_freq),
    .symbols_done (symbols_done)
  );

  function automatic logic [31:0] store(int address);
    return dut.u_sym.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int fragment_start(int f);
    return first_cycle + f * period;
  endfunction

  // compare store, phase, sign and count after despread fragment g
  task automatic check_fragment(int g);
    int base;
    base = g * BLOCK;
    checks++;
    if (track_phase !== expect_words[base][12:0]) begin
      fail($sformatf("fragment %0d: tracked phase %0d, expected %0d", g,
                     $signed(track_phase), $signed(expect_words[base][12:0])));
    end
    if (sign !== expect_words[base + 1][0]) begin
      fail($sformatf("fragment %0d: sign %0d, expected %0d", g, sign, expect_words[base + 1][0]));
    end
    if (frag_count !== expect_words[base + 2][3:0]) begin
      fail($sformatf("fragment %0d: count %0d, expected %0d", g, frag_count,
                     expect_words[base + 2][3:0]));
    end
    for (int k = 0; k < slots; k++) begin
      if (store(k) !== expect_words[base + 3 + k]) begin
        fail($sformatf("fragment %0d: current slot %0d is %08x, expected %08x", g, k, store(k),
                       expect_words[base + 3 + k]));
      end
      if (store(SUM_BASE + k) !== expect_words[base + 3 + 256 + k]) begin
        fail($sformatf("fragment %0d: sum slot %0d is %08x, expected %08x", g, k,
                       store(SUM_BASE + k), expect_words[base + 3 + 256 + k]));
      end
    end
  endtask

  // sample stream, swaps, arm and detection, all from the cycle count
  always @(posedge clk) begin
    int f;
    int offset;
    int relative;
    int pass;
    int n;
    cycle <= cycle + 1;
    frag_start <= 1'b0;
    ds_valid <= 1'b0;
    arm <= 1'b0;
    window_done <= 1'b0;
    if (rst_n && cycle >= first_cycle && cycle < end_cycle) begin
      f = (cycle - first_cycle) / period;
      offset = (cycle - first_cycle) % period;
      if (offset == 0) begin
        frag_start <= 1'b1;
        frag_base <= bases[f];
      end
      relative = offset - latency;
      if (relative >= 0) begin
        pass = relative / (FRAGMENT + gap);
        n = relative % (FRAGMENT + gap);
        if (pass < PASSES && n < FRAGMENT) begin
          ds_valid <= 1'b1;
          ds_pass <= 5'(pass);
          ds_index <= 11'(n);
          ds_i <= samples[f * FRAGMENT + n][7:0];
          ds_q <= samples[f * FRAGMENT + n][15:8];
        end
      end
      if (cycle == fragment_start(arm_fragment) - 20000 ||
          (rearm_fragment >= 0 && cycle == fragment_start(rearm_fragment) - 20000)) begin
        arm <= 1'b1;
      end
      if (window_fragment >= 0 && cycle == fragment_start(window_fragment) + latency +
          PASSES * FRAGMENT + (PASSES - 1) * gap + window_delay) begin
        window_done <= 1'b1;
        detect <= 1'b1;
        cand0_phase <= params[9][10:0];
        cand0_bin <= params[10][2:0];
      end
      // fragment results just before the next swap
      if (offset == period - 1 && f >= start && f < start + count) begin
        check_fragment(f - start);
      end
    end
  end

  // register file side: AUTO loads phase and frequency
  always @(posedge clk) begin
    if (auto_load) begin
      auto_loads++;
      if (auto_phase !== params[9][10:0] || auto_freq !== 16'($signed(params[10][2:0]) * 32)) begin
        fail($sformatf("auto load phase %0d freq %04x", auto_phase, auto_freq));
      end
      phase_reg <= auto_phase;
      freq_reg <= auto_freq;
    end
    if (dut.state == dut.COMBINE) begin
      combine_cycles++;
    end else if (combine_cycles > 0) begin
      if (combine_cycles > combine_max) begin
        combine_max = combine_cycles;
      end
      combine_cycles = 0;
    end
    // both trial metrics once the higher pass is decided
    if (dut.state == dut.POST && dut.trial_pass && dut.high_pass) begin
      metric_checks++;
      if (64'($signed(dut.u_symbols.metric_saved)) !== {expect_metrics[1], expect_metrics[2]} ||
          64'($signed(dut.u_symbols.metric)) !== {expect_metrics[3], expect_metrics[4]}) begin
        fail($sformatf("trial metrics %0d and %0d, expected %0d and %0d",
                       dut.u_symbols.metric_saved, dut.u_symbols.metric,
                       $signed({expect_metrics[1], expect_metrics[2]}),
                       $signed({expect_metrics[3], expect_metrics[4]})));
      end
    end

    // spare cycles in WAIT ahead of each pass
    if (dut.state == dut.WAIT) begin
      if (ds_valid && ds_pass == dut.want_pass && ds_index == 11'd0) begin
        if (wait_cycles < wait_min) begin
          wait_min = wait_cycles;
        end
        wait_cycles = 0;
      end else begin
        wait_cycles++;
      end
    end else begin
      wait_cycles = 0;
    end
    if (symbols_done) begin
      symbols_pulses++;
      if (!done) begin
        fail("symbols_done without DONE");
      end
    end
  end

  // host reads while running: served within 16 cycles with a word the store held meanwhile
  always @(posedge clk) begin
    sym_rd_req <= 1'b0;
    if (host_busy) begin
      if (host_seen_count < READ_LIMIT + 2) begin
        host_seen[host_seen_count] <= store(SUM_BASE + host_slot);
        host_seen_count <= host_seen_count + 1;
      end
      if (sym_rd_valid) begin
        bit match;
        match = 0;
        for (int i = 0; i < host_seen_count; i++) begin
          if (host_seen[i] === sym_rd_data) begin
            match = 1;
          end
        end
        if (!match) begin
          fail($sformatf("host read of slot %0d returned %08x", host_slot, sym_rd_data));
        end
        if (cycle - host_issue > host_latency_max) begin
          host_latency_max <= cycle - host_issue;
        end
        host_reads <= host_reads + 1;
        host_busy <= 0;
      end else if (cycle - host_issue > READ_LIMIT) begin
        fail($sformatf("host read of slot %0d not served in %0d cycles", host_slot, READ_LIMIT));
        host_busy <= 0;
      end
    end else if (!finished && host_interval > 0 && busy && cycle % host_interval == 0) begin
      host_slot = (cycle / host_interval) % slots;
      sym_rd_req <= 1'b1;
      sym_rd_addr <= 8'(host_slot);
      host_issue <= cycle;
      host_seen_count <= 0;
      host_busy <= 1;
    end else if (sym_rd_valid && !finished) begin
      fail("sym_rd_valid without a request");
    end
  end

  task automatic host_read(int slot, output logic [31:0] data);
    int waited;
    wait (!host_busy);
    @(posedge clk);
    sym_rd_req <= 1'b1;
    sym_rd_addr <= 8'(slot);
    @(posedge clk);
    sym_rd_req <= 1'b0;
    waited = 1;
    while (!sym_rd_valid && waited <= READ_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!sym_rd_valid) begin
      fail($sformatf("final read of slot %0d not served", slot));
    end
    data = sym_rd_data;
  endtask

  initial begin
    logic [31:0] data;
    int last;
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir= case folder");
    end
    $readmemh({dir, "/params.hex"}, params);
    $readmemh({dir, "/bases.hex"}, bases);
    $readmemh({dir, "/samples.hex"}, samples);
    $readmemh({dir, "/expect.hex"}, expect_words);
    $readmemh({dir, "/metrics.hex"}, expect_metrics);
    if (params[0] == 0 || params[0] > MAX_FRAGMENTS || params[18] == 0) begin
      $fatal(1, "case files in %s are missing or short", dir);
    end
    stream = params[0];
    control = params[3];
    phase_reg = params[4][10:0];
    freq_reg = params[5][15:0];
    arm_fragment = params[6];
    window_fragment = $signed(params[7]);
    window_delay = params[8];
    rearm_fragment = $signed(params[11]);
    period = params[12];
    gap = params[13];
    latency = params[14];
    start = params[15];
    count = params[16];
    host_interval = params[17];
    slots = params[18];
    first_cycle = 40;
    end_cycle = first_cycle + stream * period;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle >= end_cycle);
    repeat (20) @(posedge clk);
    finished = 1;

    // held result through the host port
    last = (count - 1) * BLOCK;
    if (!done || busy) begin
      fail($sformatf("done %0d busy %0d at the end", done, busy));
    end
    if (symbols_pulses != 1) begin
      fail($sformatf("%0d symbols_done pulses", symbols_pulses));
    end
    if (control[13] && auto_loads != 1) begin
      fail($sformatf("%0d auto loads", auto_loads));
    end
    for (int k = 0; k < slots; k++) begin
      host_read(k, data);
      if (data !== expect_words[last + 3 + 256 + k]) begin
        fail($sformatf("final read of slot %0d: %08x, expected %08x", k, data,
                       expect_words[last + 3 + 256 + k]));
      end
    end

    $display("%0d fragments checked, %0d trial metrics, %0d host reads while running %s, %s, %0d errors",
             checks, 2 * metric_checks, host_reads,
             $sformatf("(longest %0d cycles)", host_latency_max),
             $sformatf("longest combining %0d, shortest wait before a pass %0d", combine_max, wait_min),
             errors);
    if (metric_checks != expect_metrics[0]) begin
      fail($sformatf("%0d trial metric checks, expected %0d", metric_checks, expect_metrics[0]));
    end
    if (checks != count) begin
      fail($sformatf("%0d fragment checks, expected %0d", checks, count));
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
