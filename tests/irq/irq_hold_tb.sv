// Shortest irq and pkt_det requests, with every pad edge written to a log
`timescale 1ns / 1ps

module irq_hold_tb;

  localparam int LONGEST = 24;
  localparam int RANDOM_CYCLES = 4000;

  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       rst_n = 1'b1;
  wire  [7:0] smp_q;
  wire  [4:0] gpio;
  wire        spi_miso;
  wire        irq;
  wire        pkt_det;
  int         log;

  assign smp_q = 8'h00;
  assign gpio = 5'b00000;

  peafowl_chip chip (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .smp_clk   (smp_clk),
    .smp_valid (1'b0),
    .smp_i     (8'h00),
    .smp_q     (smp_q),
    .spi_cs_n  (1'b1),
    .spi_sclk  (spi_sclk),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .pkt_det   (pkt_det),
    .gpio      (gpio)
  );

  always #5 core_clk = !core_clk;
  always #125 smp_clk = !smp_clk;
  always #25 spi_sclk = !spi_sclk;

  // pad edges
  always @(irq) $fdisplay(log, "irq %b %0d", irq, $time);
  always @(pkt_det) $fdisplay(log, "pkt_det %b %0d", pkt_det, $time);

  // requests
  // Through SPI a host clears IRQ_STATUS at least a frame after a source is set, and a window
  // result stands for a whole search, so we force the interrupt state and the detection flag
  // where irq_ctrl takes them. Each request changes half a cycle before a rising edge.
  logic [3:0] status = '0;
  logic [3:0] enable = '0;
  logic       detect = 1'b0;

  task automatic request(input logic [3:0] next_status, input logic [3:0] next_enable, input logic next_detect);
    @(negedge core_clk);
    status = next_status;
    enable = next_enable;
    detect = next_detect;
  endtask

  initial begin
    string log_file;

    if (!$value$plusargs("log=%s", log_file)) begin
      $display("IRQ ERROR: needs +log");
      $finish;
    end
    log = $fopen(log_file, "w");

    rst_n = 1'b0;
    #500;
    rst_n = 1'b1;
`ifdef IRQ_LOW_SET
    // IRQ_LOW is set well before the start mark, so the pad has settled at its idle high level.
    force chip.u_core.u_reg_file.irq_low = 1'b1;
`endif
    repeat (10) @(posedge core_clk);
    force chip.u_core.irq_status = status;
    force chip.u_core.irq_enable = enable;
    force chip.u_core.result_detect = detect;
    $fdisplay(log, "start %0d", $time);

    // every high and low length up to LONGEST cycles, one source at a time for irq
    for (int high = 1; high <= LONGEST; high++) begin
      for (int low = 1; low <= LONGEST; low++) begin
        repeat (high) request(4'b0001 << (high % 4), 4'b1111, 1'b1);
        repeat (low) request(4'b0000, 4'b1111, 1'b0);
      end
    end

    // a set source whose enable drops at once
    for (int high = 1; high <= LONGEST; high++) begin
      repeat (high) request(4'b0100, 4'b0100, 1'b0);
      repeat (LONGEST) request(4'b0100, 4'b0000, 1'b0);
    end

    // random sources, enables and detections
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      request(4'($urandom), 4'($urandom), 1'($urandom));
    end

    repeat (2 * LONGEST) request(4'b0000, 4'b0000, 1'b0);
    $fdisplay(log, "end %0d", $time);
    $fclose(log);
    $display("IRQ DONE");
    $finish;
  end

endmodule
