diff -ruN a/rtl/irq_ctrl.sv b/rtl/irq_ctrl.sv
--- a/rtl/irq_ctrl.sv
+++ b/rtl/irq_ctrl.sv
@@ -1,37 +1,67 @@
 // irq and pkt_det outputs, each held high for at least 16 core cycles once it rises
+// The irq register is held one cycle past its 16-cycle count, so that the pulse at the pin
+// stays 16 cycles long when the pad's trailing edge is the faster one. IRQ_LOW inverts the
+// pin, and it is applied only while irq is idle (low now and at the next edge), so a write
+// never shortens an assertion, and the gate after the irq register never sees both of its
+// inputs change at one edge.
 module irq_ctrl (
   input  logic       clk,
   input  logic       rst_n,
   input  logic [3:0] irq_status,
   input  logic [3:0] irq_enable,
+  input  logic       irq_low,
   input  logic       result_detect,
-  output logic       irq,
+  output logic       irq_pin,
   output logic       pkt_det
 );
 
   logic       irq_request;
+  logic       irq;
+  logic       irq_next;
+  logic       irq_tail;
+  logic       irq_low_applied;
   logic [3:0] irq_hold;
   logic [3:0] pkt_hold;
 
   assign irq_request = |(irq_status & irq_enable);
 
   // irq
+  always_comb begin
+    irq_next = irq;
+    if (!irq) begin
+      irq_next = irq_request;
+    end else if (irq_hold == 4'd0 && irq_tail) begin
+      irq_next = irq_request;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
       irq_hold <= 4'd0;
-    end else if (!irq) begin
-      if (irq_request) begin
-        irq <= 1'b1;
+      irq_tail <= 1'b0;
+    end else begin
+      irq <= irq_next;
+      irq_tail <= irq && irq_hold == 4'd0;
+      if (!irq && irq_request) begin
         irq_hold <= 4'd15;
+      end else if (irq && irq_hold != 4'd0) begin
+        irq_hold <= irq_hold - 4'd1;
       end
-    end else if (irq_hold != 4'd0) begin
-      irq_hold <= irq_hold - 4'd1;
-    end else begin
-      irq <= irq_request;
     end
   end
 
+  // pin level
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_low_applied <= 1'b0;
+    end else if (!irq && !irq_next) begin
+      irq_low_applied <= irq_low;
+    end
+  end
+
+  assign irq_pin = irq ^ irq_low_applied;
+
   // pkt_det
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/peafowl_core.sv b/rtl/peafowl_core.sv
--- a/rtl/peafowl_core.sv
+++ b/rtl/peafowl_core.sv
@@ -114,6 +114,7 @@
   logic [15:0] dsp_freq;
   logic [3:0]  irq_status;
   logic [3:0]  irq_enable;
+  logic        irq_low;
   logic        result_detect;
 
   // unit status
@@ -207,6 +208,7 @@
     .sym_rd_data        (sym_rd_data),
     .irq_status         (irq_status),
     .irq_enable         (irq_enable),
+    .irq_low            (irq_low),
     .result_detect      (result_detect),
     .gpio_in            (gpio_in),
     .gpio_out           (gpio_out),
@@ -218,8 +220,9 @@
     .rst_n         (core_rst_n),
     .irq_status    (irq_status),
     .irq_enable    (irq_enable),
+    .irq_low       (irq_low),
     .result_detect (result_detect),
-    .irq           (irq),
+    .irq_pin       (irq),
     .pkt_det       (pkt_det)
   );
 
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -66,6 +66,7 @@
 
   output logic [3:0]  irq_status,
   output logic [3:0]  irq_enable,
+  output logic        irq_low,
   output logic        result_detect,
 
   input  logic [4:0]  gpio_in,
@@ -102,7 +103,7 @@
   localparam logic [15:0] ADDR_CAND3 = 16'h001D;
   localparam logic [7:0] PAGE_SYMBOLS = 8'h01;
 
-  localparam logic [31:0] CHIP_ID = 32'h5046_0100;
+  localparam logic [31:0] CHIP_ID = 32'h5046_0101;
 
   logic        write_ctrl;
   logic        write_irq_status;
@@ -160,6 +161,7 @@
     if (!rst_n) begin
       search_en <= 1'b0;
       irq_enable <= 4'd0;
+      irq_low <= 1'b0;
       seed1 <= 19'd1;
       seed2 <= 19'd1;
       code_offset <= 19'd0;
@@ -181,6 +183,7 @@
         end
         ADDR_IRQ_ENABLE: begin
           irq_enable <= wr_data[3:0];
+          irq_low <= wr_data[8];
         end
         ADDR_SEED1: begin
           seed1 <= wr_data[18:0];
@@ -352,7 +355,7 @@
       ADDR_CTRL: read_value = {29'd0, soft_ingest, soft_search, search_en};
       ADDR_STATUS: read_value = {27'd0, result_detect, busy, done, fifo_overflow, searching};
       ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
-      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      ADDR_IRQ_ENABLE: read_value = {23'd0, irq_low, 4'd0, irq_enable};
       ADDR_SEED1: read_value = {13'd0, seed1};
       ADDR_SEED2: read_value = {13'd0, seed2};
       ADDR_CODE_OFFSET: read_value = {13'd0, code_offset};
