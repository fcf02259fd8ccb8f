diff -ruN a/tb/peafowl_tb.sv b/tb/peafowl_tb.sv
--- a/tb/peafowl_tb.sv
+++ b/tb/peafowl_tb.sv
@@ -2,7 +2,8 @@
 // Each run is chosen by +test=NAME. Runs with a case stream the samples of
 // tests/cases/NAME, compare every window result and the despread symbols with
 // the model's files as they complete, and check the status registers at the
-// end. The resets and spi runs first put the chip through resets and frames.
+// end. The resets and spi runs first put the chip through resets and frames,
+// and the irq_low run checks the irq pin's polarity setting.
 `timescale 1ns / 1ps
 
 module peafowl_tb;
@@ -32,7 +33,7 @@
   localparam logic [15:0] RESULT        = 16'h0018;
   localparam logic [15:0] SYMBOLS       = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE = 32'h5046_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5046_0101;
   localparam int FRAGMENT_SAMPLES = 2048;
 
   // interrupt sources
@@ -41,6 +42,7 @@
   localparam int IRQ_SYMBOLS = 2;
   localparam int IRQ_OVERRUN = 3;
   localparam logic [3:0] IRQ_ENABLED = 4'b1101;
+  localparam int IRQ_LOW = 8;
 
   // A fragment's search takes at most 80 + 24 * 2048 + 23 * 80 cycles from
   // its swap. The margin covers the ingest and the power pipeline.
@@ -122,11 +124,17 @@
 
   always #1000 tick = ~tick;
 
-  always @(posedge irq) irq_rise_time = $realtime;
+  // IRQ_LOW turns the irq pin active low. irq_idle_level is the level that the bench expects
+  // with no request, and a run changes it only once the pin has settled there.
+  logic irq_idle_level = 1'b0;
+  wire irq_asserted = irq ^ irq_idle_level;
 
-  // irq and pkt_det stay high for at least 16 core cycles once they rise,
+  always @(posedge irq_asserted) irq_rise_time = $realtime;
+
+  // irq and pkt_det stay asserted for at least 16 core cycles once they rise,
   // unless rst_n cuts the pulse
   bit pins_judged = 0;
+  bit irq_pulses_judged = 1;
   realtime pkt_det_rise_time = 0.0;
   realtime pkt_det_fall_time = 0.0;
   realtime reset_time = 0.0;
@@ -135,9 +143,10 @@
   always @(negedge pkt_det) pkt_det_fall_time = $realtime;
   always @(negedge rst_n) reset_time = $realtime;
 
-  always @(negedge irq)
-    if (pins_judged && reset_time < irq_rise_time && $realtime - irq_rise_time < 16 * period_ns - 0.01)
-      fail($sformatf("irq fell %0.1f ns after it rose", $realtime - irq_rise_time));
+  always @(negedge irq_asserted)
+    if (pins_judged && irq_pulses_judged && reset_time < irq_rise_time && $realtime - irq_rise_time < 16 * period_ns - 0.01)
+      fail($sformatf("irq was released %0.1f ns after it was asserted (idle level %0d)", $realtime - irq_rise_time,
+                     irq_idle_level));
 
   always @(negedge pkt_det)
     if (pins_judged && reset_time < pkt_det_rise_time && $realtime - pkt_det_rise_time < 16 * period_ns - 0.01)
@@ -574,8 +583,8 @@
     spi.read(IRQ_STATUS, sources);
     if (sources[3:0] == 0) begin
       #500;
-      if (irq) begin
-        fail("irq is high while IRQ_STATUS is 0");
+      if (irq_asserted) begin
+        fail("irq is asserted while IRQ_STATUS is 0");
         stop_on_errors();
       end
       return;
@@ -595,7 +604,7 @@
     spi.read(IRQ_STATUS, after);
     if ((after & sources & 32'h7) != 0)
       fail($sformatf("IRQ_STATUS is 0x%x after writing 0x%x to clear it", after, sources[3:0]));
-    if (irq && (after[3:0] & IRQ_ENABLED) == 0) fail("irq stays high after its sources were cleared");
+    if (irq_asserted && (after[3:0] & IRQ_ENABLED) == 0) fail("irq stays asserted after its sources were cleared");
     stop_on_errors();
   endtask
 
@@ -615,7 +624,7 @@
       stop_on_errors();
     end
     #(start - $realtime - 60.0);
-    if (irq) begin
+    if (irq_asserted) begin
       fail($sformatf("window 2 ended at %0.1f us, before the burst that should span it",
                      irq_rise_time / 1000.0));
       stop_on_errors();
@@ -636,7 +645,7 @@
     stop_on_errors();
 
     #2000;
-    if (!irq || irq_rise_time < burst_end) begin
+    if (!irq_asserted || irq_rise_time < burst_end) begin
       fail($sformatf("no window result was copied when the burst ended at %0.1f us (expected end near %0.1f us)",
                      burst_end / 1000.0, window_end / 1000.0));
       stop_on_errors();
@@ -672,8 +681,8 @@
       stop_on_errors();
     end
     #(start - $realtime - 60.0);
-    if (irq || pkt_det) begin
-      fail($sformatf("irq %0d and pkt_det %0d before the burst that should hold window 2", irq, pkt_det));
+    if (irq_asserted || pkt_det) begin
+      fail($sformatf("irq asserted %0d and pkt_det %0d before the burst that should hold window 2", irq_asserted, pkt_det));
       stop_on_errors();
     end
 
@@ -714,7 +723,7 @@
     check_window(sources[3:0], 1);
     spi.write(IRQ_STATUS, {28'b0, sources[3:0]});
     spi.read(IRQ_STATUS, sources);
-    if (sources[3:0] != 0 || irq) fail($sformatf("IRQ_STATUS is 0x%x and irq %0d after clearing", sources[3:0], irq));
+    if (sources[3:0] != 0 || irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after clearing", sources[3:0], irq_asserted));
     stop_on_errors();
   endtask
 
@@ -812,7 +821,7 @@
       if (source.finished && end_time == 0.0)
         end_time = source.finish_time + SEARCH_LIMIT_CYCLES * period_ns;
 
-      if (irq) begin
+      if (irq_asserted) begin
         serve_irq();
         if (test == "spi" && windows_seen == 1 && !burst_done) begin
           if (window_count < 2) begin
@@ -835,7 +844,7 @@
       end else if (end_time > 0.0 && $realtime >= end_time) begin
         break;
       end else begin
-        @(posedge irq or posedge tick);
+        @(posedge irq_asserted or posedge tick);
       end
     end
 
@@ -900,12 +909,12 @@
     expect_word("PASSES.fewest passes after fragment 0", {27'b0, spi.data[2][4:0]}, 24);
     expect_word("FRAGMENT while fragment 2 is searched", spi.data[3], 3);
     spi.read(IRQ_STATUS, value);
-    if (!value[IRQ_OVERRUN] || !irq) fail($sformatf("IRQ_STATUS is 0x%x and irq %0d after an overrun", value, irq));
+    if (!value[IRQ_OVERRUN] || !irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after an overrun", value, irq_asserted));
     spi.read(STATUS, value);
     if (value[1]) fail("STATUS.FIFO_OVERFLOW is set by a lost fragment");
     spi.write(IRQ_STATUS, 32'h8);
     spi.read(IRQ_STATUS, value);
-    if (value[IRQ_OVERRUN] || irq) fail($sformatf("IRQ_STATUS is 0x%x and irq %0d after clearing OVERRUN", value, irq));
+    if (value[IRQ_OVERRUN] || irq_asserted) fail($sformatf("IRQ_STATUS is 0x%x and irq asserted %0d after clearing OVERRUN", value, irq_asserted));
     stop_on_errors();
 
     for (int k = 0; k < 25; k++) begin
@@ -1180,6 +1189,335 @@
     run_case(1);
   endtask
 
+  // irq polarity
+
+  // edges of the irq pin while a step traces them
+  bit irq_tracing = 0;
+  realtime irq_edge_time [$];
+  logic irq_edge_level [$];
+
+  always @(irq)
+    if (irq_tracing) begin
+      irq_edge_time.push_back($realtime);
+      irq_edge_level.push_back(irq);
+    end
+
+  task automatic trace_irq();
+    irq_edge_time.delete();
+    irq_edge_level.delete();
+    irq_tracing = 1;
+  endtask
+
+  function automatic string irq_edges();
+    string text = "";
+    foreach (irq_edge_time[i]) text = {text, $sformatf(" %0d@%0.1f", irq_edge_level[i], irq_edge_time[i])};
+    return text == "" ? " none" : text;
+  endfunction
+
+  // rising core_clk edge number n after time t
+  function automatic realtime core_edge_after(realtime t, int n);
+    return period_ns / 2.0 + ($floor((t - period_ns / 2.0) / period_ns) + n) * period_ns;
+  endfunction
+
+  // An active-low host, which counts an assertion on each fall of the pin while its input is
+  // not masked
+  bit host_masked = 1;
+  int host_assertions = 0;
+
+  always @(negedge irq) if (!host_masked) host_assertions++;
+
+  // The monitor above reads a change of the idle level as the end of a pulse, so it looks away
+  // while the level is changed.
+  task automatic set_irq_idle(logic level);
+    irq_pulses_judged = 0;
+    irq_idle_level = level;
+    #0.1;
+    irq_pulses_judged = 1;
+  endtask
+
+  task automatic host_unmask();
+    host_masked = 0;
+    if (irq !== 1'b1) host_assertions++;
+  endtask
+
+  // A write to IRQ_ENABLE while no request is held. A new IRQ_LOW reaches the pin within two core
+  // cycles of the write, which lands on the third or fourth core edge after its last bit.
+  task automatic write_idle_enable(logic [31:0] value, string what);
+    realtime landing;
+    logic [31:0] got;
+
+    irq_pulses_judged = 0;
+    trace_irq();
+    spi.write(IRQ_ENABLE, value);
+    landing = core_edge_after(spi.last_edge_time, 3);
+    #(landing + 3.0 * period_ns + 1.0 - $realtime);
+    irq_tracing = 0;
+    if (irq !== value[IRQ_LOW] || irq_edge_time.size() != int'(value[IRQ_LOW] != irq_idle_level))
+      fail($sformatf("irq edges%s after %s, last bit at %0.1f ns, expected the pin at %0d", irq_edges(), what,
+                     spi.last_edge_time, value[IRQ_LOW]));
+    else if (irq_edge_time.size() == 1 && (irq_edge_time[0] < landing - 0.01 || irq_edge_time[0] > landing + 3.0 * period_ns + 0.01))
+      fail($sformatf("irq moved at %0.1f ns after %s, not within two cycles of its landing at %0.1f or %0.1f ns",
+                     irq_edge_time[0], what, landing, landing + period_ns));
+    set_irq_idle(value[IRQ_LOW]);
+
+    spi.read(IRQ_ENABLE, got);
+    expect_word($sformatf("IRQ_ENABLE after %s", what), got, value & 32'h0000_010F);
+    stop_on_errors();
+  endtask
+
+  task automatic irq_low_register();
+    logic [31:0] value;
+
+    stage = "ID and IRQ_LOW";
+    spi.read(ID, value);
+    expect_word("ID", value, ID_VALUE);
+    spi.read(IRQ_ENABLE, value);
+    expect_word("IRQ_ENABLE after rst_n", value, 0);
+    if (irq !== 1'b0) fail($sformatf("irq is %b after rst_n", irq));
+    stop_on_errors();
+
+    write_idle_enable(32'hFFFF_FEF0, "a write of every bit but IRQ_LOW and the enables");
+    write_idle_enable(32'h0000_0100, "a write of IRQ_LOW alone");
+    write_idle_enable(32'hFFFF_FFFF, "a write of every bit");
+    write_idle_enable(32'h0000_000F, "a write of the enables alone");
+    write_idle_enable(32'h0000_0100, "a second write of IRQ_LOW");
+  endtask
+
+  // Soft resets keep IRQ_LOW, and rst_n clears it. An active-low host masks its input from
+  // before rst_n until it has written IRQ_LOW again.
+  task automatic irq_low_resets();
+    logic [31:0] value;
+
+    stage = "soft resets with IRQ_LOW set";
+    write_idle_enable(32'h0000_010D, "IRQ_LOW and three enables");
+    trace_irq();
+    spi.write(CTRL, 32'h7);
+    #1000;
+    spi.write(CTRL, 32'h6);
+    #1000;
+    spi.read(IRQ_ENABLE, value);
+    irq_tracing = 0;
+    expect_word("IRQ_ENABLE after the soft resets", value, 32'h0000_010D);
+    if (irq !== 1'b1 || irq_edge_time.size() != 0) fail($sformatf("irq edges%s during the soft resets", irq_edges()));
+    write_idle_enable(32'h0000_0100, "IRQ_LOW alone");
+    stop_on_errors();
+
+    stage = "rst_n with IRQ_LOW set";
+    host_masked = 1;
+    irq_pulses_judged = 0;
+    trace_irq();
+    rst_n = 1'b0;
+    #(period_ns);
+    if (irq !== 1'b0) fail($sformatf("irq is %b one core cycle into rst_n", irq));
+    #(500.0 - period_ns);
+    if (irq !== 1'b0) fail($sformatf("irq is %b at the end of rst_n", irq));
+    rst_n = 1'b1;
+    spi.start_ns = $realtime + 100.0;
+    set_irq_idle(1'b0);
+    #5000;
+    spi.read(IRQ_ENABLE, value);
+    irq_tracing = 0;
+    expect_word("IRQ_ENABLE after rst_n", value, 0);
+    if (irq !== 1'b0 || irq_edge_time.size() != 1 || irq_edge_time[0] > reset_time + period_ns)
+      fail($sformatf("irq edges%s from rst_n at %0.1f ns until IRQ_LOW is written again", irq_edges(), reset_time));
+    stop_on_errors();
+
+    stage = "active-low host after rst_n";
+    write_idle_enable(32'h0000_0100, "IRQ_LOW after rst_n");
+    host_unmask();
+    #5000;
+    if (host_assertions != 0) fail($sformatf("the host saw %0d assertions with no request", host_assertions));
+    stop_on_errors();
+  endtask
+
+  // Windows of a search on traffic, with WINDOW enabled alone. At R = 1 a window ends once per
+  // fragment at the same point of the sample stream, so after the first one the bench knows the
+  // core edge on which irq asserts and can land a write in any cycle around it.
+  localparam real FRAGMENT_NS = FRAGMENT_SAMPLES * 250.0;
+  realtime window_due;
+
+  // a window held until the host clears WINDOW, 30 cycles after the assertion
+  task automatic held_window(realtime asserted);
+    realtime landing;
+
+    #(asserted + 30.0 * period_ns - $realtime);
+    if (irq_asserted !== 1'b1 || irq_edge_time.size() != 1 || irq_edge_time[0] != asserted)
+      fail($sformatf("irq edges%s in the 30 cycles after WINDOW asserted irq", irq_edges()));
+    spi.write(IRQ_STATUS, 32'h1);
+    landing = core_edge_after(spi.last_edge_time, 3);
+    #(landing + 3.0 * period_ns - $realtime);
+    irq_tracing = 0;
+    if (irq !== irq_idle_level || irq_edge_time.size() != 2 || irq_edge_time[1] < landing - 0.01 ||
+        irq_edge_time[1] > landing + 2.0 * period_ns + 0.01)
+      fail($sformatf("irq edges%s, WINDOW cleared on the core edge at %0.1f or %0.1f ns with irq idle at %0d",
+                     irq_edges(), landing, landing + period_ns, irq_idle_level));
+    $display("%0.1f us: irq at %0d for %0.0f ns (idle %0d)", $realtime / 1000.0, irq_edge_level[0],
+             irq_edge_time[1] - irq_edge_time[0], irq_idle_level);
+    stop_on_errors();
+  endtask
+
+  // One window with a write that inverts IRQ_LOW, its last bit placed so that it lands near cycle
+  // offset of the assertion. With keep the write leaves WINDOW enabled and a clear of IRQ_STATUS
+  // releases irq later; without it the write drops the request itself.
+  task automatic irq_low_trial(int offset, bit keep);
+    logic old_level;
+    logic new_level;
+    realtime landing;
+    realtime clear_landing;
+    realtime asserted;
+    realtime released;
+    realtime switched;
+    realtime last;
+    bit order_ok;
+    string how;
+
+    old_level = irq_idle_level;
+    new_level = !old_level;
+    how = "with WINDOW dropped";
+    if (keep) how = "beside WINDOW";
+    stage = $sformatf("IRQ_LOW %0d %s in cycle %0d of the window at %0.3f us", new_level, how, offset,
+                      window_due / 1000.0);
+    irq_pulses_judged = 0;
+    trace_irq();
+    spi.start_ns = window_due + (offset - 4) * period_ns + 2.5 - spi.lead_ns - 2.0 * spi.half_ns * 55;
+    spi.write(IRQ_ENABLE, {23'b0, new_level, 7'b0, keep});
+    landing = core_edge_after(spi.last_edge_time, 3);
+    last = (landing > window_due ? landing : window_due) + 30.0 * period_ns;
+    #(last - $realtime);
+    clear_landing = 0.0;
+    if (keep) begin
+      spi.write(IRQ_STATUS, 32'h1);
+      clear_landing = core_edge_after(spi.last_edge_time, 3);
+      last = clear_landing;
+    end
+    #(last + 5.0 * period_ns - $realtime);
+    irq_tracing = 0;
+
+    // a polarity switch, an assertion and its release, each on an edge of its own
+    asserted = -1.0;
+    released = -1.0;
+    switched = -1.0;
+    if (irq_edge_time.size() == 1 && irq_edge_level[0] == new_level) begin
+      switched = irq_edge_time[0];
+    end else if (irq_edge_time.size() == 3 && irq_edge_level[0] == new_level && irq_edge_level[1] == old_level &&
+                 irq_edge_level[2] == new_level) begin
+      if (irq_edge_time[0] == window_due) begin
+        asserted = irq_edge_time[0];
+        released = irq_edge_time[1];
+        switched = irq_edge_time[2];
+      end else begin
+        switched = irq_edge_time[0];
+        asserted = irq_edge_time[1];
+        released = irq_edge_time[2];
+      end
+    end
+
+    order_ok = 1;
+    if (switched < 0.0 || irq !== new_level) order_ok = 0;
+    else if (asserted < 0.0) begin
+      if (keep || landing > window_due - period_ns + 0.01) order_ok = 0;
+    end else if (asserted != window_due) order_ok = 0;
+    if (!order_ok) begin
+      fail($sformatf("irq edges%s, expected IRQ_LOW %0d to land at %0.1f or %0.1f ns, WINDOW due at %0.1f ns",
+                     irq_edges(), new_level, landing, landing + period_ns, window_due));
+      stop_on_errors();
+    end
+
+    if (asserted >= 0.0 && released - asserted < 16.0 * period_ns - 0.01)
+      fail($sformatf("irq was asserted for %0.1f ns (IRQ_LOW %0d landing at %0.1f or %0.1f ns)",
+                     released - asserted, new_level, landing, landing + period_ns));
+    // the irq register is held one cycle past its 16-cycle count
+    if (asserted >= 0.0 && !keep && released < asserted + 17.0 * period_ns - 0.01)
+      fail($sformatf("irq was asserted for %0.1f ns with its request dropped at %0.1f or %0.1f ns, expected 17 cycles",
+                     released - asserted, landing, landing + period_ns));
+    if (asserted >= 0.0 && !keep && released > (landing > asserted + 16.0 * period_ns ? landing + 2.0 * period_ns : asserted + 17.0 * period_ns) + 0.01)
+      fail($sformatf("irq was released at %0.1f ns, after it asserted at %0.1f ns and its request was dropped at %0.1f or %0.1f ns",
+                     released, asserted, landing, landing + period_ns));
+    if (keep && (released < clear_landing - 0.01 || released > clear_landing + 2.0 * period_ns + 0.01))
+      fail($sformatf("irq was released at %0.1f ns, WINDOW cleared on the core edge at %0.1f or %0.1f ns",
+                     released, clear_landing, clear_landing + period_ns));
+    if (switched > released && switched > asserted) begin
+      if (asserted >= 0.0 && switched > released + 2.0 * period_ns + 0.01)
+        fail($sformatf("irq took IRQ_LOW %0d at %0.1f ns, %0.1f ns after its release", new_level, switched,
+                       switched - released));
+      if (asserted >= 0.0 && landing < asserted - 3.0 * period_ns - 0.01)
+        fail($sformatf("IRQ_LOW %0d landed at %0.1f or %0.1f ns with irq idle, but waited for the assertion at %0.1f ns",
+                       new_level, landing, landing + period_ns, asserted));
+      if (asserted < 0.0 && (switched < landing - 0.01 || switched > landing + 3.0 * period_ns + 0.01))
+        fail($sformatf("irq took IRQ_LOW %0d at %0.1f ns, landing at %0.1f or %0.1f ns with irq idle", new_level,
+                       switched, landing, landing + period_ns));
+    end else if (switched < landing - 0.01 || switched > landing + 3.0 * period_ns + 0.01) begin
+      fail($sformatf("irq took IRQ_LOW %0d at %0.1f ns, landing at %0.1f or %0.1f ns with irq idle", new_level,
+                     switched, landing, landing + period_ns));
+    end
+    $display("%0.1f us: IRQ_LOW %0d landing at %0.1f ns, window at %0.1f ns: irq edges%s", $realtime / 1000.0,
+             new_level, landing, window_due, irq_edges());
+    stop_on_errors();
+
+    set_irq_idle(new_level);
+    spi.write(IRQ_STATUS, 32'hF);
+    write_idle_enable({23'b0, new_level, 8'h1}, "WINDOW enabled again");
+    window_due += FRAGMENT_NS;
+  endtask
+
+  task automatic irq_low_windows();
+    realtime limit;
+
+    stage = "first window, irq active low";
+    spi.write(IRQ_STATUS, 32'hF);
+    write_idle_enable(32'h0000_0101, "IRQ_LOW with WINDOW enabled");
+    source.period_ps = 250000;
+    source.traffic = 1;
+    trace_irq();
+    spi.write(CTRL, 32'h1);
+    limit = $realtime + 2.0 * FRAGMENT_NS + SEARCH_LIMIT_CYCLES * period_ns;
+    while (irq_asserted !== 1'b1 && $realtime < limit) @(posedge irq_asserted or posedge tick);
+    #1;
+    if (irq_asserted !== 1'b1) begin
+      fail("no window asserted irq");
+      stop_on_errors();
+    end
+    held_window(irq_rise_time);
+    if (host_assertions != 1) fail($sformatf("the host saw %0d assertions for one window", host_assertions));
+    window_due = irq_edge_time[0] + FRAGMENT_NS;
+
+    stage = "second window, irq active high";
+    host_masked = 1;
+    write_idle_enable(32'h0000_0001, "WINDOW enabled alone");
+    trace_irq();
+    #(window_due + period_ns - $realtime);
+    held_window(window_due);
+    window_due += FRAGMENT_NS;
+
+    for (int offset = -3; offset <= 1; offset++) irq_low_trial(offset, 1);
+    for (int offset = -1; offset <= 19; offset++) irq_low_trial(offset, 0);
+    spi.write(CTRL, 32'h0);
+    source.traffic = 0;
+  endtask
+
+  task automatic run_irq_low();
+    power_up();
+    deadline = $realtime + 20.0e6;
+    irq_low_register();
+    irq_low_resets();
+    irq_low_windows();
+  endtask
+
+`ifdef PEAFOWL_IRQ_PROBE
+  // The irq pin is the XOR of two registers, which must never change on one core edge. The
+  // sign-off runs may not reach inside the chip, so this check is built only on request.
+  logic probe_irq = 1'b0;
+  logic probe_applied = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (rst_n && dut.u_core.u_irq_ctrl.irq !== probe_irq && dut.u_core.u_irq_ctrl.irq_low_applied !== probe_applied)
+      fail($sformatf("irq and irq_low_applied changed on one core edge, to %b and %b",
+                     dut.u_core.u_irq_ctrl.irq, dut.u_core.u_irq_ctrl.irq_low_applied));
+    probe_irq = dut.u_core.u_irq_ctrl.irq;
+    probe_applied = dut.u_core.u_irq_ctrl.irq_low_applied;
+  end
+`endif
+
   // runs
 
   task automatic check_case_purpose();
@@ -1237,6 +1575,7 @@
 
     if (test == "resets") run_resets();
     else if (test == "spi") run_spi();
+    else if (test == "irq_low") run_irq_low();
     else if (test == "workload" || test == "residual" || test == "tracking" || test == "fastclock" ||
              test == "fullscale" || test == "bins" || test == "two_tx" || test == "symalign" ||
              test == "packet")
