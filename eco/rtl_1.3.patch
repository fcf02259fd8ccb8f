diff -ruN a/rtl/irq_ctrl.sv b/rtl/irq_ctrl.sv
--- a/rtl/irq_ctrl.sv
+++ b/rtl/irq_ctrl.sv
@@ -1,4 +1,7 @@
 // irq and pkt_det outputs, each held high for at least 16 core cycles once it rises
+// Release 1.3 holds the pkt_det register one cycle past its 16-cycle count as well, by a
+// hold-tail register of its own, so that its pulse at the pin stays 16 cycles long when the
+// pad's rising edge is the slower one. The register still drives the pin with no gate after it.
 // The irq register is held one cycle past its 16-cycle count, so that the pulse at the pin
 // stays 16 cycles long when the pad's trailing edge is the faster one. IRQ_LOW inverts the
 // pin, and it is applied only while irq is idle (low now and at the next edge), so a write
@@ -22,6 +25,8 @@
   logic       irq_low_applied;
   logic [3:0] irq_hold;
   logic [3:0] pkt_hold;
+  logic       pkt_next;
+  logic       pkt_tail;
 
   assign irq_request = |(irq_status & irq_enable);
 
@@ -63,19 +68,30 @@
   assign irq_pin = irq ^ irq_low_applied;
 
   // pkt_det
+  // After its 16-cycle count the register stays high for one tail cycle, then follows the
+  // detection flag; the tail is set while the register is high with its count at 0.
+  always_comb begin
+    pkt_next = pkt_det;
+    if (!pkt_det) begin
+      pkt_next = result_detect;
+    end else if (pkt_hold == 4'd0 && pkt_tail) begin
+      pkt_next = result_detect;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pkt_det <= 1'b0;
       pkt_hold <= 4'd0;
-    end else if (!pkt_det) begin
-      if (result_detect) begin
-        pkt_det <= 1'b1;
+      pkt_tail <= 1'b0;
+    end else begin
+      pkt_det <= pkt_next;
+      pkt_tail <= pkt_det && pkt_hold == 4'd0;
+      if (!pkt_det && result_detect) begin
         pkt_hold <= 4'd15;
+      end else if (pkt_det && pkt_hold != 4'd0) begin
+        pkt_hold <= pkt_hold - 4'd1;
       end
-    end else if (pkt_hold != 4'd0) begin
-      pkt_hold <= pkt_hold - 4'd1;
-    end else begin
-      pkt_det <= result_detect;
     end
   end
 
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -103,7 +103,7 @@
   localparam logic [15:0] ADDR_CAND3 = 16'h001D;
   localparam logic [7:0] PAGE_SYMBOLS = 8'h01;
 
-  localparam logic [31:0] CHIP_ID = 32'h5046_0101;
+  localparam logic [31:0] CHIP_ID = 32'h5046_0102;
 
   logic        write_ctrl;
   logic        write_irq_status;
