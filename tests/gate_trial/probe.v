// the clock gate and a buf_8 side by side, each driving an output port
module gate_probe (
  input  clk,
  input  enable,
  input  test_enable,
  input  data,
  output gated,
  output buffered
);

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated));
  sg13g2_buf_8 u_buffer (.A(data), .X(buffered));

endmodule
