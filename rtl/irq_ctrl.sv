// irq and pkt_det outputs, each held high for at least 16 core cycles once it rises
// Each register is held one cycle past its 16-cycle count by a tail register of its own, so
// that the pulse at the pin stays 16 cycles long whichever pad edge is the slower one. pkt_det
// drives its pin with no gate after it. IRQ_LOW inverts the irq pin, and it is applied only
// while irq is idle (low now and at the next edge), so a write never shortens an assertion,
// and the gate after the irq register never sees both of its inputs change at one edge.
module irq_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] irq_status,
  input  logic [3:0] irq_enable,
  input  logic       irq_low,
  input  logic       result_detect,
  output logic       irq_pin,
  output logic       pkt_det
);

  logic       irq_request;
  logic       irq;
  logic       irq_next;
  logic       irq_tail;
  logic       irq_low_applied;
  logic [3:0] irq_hold;
  logic [3:0] pkt_hold;
  logic       pkt_next;
  logic       pkt_tail;

  assign irq_request = |(irq_status & irq_enable);

  // irq
  always_comb begin
    irq_next = irq;
    if (!irq) begin
      irq_next = irq_request;
    end else if (irq_hold == 4'd0 && irq_tail) begin
      irq_next = irq_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
      irq_hold <= 4'd0;
      irq_tail <= 1'b0;
    end else begin
      irq <= irq_next;
      irq_tail <= irq && irq_hold == 4'd0;
      if (!irq && irq_request) begin
        irq_hold <= 4'd15;
      end else if (irq && irq_hold != 4'd0) begin
        irq_hold <= irq_hold - 4'd1;
      end
    end
  end

  // pin level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_low_applied <= 1'b0;
    end else if (!irq && !irq_next) begin
      irq_low_applied <= irq_low;
    end
  end

  assign irq_pin = irq ^ irq_low_applied;

  // pkt_det
  // After its 16-cycle count the register stays high for one tail cycle, then follows the
  // detection flag; the tail is set while the register is high with its count at 0.
  always_comb begin
    pkt_next = pkt_det;
    if (!pkt_det) begin
      pkt_next = result_detect;
    end else if (pkt_hold == 4'd0 && pkt_tail) begin
      pkt_next = result_detect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_det <= 1'b0;
      pkt_hold <= 4'd0;
      pkt_tail <= 1'b0;
    end else begin
      pkt_det <= pkt_next;
      pkt_tail <= pkt_det && pkt_hold == 4'd0;
      if (!pkt_det && result_detect) begin
        pkt_hold <= 4'd15;
      end else if (pkt_det && pkt_hold != 4'd0) begin
        pkt_hold <= pkt_hold - 4'd1;
      end
    end
  end

endmodule
