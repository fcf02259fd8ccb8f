diff -ruN a/tb/peafowl_tb.sv b/tb/peafowl_tb.sv
--- a/tb/peafowl_tb.sv
+++ b/tb/peafowl_tb.sv
@@ -3,7 +3,8 @@
 // tests/cases/NAME, compare every window result and the despread symbols with
 // the model's files as they complete, and check the status registers at the
 // end. The resets and spi runs first put the chip through resets and frames,
-// and the irq_low run checks the irq pin's polarity setting.
+// and the irq_low run checks the irq pin's polarity setting. With +pkt_hold
+// the packet run goes on to replay its fragments around pkt_det's hold.
 `timescale 1ns / 1ps
 
 module peafowl_tb;
@@ -33,7 +34,7 @@
   localparam logic [15:0] RESULT        = 16'h0018;
   localparam logic [15:0] SYMBOLS       = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5046_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5046_0102;
   localparam int FRAGMENT_SAMPLES = 2048;
 
   // interrupt sources
@@ -656,7 +657,7 @@
 
   // A read burst from RESULT that holds the copy of window 2, which detects,
   // until a few cycles before window 3, which does not. The second copy then
-  // clears DETECT inside the 16 cycles that pkt_det must stay high.
+  // clears DETECT inside the 17 cycles that the pkt_det register is held.
   task automatic held_window_burst();
     localparam int WORDS = 330;
     localparam real COPY_GAP_NS = 60.0;
@@ -706,9 +707,12 @@
       stop_on_errors();
     end
     high_ns = pkt_det_fall_time - pkt_det_rise_time;
-    if (high_ns > 16.5 * period_ns)
+    if (high_ns > 17.5 * period_ns)
       fail($sformatf("pkt_det was high for %0.1f ns, so window 3 did not clear it within its minimum pulse",
                      high_ns));
+    else if (high_ns < 16.5 * period_ns)
+      fail($sformatf("pkt_det was high for %0.1f ns with DETECT cleared inside its hold, expected 17 cycles",
+                     high_ns));
     stop_on_errors();
     $display("%0.1f us: window 2 was copied %0.0f ns after the burst ended, and pkt_det was high for %0.0f ns",
              $realtime / 1000.0, pkt_det_rise_time - burst_end, high_ns);
@@ -1518,6 +1522,415 @@
   end
 `endif
 
+  // pkt_det hold
+
+  // edges of the pkt_det pin while a step traces them
+  bit pkt_tracing = 0;
+  realtime pkt_edge_time [$];
+  logic pkt_edge_level [$];
+
+  always @(pkt_det)
+    if (pkt_tracing) begin
+      pkt_edge_time.push_back($realtime);
+      pkt_edge_level.push_back(pkt_det);
+    end
+
+  task automatic trace_pkt_det();
+    pkt_edge_time.delete();
+    pkt_edge_level.delete();
+    pkt_tracing = 1;
+  endtask
+
+  function automatic string pkt_edges();
+    string text = "";
+    foreach (pkt_edge_time[i]) text = {text, $sformatf(" %0d@%0.1f", pkt_edge_level[i], pkt_edge_time[i])};
+    return text == "" ? " none" : text;
+  endfunction
+
+  function automatic bit same_time(realtime t, realtime expected);
+    return t > expected - 0.01 && t < expected + 0.01;
+  endfunction
+
+  // The packet case's fragment 1 holds its transmitter and fragment 2 does not. The search
+  // correlates fragment number f at code position CODE_OFFSET + 512 * f chips, so fragment 1
+  // replayed as number f detects only with CODE_OFFSET moved back by 512 chips for each
+  // fragment it moved on. CODE_OFFSET for a fragment is read in the last pass of the search
+  // before it, so the offset of a packet fragment is written at least one fragment ahead.
+  localparam int PACKET_FRAGMENT = 1;
+  localparam int QUIET_FRAGMENT = 2;
+  localparam longint CODE_PERIOD = 2 ** 19 - 1;
+  logic [31:0] packet_code_offset;
+  int replay_first;
+  int replay_first_window;
+  realtime replay_first_due;
+
+  function automatic logic [31:0] packet_offset(int count);
+    longint offset;
+
+    offset = (longint'(packet_code_offset) - 512 * longint'(replay_first + count - PACKET_FRAGMENT)) % CODE_PERIOD;
+    if (offset < 0) offset += CODE_PERIOD;
+    return 32'(offset);
+  endfunction
+
+  // the core edge on which the window of replayed fragment count asserts irq
+  function automatic realtime replay_due(int count);
+    return replay_first_due + count * FRAGMENT_NS;
+  endfunction
+
+  // Replayed fragments back to back, P for the packet fragment and Q for the quiet one. Each
+  // is queued while the last sample of the one before is on the bus.
+  task automatic play_fragments(string kinds);
+    foreach (kinds[i]) begin
+      source.start_file((kinds[i] == "P" ? PACKET_FRAGMENT : QUIET_FRAGMENT) * FRAGMENT_SAMPLES, FRAGMENT_SAMPLES);
+      wait (source.captured == FRAGMENT_SAMPLES - 1);
+    end
+  endtask
+
+  // a write that lands offset - 1 or offset cycles after the core edge at due
+  task automatic write_near(realtime due, int offset, logic [15:0] address, logic [31:0] value);
+    spi.start_ns = due + (offset - 4) * period_ns + 2.5 - spi.lead_ns - 2.0 * spi.half_ns * 55;
+    spi.write(address, value);
+  endtask
+
+  // The window of a packet fragment, held by a read burst that ends so that its copy raises
+  // pkt_det position cycles before the next window, of a quiet fragment, clears DETECT. DETECT
+  // then falls in cycle position of the pulse, which ends after 17 cycles or after that cycle.
+  // WINDOW stays set from the first window, so irq is asserted throughout. The next window's
+  // results replace the held ones three cycles before its irq, so position is at least 2.
+  task automatic pkt_fall_trial(int position, int count);
+    localparam int WORDS = 321;
+    realtime due;
+    realtime rise;
+    realtime fall;
+    realtime cs_rise;
+    logic [31:0] value;
+
+    due = replay_due(count + 1);
+    rise = due - position * period_ns;
+    fall = rise + (position > 17 ? position : 17) * period_ns;
+    stage = $sformatf("DETECT falling in cycle %0d of pkt_det, window at %0.3f us", position, due / 1000.0);
+    spi.write(CODE_OFFSET, packet_offset(count + 2));
+
+    // spi_cs_n rises 2.5 ns after a core edge, and the copy raises pkt_det on the fourth edge
+    trace_pkt_det();
+    trace_irq();
+    cs_rise = rise - 4.0 * period_ns + 2.5;
+    spi.start_ns = cs_rise - spi.lead_ns - (2 * (32 + 32 * WORDS) - 1) * spi.half_ns;
+    spi.read_burst(RESULT, WORDS);
+    #(fall + 5.0 * period_ns - $realtime);
+    pkt_tracing = 0;
+    irq_tracing = 0;
+
+    expect_word("RESULT as the burst began", spi.data[0], replay_first_window + count - 1);
+    if (pkt_edge_time.size() != 2 || pkt_edge_level[0] !== 1'b1 || !same_time(pkt_edge_time[0], rise) ||
+        !same_time(pkt_edge_time[1], fall))
+      fail($sformatf("pkt_det edges%s, expected a rise at %0.1f ns and a fall at %0.1f ns", pkt_edges(), rise, fall));
+    if (irq !== 1'b1 || irq_edge_time.size() != 0) fail($sformatf("irq edges%s with WINDOW set", irq_edges()));
+    spi.read(RESULT, value);
+    expect_word("RESULT after the quiet window", value, replay_first_window + count + 1);
+    stop_on_errors();
+    $display("%0.1f us: DETECT cleared in cycle %0d, pkt_det high for %0.0f ns", $realtime / 1000.0, position,
+             pkt_edge_time[1] - pkt_edge_time[0]);
+  endtask
+
+  // A window on its own with irq idle before it. The host drops WINDOW's enable three cycles
+  // after irq asserts, so irq must end on its own tail after 17 cycles, whatever pkt_det does.
+  task automatic pkt_irq_window(int count, bit packet);
+    realtime due;
+
+    due = replay_due(count);
+    stage = $sformatf("%s window with irq released early, at %0.3f us", packet ? "packet" : "quiet", due / 1000.0);
+    trace_pkt_det();
+    trace_irq();
+    write_near(due, 4, IRQ_ENABLE, 32'h0);
+    #(due + 25.0 * period_ns - $realtime);
+    pkt_tracing = 0;
+    irq_tracing = 0;
+
+    if (irq_edge_time.size() != 2 || irq_edge_level[0] !== 1'b1 || !same_time(irq_edge_time[0], due) ||
+        !same_time(irq_edge_time[1], due + 17.0 * period_ns))
+      fail($sformatf("irq edges%s, expected 17 cycles from %0.1f ns", irq_edges(), due));
+    if (packet && pkt_edge_time.size() != 0)
+      fail($sformatf("pkt_det edges%s while DETECT stayed set", pkt_edges()));
+    if (!packet && (pkt_edge_time.size() != 1 || pkt_edge_level[0] !== 1'b0 || !same_time(pkt_edge_time[0], due)))
+      fail($sformatf("pkt_det edges%s, expected a fall at %0.1f ns as DETECT cleared", pkt_edges(), due));
+    spi.write(IRQ_STATUS, 32'hF);
+    spi.write(IRQ_ENABLE, 32'h1);
+    stop_on_errors();
+    $display("%0.1f us: irq high for %0.0f ns, pkt_det edges%s", $realtime / 1000.0,
+             irq_edge_time[1] - irq_edge_time[0], pkt_edges());
+  endtask
+
+  task automatic pkt_resets(int count);
+    realtime due;
+    realtime fall;
+    logic [31:0] value;
+
+    due = replay_due(count);
+    stage = $sformatf("soft resets in the hold of pkt_det at %0.3f us", due / 1000.0);
+    trace_pkt_det();
+    write_near(due, 6, CTRL, 32'h7);
+    #(due + 40.0 * period_ns - $realtime);
+    if (pkt_edge_time.size() != 1 || pkt_edge_level[0] !== 1'b1 || !same_time(pkt_edge_time[0], due))
+      fail($sformatf("pkt_det edges%s, expected a rise at %0.1f ns and no fall while DETECT is set", pkt_edges(), due));
+    stop_on_errors();
+
+    stage = "soft resets with pkt_det held by DETECT";
+    spi.write(CTRL, 32'h7);
+    #2000;
+    spi.read(STATUS, value);
+    pkt_tracing = 0;
+    if (pkt_det !== 1'b1 || pkt_edge_time.size() != 1 || !value[4])
+      fail($sformatf("pkt_det edges%s and STATUS 0x%08x after the soft resets", pkt_edges(), value));
+    stop_on_errors();
+
+    stage = "rst_n with pkt_det held by DETECT";
+    trace_pkt_det();
+    rst_n = 1'b0;
+    fall = $realtime;
+    #(period_ns);
+    if (pkt_det !== 1'b0) fail($sformatf("pkt_det is %b one core cycle into rst_n", pkt_det));
+    #(500.0 - period_ns);
+    rst_n = 1'b1;
+    spi.start_ns = $realtime + 100.0;
+    spi.read(STATUS, value);
+    #2000;
+    pkt_tracing = 0;
+    if (pkt_det !== 1'b0 || pkt_edge_time.size() != 1 || pkt_edge_time[0] > fall + period_ns || value[4])
+      fail($sformatf("pkt_det edges%s from rst_n at %0.1f ns, STATUS 0x%08x after it", pkt_edges(), fall, value));
+    stop_on_errors();
+  endtask
+
+  // After the case, with DETECT clear from window 3: soft resets, then the case's fragments
+  // replayed, a quiet one first, whose window gives the schedule of those that follow.
+  task automatic run_pkt_hold();
+    logic [31:0] value;
+    realtime limit;
+    string kinds;
+
+    deadline = $realtime + 30.0e6;
+    for (int i = 0; i < MAX_SETUP && setup[i][31:0] != 32'hFFFF_FFFF; i += 2)
+      if (setup[i][15:0] == CODE_OFFSET) packet_code_offset = setup[i + 1][31:0];
+
+    stage = "soft resets with pkt_det low";
+    trace_pkt_det();
+    spi.write(CTRL, 32'h3);
+    spi.write(CTRL, 32'h5);
+    #2000;
+    pkt_tracing = 0;
+    if (pkt_det !== 1'b0 || pkt_edge_time.size() != 0) fail($sformatf("pkt_det edges%s during the soft resets", pkt_edges()));
+    stop_on_errors();
+
+    stage = "first replayed window";
+    spi.read(FRAGMENT, value);
+    replay_first = value;
+    spi.write(CODE_OFFSET, packet_offset(1));
+    spi.write(IRQ_STATUS, 32'hF);
+    spi.write(IRQ_ENABLE, 32'h1);
+    kinds = "Q";
+    for (int position = 2; position <= 18; position++) kinds = {kinds, "PQ"};
+    kinds = {kinds, "PPQP"};
+    trace_pkt_det();
+    fork
+      play_fragments(kinds);
+    join_none
+    limit = $realtime + 2.0 * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
+    while (irq_asserted !== 1'b1 && $realtime < limit) @(posedge irq_asserted or posedge tick);
+    #(30.0 * period_ns);
+    pkt_tracing = 0;
+    if (irq_asserted !== 1'b1) fail("no window asserted irq");
+    if (pkt_edge_time.size() != 0) fail($sformatf("pkt_det edges%s with the quiet fragment", pkt_edges()));
+    stop_on_errors();
+    replay_first_due = irq_rise_time;
+    spi.read(RESULT, value);
+    if (value[31:16] != 0) fail($sformatf("RESULT is 0x%08x after the quiet fragment", value));
+    replay_first_window = value;
+    stop_on_errors();
+
+    for (int position = 2; position <= 18; position++) pkt_fall_trial(position, 2 * position - 3);
+
+    stage = "irq released with pkt_det low";
+    trace_pkt_det();
+    trace_irq();
+    spi.write(IRQ_STATUS, 32'hF);
+    spi.write(CODE_OFFSET, packet_offset(36));
+    #1000;
+    pkt_tracing = 0;
+    irq_tracing = 0;
+    if (irq !== 1'b0 || irq_edge_time.size() != 1 || pkt_edge_time.size() != 0)
+      fail($sformatf("irq edges%s and pkt_det edges%s after WINDOW was cleared", irq_edges(), pkt_edges()));
+    stop_on_errors();
+
+    stage = "packet window with irq idle";
+    trace_pkt_det();
+    trace_irq();
+    #(replay_due(35) + 30.0 * period_ns - $realtime);
+    spi.write(IRQ_STATUS, 32'hF);
+    spi.write(CODE_OFFSET, packet_offset(38));
+    #1000;
+    pkt_tracing = 0;
+    irq_tracing = 0;
+    if (pkt_edge_time.size() != 1 || !same_time(pkt_edge_time[0], replay_due(35)) || irq_edge_time.size() != 2 ||
+        !same_time(irq_edge_time[0], replay_due(35)))
+      fail($sformatf("pkt_det edges%s and irq edges%s, window at %0.1f ns", pkt_edges(), irq_edges(), replay_due(35)));
+    spi.read_burst(RESULT, 3);
+    if (!spi.data[0][16] || spi.data[2][10:0] !== windows[6 + 2][10:0])
+      fail($sformatf("the replayed packet fragment gave %s and %s, window 2 of the case %s", describe_result(0, spi.data[0]),
+                     describe_result(2, spi.data[2]), describe_result(2, windows[6 + 2][31:0])));
+    stop_on_errors();
+
+    pkt_irq_window(36, 1);
+    pkt_irq_window(37, 0);
+    pkt_resets(38);
+  endtask
+
+`ifdef PEAFOWL_PKT_FORCE
+  // Patterns of the detection flag forced at irq_ctrl's input, one level per core cycle. The
+  // pads make DETECT fall in any cycle of the pulse (packet with +pkt_hold), but a rise inside
+  // it would need three window copies within 17 cycles. The sign-off runs may not reach inside
+  // the chip, so this run is built only on request.
+  localparam int PATTERN_CYCLES = 48;
+
+  // Forces the flag to flag[p] in cycle p, from the edge at the start of cycle 0, and compares
+  // the pin with the rule: pkt_det rises on the edge after a cycle with the flag set, and falls
+  // on the edge after the first cycle from its 17th on with the flag clear.
+  task automatic force_pattern(logic [PATTERN_CYCLES-1:0] flag, string what);
+    realtime start;
+    realtime expected_time [$];
+    logic expected_level [$];
+    logic level;
+    int high;
+    string expected;
+
+    stage = what;
+    level = 1'b0;
+    high = 0;
+    for (int p = 0; p < PATTERN_CYCLES; p++) begin
+      if (!level && flag[p]) begin
+        level = 1'b1;
+        high = 0;
+        expected_time.push_back(p + 1);
+        expected_level.push_back(1'b1);
+      end else if (level) begin
+        high++;
+        if (high >= 17 && !flag[p]) begin
+          level = 1'b0;
+          expected_time.push_back(p + 1);
+          expected_level.push_back(1'b0);
+        end
+      end
+    end
+    if (level) begin
+      fail($sformatf("pattern %b leaves pkt_det high", flag));
+      stop_on_errors();
+    end
+
+    @(negedge core_clk);
+    if (pkt_det !== 1'b0) fail($sformatf("pkt_det is %b before %s", pkt_det, what));
+    trace_pkt_det();
+    start = $realtime - period_ns / 2.0;
+    for (int p = 0; p < PATTERN_CYCLES; p++) begin
+      force dut.u_core.u_irq_ctrl.result_detect = flag[p];
+      @(negedge core_clk);
+    end
+    release dut.u_core.u_irq_ctrl.result_detect;
+    #(5.0 * period_ns);
+    pkt_tracing = 0;
+
+    expected = "";
+    foreach (expected_time[i]) begin
+      expected_time[i] = start + expected_time[i] * period_ns;
+      expected = {expected, $sformatf(" %0d@%0.1f", expected_level[i], expected_time[i])};
+    end
+    if (pkt_edge_time.size() != expected_time.size())
+      fail($sformatf("pkt_det edges%s, expected%s", pkt_edges(), expected));
+    else
+      foreach (expected_time[i])
+        if (pkt_edge_level[i] !== expected_level[i] || !same_time(pkt_edge_time[i], expected_time[i])) begin
+          fail($sformatf("pkt_det edges%s, expected%s", pkt_edges(), expected));
+          break;
+        end
+    stop_on_errors();
+  endtask
+
+  // falls in cycles 1 to 19 of the pulse, and rises in cycles 2 to 19, for one cycle or to cycle 24
+  task automatic force_sweep(string when);
+    logic [PATTERN_CYCLES-1:0] flag;
+
+    for (int position = 1; position <= 19; position++) begin
+      flag = '0;
+      for (int p = 0; p < position; p++) flag[p] = 1'b1;
+      force_pattern(flag, $sformatf("flag falling in cycle %0d, %s", position, when));
+    end
+    $display("%0.1f us: the flag falling in cycles 1 to 19 matches, %s", $realtime / 1000.0, when);
+    for (int position = 2; position <= 19; position++) begin
+      flag = '0;
+      flag[0] = 1'b1;
+      flag[position] = 1'b1;
+      force_pattern(flag, $sformatf("flag rising for one cycle in cycle %0d, %s", position, when));
+      for (int p = position; p <= 24; p++) flag[p] = 1'b1;
+      force_pattern(flag, $sformatf("flag rising in cycle %0d until cycle 24, %s", position, when));
+    end
+    $display("%0.1f us: the flag rising in cycles 2 to 19 matches, %s", $realtime / 1000.0, when);
+  endtask
+
+  // rst_n in each cycle of the pulse, and a full pulse after it
+  task automatic force_resets();
+    logic [PATTERN_CYCLES-1:0] flag;
+    realtime fall;
+
+    flag = '0;
+    flag[0] = 1'b1;
+    for (int position = 1; position <= 18; position++) begin
+      stage = $sformatf("rst_n in cycle %0d of pkt_det", position);
+      trace_pkt_det();
+      @(negedge core_clk);
+      force dut.u_core.u_irq_ctrl.result_detect = 1'b1;
+      @(negedge core_clk);
+      force dut.u_core.u_irq_ctrl.result_detect = 1'b0;
+      #((position - 1) * period_ns + 2.0);
+      rst_n = 1'b0;
+      fall = $realtime;
+      #0.1;
+      if (pkt_det !== 1'b0 || pkt_edge_time.size() != 2 || (position < 18 && !same_time(pkt_edge_time[1], fall)))
+        fail($sformatf("pkt_det edges%s with rst_n at %0.1f ns", pkt_edges(), fall));
+      pkt_tracing = 0;
+      #(5.0 * period_ns);
+      rst_n = 1'b1;
+      release dut.u_core.u_irq_ctrl.result_detect;
+      #(5.0 * period_ns);
+      stop_on_errors();
+      force_pattern(flag, $sformatf("a pulse after rst_n in cycle %0d", position));
+    end
+    $display("%0.1f us: rst_n in cycles 1 to 18 cuts pkt_det, and a full pulse follows", $realtime / 1000.0);
+    spi.start_ns = $realtime + 100.0;
+  endtask
+
+  task automatic run_pkt_force();
+    realtime limit;
+
+    power_up();
+    deadline = $realtime + 5.0e6;
+    force_sweep("irq idle");
+
+    stage = "a window to hold irq asserted";
+    spi.write(IRQ_ENABLE, 32'h1);
+    source.traffic = 1;
+    spi.write(CTRL, 32'h1);
+    limit = $realtime + 2.0 * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
+    while (irq !== 1'b1 && $realtime < limit) @(posedge irq or posedge tick);
+    source.traffic = 0;
+    if (irq !== 1'b1) fail("no window asserted irq");
+    stop_on_errors();
+    #(100.0 * period_ns);
+    force_sweep("irq asserted");
+    if (irq !== 1'b1) fail("irq was released while WINDOW is set");
+    stop_on_errors();
+
+    force_resets();
+  endtask
+`endif
+
   // runs
 
   task automatic check_case_purpose();
@@ -1576,10 +1989,15 @@
     if (test == "resets") run_resets();
     else if (test == "spi") run_spi();
     else if (test == "irq_low") run_irq_low();
+`ifdef PEAFOWL_PKT_FORCE
+    else if (test == "pkt_force") run_pkt_force();
+`endif
     else if (test == "workload" || test == "residual" || test == "tracking" || test == "fastclock" ||
              test == "fullscale" || test == "bins" || test == "two_tx" || test == "symalign" ||
-             test == "packet")
+             test == "packet") begin
       run_model_case();
+      if (test == "packet" && $test$plusargs("pkt_hold")) run_pkt_hold();
+    end
     else fail("unknown test name");
 
     if (spi.idle_miso_high > 0) fail($sformatf("spi_miso was high with spi_cs_n high before %0d frames", spi.idle_miso_high));
