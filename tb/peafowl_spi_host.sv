// SPI host for the chip's mode 0 slave at 20 MHz.
// MOSI changes on the falling edge and MISO is taken just before the next
// rising edge, so a read word starts one edge after the last dummy bit.
// Frames start at a set phase of the core clock unless a start time is given,
// and spi_cs_n rises half a period after the last rising edge.
`timescale 1ns / 1ps

module peafowl_spi_host (
  output logic cs_n,
  output logic sclk,
  output logic mosi,
  input  logic miso
);

  localparam int MAX_WORDS = 400;
  localparam int MAX_BITS = 32 + 32 * MAX_WORDS;

  real half_ns = 25.0;
  real lead_ns = 30.0;
  real gap_ns = 50.0;

  // frame start grid: core clock edge time and period, phase after the edge
  real core_edge_ns = 5.0;
  real core_period_ns = 10.0;
  real phase_ns = 2.5;

  // a frame starts exactly at start_ns when it is later than now
  real start_ns = -1.0;

  // spi_sclk held low for pause_ns more after falling edge pause_edge, in the next frame only
  int pause_edge = -1;
  real pause_ns = 0.0;

  realtime cs_rise_time = 0.0;
  realtime last_edge_time = 0.0;
  int frames = 0;

  // Frames that found spi_miso high before spi_cs_n fell. The first frame is
  // not judged, since the SPI flops see their first reset edge at its end.
  int idle_miso_high = 0;

  logic tx [MAX_BITS];
  logic rx [MAX_BITS];
  logic [31:0] data [MAX_WORDS];

  // read data phase: MOSI from fill[] instead of 0 when use_fill is set
  logic fill [MAX_BITS];
  bit use_fill = 0;

  initial begin
    cs_n = 1'b1;
    sclk = 1'b0;
    mosi = 1'b0;
  end

  task automatic wait_start();
    realtime now;
    real next;

    now = $realtime;
    if (now < cs_rise_time + gap_ns) begin
      #(cs_rise_time + gap_ns - now);
      now = $realtime;
    end

    if (start_ns > 0.0) begin
      if (start_ns > now) #(start_ns - now);
      start_ns = -1.0;
    end else begin
      next = core_edge_ns + phase_ns
           + $ceil((now - core_edge_ns - phase_ns) / core_period_ns) * core_period_ns;
      if (next > now) #(next - now);
    end
  endtask

  // Loop bounds are kept in variables, so that Verilator does not unroll the bit loops at
  // every call of a task. Unrolled, they made the bench take many minutes to compile.
  int edges = 0;
  int header_bits = 24;
  int word_bits = 32;

  // Shift tx[0 .. bits-1] out and fill rx[]. Fewer bits than a frame needs cut it short
  task automatic shift(int bits);
    edges = bits;
    wait_start();
    if (miso !== 1'b0 && frames > 0) begin
      idle_miso_high++;
      $display("spi_miso high before frame %0d at %0.1f us", frames, $realtime / 1000.0);
    end
    cs_n = 1'b0;
    mosi = tx[0];
    #(lead_ns);

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      rx[edge_index] = miso;
      sclk = 1'b1;
      last_edge_time = $realtime;
      #(half_ns);
      sclk = 1'b0;
      if (edge_index == pause_edge) #(pause_ns);
      if (edge_index + 1 < edges) begin
        mosi = tx[edge_index + 1];
        #(half_ns);
      end
    end

    cs_n = 1'b1;
    cs_rise_time = $realtime;
    pause_edge = -1;
    frames++;
  endtask

  function automatic void put_header(logic [7:0] command, logic [15:0] address);
    logic [23:0] header = {command, address};
    for (int i = 0; i < header_bits; i++) tx[i] = header[23 - i];
  endfunction

  // data[0 .. count-1] to consecutive addresses, cut after bits edges if given
  task automatic write_burst(logic [15:0] address, int count, int bits = -1);
    put_header(8'h02, address);
    for (int word = 0; word < count; word++)
      for (int i = 0; i < word_bits; i++) tx[24 + 32 * word + i] = data[word][31 - i];
    shift(bits < 0 ? 24 + 32 * count : bits);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] value);
    data[0] = value;
    write_burst(address, 1);
  endtask

  // count words into data[], cut after bits edges if given
  task automatic read_burst(logic [15:0] address, int count, int bits = -1);
    put_header(8'h03, address);
    for (int i = header_bits; i < header_bits + 8; i++) tx[i] = 1'b0;
    for (int i = 32; i < 32 + 32 * count; i++) tx[i] = use_fill ? fill[i - 32] : 1'b0;
    shift(bits < 0 ? 32 + 32 * count : bits);
    for (int word = 0; word < count; word++)
      for (int i = 0; i < word_bits; i++) data[word][31 - i] = rx[32 + 32 * word + i];
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] value);
    read_burst(address, 1);
    value = data[0];
  endtask

  // spi_cs_n low for the lead time with no clock edge
  task automatic select_only();
    shift(0);
  endtask

  // any command byte, then as many clocks as asked
  task automatic raw(logic [7:0] command, logic [15:0] address, int bits);
    put_header(command, address);
    for (int i = 24; i < bits; i++) tx[i] = 1'b0;
    shift(bits);
  endtask

endmodule
