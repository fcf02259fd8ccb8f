// Register file behind the SPI slave.
// Writes and read requests arrive as one-cycle pulses with the SPI side's held address and
// data, and a read leaves its word in rd_data, where the SPI side takes it at the next word
// boundary. Symbol window reads are passed to the despreader. Window results are taken from
// soft_map when a window ends and copied to the result registers once no read burst is open.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] addr,
  input  logic [31:0] wr_data,
  input  logic        wr_valid,
  input  logic        rd_req,
  output logic [31:0] rd_data,
  input  logic        read_open,

  output logic        search_en,
  input  logic        search_restart,
  output logic        soft_search,
  output logic        soft_ingest,
  output logic [18:0] seed1,
  output logic [18:0] seed2,
  output logic [18:0] code_offset,
  output logic [3:0]  window,
  output logic [4:0]  power_shift,
  output logic [3:0]  dc_shift,
  output logic [7:0]  det_ratio,

  input  logic        searching,
  input  logic        fifo_overflow,
  input  logic [31:0] overrun_count,
  input  logic [7:0]  turnaround_max,
  input  logic [7:0]  swap_latency_max,
  input  logic [4:0]  min_passes,
  input  logic [15:0] fragments_searched,
  input  logic [31:0] fragment_count,

  input  logic        window_done,
  input  logic        res_detect,
  input  logic [15:0] res_noise_floor,
  input  logic [3:0]  res_valid,
  input  logic [63:0] res_power,
  input  logic [43:0] res_phase,
  input  logic [11:0] res_bin,

  output logic        arm,
  output logic        auto_mode,
  output logic        trial,
  output logic [3:0]  sf_log2,
  output logic [3:0]  sym_shift,
  output logic [3:0]  fragments,
  output logic [10:0] phase,
  output logic [15:0] freq,
  input  logic [12:0] track_phase,
  input  logic        sign,
  input  logic [3:0]  frag_count,
  input  logic        done,
  input  logic        busy,
  input  logic        auto_load,
  input  logic [10:0] auto_phase,
  input  logic [15:0] auto_freq,
  input  logic        symbols_done,
  output logic        sym_rd_req,
  output logic [7:0]  sym_rd_addr,
  input  logic        sym_rd_valid,
  input  logic [31:0] sym_rd_data,

  output logic [3:0]  irq_status,
  output logic [3:0]  irq_enable,
  output logic        irq_low,
  output logic        result_detect,

  input  logic [4:0]  gpio_in,
  output logic [4:0]  gpio_out,
  output logic [4:0]  gpio_oe
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_SEED1 = 16'h0005;
  localparam logic [15:0] ADDR_SEED2 = 16'h0006;
  localparam logic [15:0] ADDR_CODE_OFFSET = 16'h0007;
  localparam logic [15:0] ADDR_SEARCH_CFG = 16'h0008;
  localparam logic [15:0] ADDR_DET_CFG = 16'h0009;
  localparam logic [15:0] ADDR_DSP_CTRL = 16'h000A;
  localparam logic [15:0] ADDR_DSP_PHASE = 16'h000B;
  localparam logic [15:0] ADDR_DSP_FREQ = 16'h000C;
  localparam logic [15:0] ADDR_DSP_STATUS = 16'h000D;
  localparam logic [15:0] ADDR_GPIO_OUT = 16'h000E;
  localparam logic [15:0] ADDR_GPIO_OE = 16'h000F;
  localparam logic [15:0] ADDR_GPIO_IN = 16'h0010;
  localparam logic [15:0] ADDR_OVERRUN_COUNT = 16'h0011;
  localparam logic [15:0] ADDR_TURNAROUND = 16'h0012;
  localparam logic [15:0] ADDR_PASSES = 16'h0013;
  localparam logic [15:0] ADDR_FRAGMENT = 16'h0014;
  localparam logic [15:0] ADDR_RESULT = 16'h0018;
  localparam logic [15:0] ADDR_NOISE_FLOOR = 16'h0019;
  localparam logic [15:0] ADDR_CAND0 = 16'h001A;
  localparam logic [15:0] ADDR_CAND1 = 16'h001B;
  localparam logic [15:0] ADDR_CAND2 = 16'h001C;
  localparam logic [15:0] ADDR_CAND3 = 16'h001D;
  localparam logic [7:0] PAGE_SYMBOLS = 8'h01;

  localparam logic [31:0] CHIP_ID = 32'h5046_0200;

  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_dsp_ctrl;
  logic        write_dsp_phase;
  logic        write_dsp_freq;
  logic [3:0]  soft_search_count;
  logic [6:0]  soft_ingest_count;
  logic [4:0]  gpio_sync;
  logic [31:0] overrun_last;
  logic        overrun_rise;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [15:0] window_count;
  logic [15:0] window_next;
  logic        copy;
  logic [1:0]  wait_valid;
  logic [1:0]  wait_kept;
  logic [156:0] wait_entry [2];
  logic [156:0] wait_first;
  logic [156:0] new_entry;

  localparam int ENTRY_DETECT = 140;
  logic [15:0] result_window;
  logic [15:0] result_noise_floor;
  logic [3:0]  result_valid;
  logic [63:0] result_power;
  logic [43:0] result_phase;
  logic [11:0] result_bin;
  logic        symbols_read;
  logic [31:0] read_value;

  function automatic logic [3:0] clamp_sf_log2(input logic [3:0] value);
    if (value == 4'd0) begin
      clamp_sf_log2 = 4'd1;
    end else if (value > 4'd9) begin
      clamp_sf_log2 = 4'd9;
    end else begin
      clamp_sf_log2 = value;
    end
  endfunction

  function automatic logic [31:0] candidate_word(input int index, input logic [3:0] valid,
                                                 input logic [63:0] power,
                                                 input logic [43:0] phase_word,
                                                 input logic [11:0] bin);
    candidate_word = {power[16*index +: 16], valid[index], bin[3*index +: 3], 1'b0,
                      phase_word[11*index +: 11]};
  endfunction

  // write decode
  assign write_ctrl = wr_valid && (addr == ADDR_CTRL);
  assign write_irq_status = wr_valid && (addr == ADDR_IRQ_STATUS);
  assign write_dsp_ctrl = wr_valid && (addr == ADDR_DSP_CTRL);
  assign write_dsp_phase = wr_valid && (addr == ADDR_DSP_PHASE);
  assign write_dsp_freq = wr_valid && (addr == ADDR_DSP_FREQ);

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_en <= 1'b0;
      irq_enable <= 4'd0;
      irq_low <= 1'b0;
      seed1 <= 19'd1;
      seed2 <= 19'd1;
      code_offset <= 19'd0;
      window <= 4'd0;
      power_shift <= 5'd0;
      dc_shift <= 4'd8;
      det_ratio <= 8'd64;
      auto_mode <= 1'b0;
      trial <= 1'b0;
      sf_log2 <= 4'd4;
      sym_shift <= 4'd0;
      fragments <= 4'd0;
      gpio_out <= 5'd0;
      gpio_oe <= 5'd0;
    end else if (wr_valid) begin
      case (addr)
        ADDR_CTRL: begin
          search_en <= wr_data[0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= wr_data[3:0];
          irq_low <= wr_data[8];
        end
        ADDR_SEED1: begin
          seed1 <= wr_data[18:0];
        end
        ADDR_SEED2: begin
          seed2 <= wr_data[18:0];
        end
        ADDR_CODE_OFFSET: begin
          code_offset <= wr_data[18:0];
        end
        ADDR_SEARCH_CFG: begin
          window <= wr_data[3:0];
          power_shift <= wr_data[12:8];
          dc_shift <= wr_data[19:16];
        end
        ADDR_DET_CFG: begin
          det_ratio <= wr_data[7:0];
        end
        ADDR_DSP_CTRL: begin
          auto_mode <= wr_data[1];
          trial <= wr_data[2];
          sf_log2 <= clamp_sf_log2(wr_data[7:4]);
          sym_shift <= wr_data[11:8];
          fragments <= wr_data[15:12];
        end
        ADDR_GPIO_OUT: begin
          gpio_out <= wr_data[4:0];
        end
        ADDR_GPIO_OE: begin
          gpio_oe <= wr_data[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // arm pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= write_dsp_ctrl && wr_data[0];
    end
  end

  // despreader phase and frequency, a detection wins over a host write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 11'd0;
      freq <= 16'd0;
    end else if (auto_load) begin
      phase <= auto_phase;
      freq <= auto_freq;
    end else begin
      if (write_dsp_phase) begin
        phase <= wr_data[10:0];
      end
      if (write_dsp_freq) begin
        freq <= wr_data[15:0];
      end
    end
  end

  // soft reset pulses, restarted by a new request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_search <= 1'b0;
      soft_search_count <= 4'd0;
    end else if (write_ctrl && wr_data[1]) begin
      soft_search <= 1'b1;
      soft_search_count <= 4'd0;
    end else if (soft_search) begin
      soft_search_count <= soft_search_count + 4'd1;
      if (soft_search_count == 4'd15) begin
        soft_search <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_ingest <= 1'b0;
      soft_ingest_count <= 7'd0;
    end else if (write_ctrl && wr_data[2]) begin
      soft_ingest <= 1'b1;
      soft_ingest_count <= 7'd0;
    end else if (soft_ingest) begin
      soft_ingest_count <= soft_ingest_count + 7'd1;
      if (soft_ingest_count == 7'd127) begin
        soft_ingest <= 1'b0;
      end
    end
  end

  // window results
  // Up to two windows wait for an open read burst to close, the first that ended and the
  // latest. They are copied in order, one a cycle, and a further window that ends in the
  // same burst replaces the latest, so its number shows the gap. A new search drops the
  // earlier one's waiting windows and numbers its own from 1.
  assign window_next = window_count + 16'd1;
  assign new_entry = {window_next, res_detect, res_noise_floor, res_valid, res_power, res_phase,
                      res_bin};
  assign copy = wait_valid[0] && !read_open;
  assign wait_kept = copy ? {1'b0, wait_valid[1]} : wait_valid;
  assign wait_first = copy ? wait_entry[1] : wait_entry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 16'd0;
      wait_valid <= 2'd0;
      wait_entry[0] <= '0;
      wait_entry[1] <= '0;
    end else if (search_restart) begin
      window_count <= 16'd0;
      wait_valid <= 2'd0;
    end else begin
      wait_valid <= wait_kept;
      wait_entry[0] <= wait_first;
      if (window_done) begin
        window_count <= window_next;
        if (!wait_kept[0]) begin
          wait_valid[0] <= 1'b1;
          wait_entry[0] <= new_entry;
        end else begin
          wait_valid[1] <= 1'b1;
          wait_entry[1] <= new_entry;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_window <= 16'd0;
      result_detect <= 1'b0;
      result_noise_floor <= 16'd0;
      result_valid <= 4'd0;
      result_power <= 64'd0;
      result_phase <= 44'd0;
      result_bin <= 12'd0;
    end else if (copy) begin
      {result_window, result_detect, result_noise_floor, result_valid, result_power,
       result_phase, result_bin} <= wait_entry[0];
    end
  end

  // interrupt sources, a set wins over a clear in the same cycle
  assign overrun_rise = (overrun_count > overrun_last);
  assign irq_set = {overrun_rise, symbols_done, copy && wait_entry[0][ENTRY_DETECT], copy};
  assign irq_clear = write_irq_status ? wr_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_last <= 32'd0;
      irq_status <= 4'd0;
    end else begin
      overrun_last <= overrun_count;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // gpio inputs
  for (genvar i = 0; i < 5; i++) begin : g_gpio_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gpio_in[i]),
      .q     (gpio_sync[i])
    );
  end

  // read mux
  always_comb begin
    case (addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {29'd0, soft_ingest, soft_search, search_en};
      ADDR_STATUS: read_value = {27'd0, result_detect, busy, done, fifo_overflow, searching};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {23'd0, irq_low, 4'd0, irq_enable};
      ADDR_SEED1: read_value = {13'd0, seed1};
      ADDR_SEED2: read_value = {13'd0, seed2};
      ADDR_CODE_OFFSET: read_value = {13'd0, code_offset};
      ADDR_SEARCH_CFG: read_value = {12'd0, dc_shift, 3'd0, power_shift, 4'd0, window};
      ADDR_DET_CFG: read_value = {24'd0, det_ratio};
      ADDR_DSP_CTRL: read_value = {16'd0, fragments, sym_shift, sf_log2, 1'b0, trial, auto_mode,
                                   1'b0};
      ADDR_DSP_PHASE: read_value = {21'd0, phase};
      ADDR_DSP_FREQ: read_value = {16'd0, freq};
      ADDR_DSP_STATUS: read_value = {6'd0, busy, done, frag_count, 3'd0, sign, 3'd0, track_phase};
      ADDR_GPIO_OUT: read_value = {27'd0, gpio_out};
      ADDR_GPIO_OE: read_value = {27'd0, gpio_oe};
      ADDR_GPIO_IN: read_value = {27'd0, gpio_sync};
      ADDR_OVERRUN_COUNT: read_value = overrun_count;
      ADDR_TURNAROUND: read_value = {8'd0, swap_latency_max, 8'd0, turnaround_max};
      ADDR_PASSES: read_value = {fragments_searched, 11'd0, min_passes};
      ADDR_FRAGMENT: read_value = fragment_count;
      ADDR_RESULT: read_value = {15'd0, result_detect, result_window};
      ADDR_NOISE_FLOOR: read_value = {16'd0, result_noise_floor};
      ADDR_CAND0: read_value = candidate_word(0, result_valid, result_power, result_phase,
                                              result_bin);
      ADDR_CAND1: read_value = candidate_word(1, result_valid, result_power, result_phase,
                                              result_bin);
      ADDR_CAND2: read_value = candidate_word(2, result_valid, result_power, result_phase,
                                              result_bin);
      ADDR_CAND3: read_value = candidate_word(3, result_valid, result_power, result_phase,
                                              result_bin);
      default: read_value = 32'd0;
    endcase
  end

  // read data
  // A symbol word comes from the despreader within 16 cycles. rd_data is cleared at the
  // request, so a request lost while the despreader is in reset reads 0, not an old word.
  assign symbols_read = rd_req && (addr[15:8] == PAGE_SYMBOLS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= 32'd0;
      sym_rd_req <= 1'b0;
      sym_rd_addr <= 8'd0;
    end else begin
      sym_rd_req <= symbols_read;

      if (symbols_read) begin
        sym_rd_addr <= addr[7:0];
      end

      if (sym_rd_valid) begin
        rd_data <= sym_rd_data;
      end else if (rd_req) begin
        rd_data <= read_value;
      end
    end
  end

endmodule
