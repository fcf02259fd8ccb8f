// Two fragment buffers that alternate between fill and replay. Samples are
// packed two to a word while SEARCH_EN is set. A full fragment is swapped into
// replay if the search sequencer is ready for it. If the sequencer is idle but
// its code is not ready yet, the roles change at once and the fragment's search
// starts when the code is ready. Otherwise it is counted as an overrun and the
// same buffer fills again. The buffer roles and the SEARCH_EN edge are reset by
// the core reset alone, so a soft reset of either side never turns the buffer
// that is being replayed into the fill buffer, and never starts or hides a search.
module fragment_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ingest_rst_n,
  input  logic        search_rst_n,
  input  logic        search_en,
  input  logic        sample_valid,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        seq_ready,
  input  logic        seq_idle,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        search_start,
  output logic        frag_swap,
  output logic        frag_lost,
  output logic [31:0] frag_count,
  output logic [31:0] overrun_count
);

  logic        replay_select;
  logic        search_en_seen;
  logic        start;
  logic [10:0] fill_count;
  logic [15:0] even_sample;
  logic        fill;
  logic        write;
  logic        complete;
  logic        swap_now;
  logic        swap_later;
  logic        swap_waiting;
  logic        lose;
  logic [20:0] lost_fragments;
  logic        overrun_saturated;
  logic [31:0] buffer_data [2];
  logic [31:0] buffer_word [2];

  assign start = search_en && !search_en_seen;
  assign fill = search_en && sample_valid;
  assign write = fill && fill_count[0];
  assign complete = fill && (fill_count == 11'd2047);
  assign swap_now = complete && seq_ready;
  assign swap_later = complete && !seq_ready && seq_idle;
  assign lose = complete && !seq_ready && !seq_idle;

  // buffers
  sram_1p_1024x32 u_frag0 (
    .clk     (clk),
    .rd_en   (rd_en && !replay_select),
    .wr_en   (write && replay_select),
    .addr    (replay_select ? fill_count[10:1] : rd_addr),
    .wr_data ({sample_q, sample_i, even_sample}),
    .rd_data (buffer_data[0])
  );

  sram_1p_1024x32 u_frag1 (
    .clk     (clk),
    .rd_en   (rd_en && replay_select),
    .wr_en   (write && !replay_select),
    .addr    (replay_select ? rd_addr : fill_count[10:1]),
    .wr_data ({sample_q, sample_i, even_sample}),
    .rd_data (buffer_data[1])
  );

  // read data registers at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_word[0] <= '0;
      buffer_word[1] <= '0;
    end else begin
      buffer_word[0] <= buffer_data[0];
      buffer_word[1] <= buffer_data[1];
    end
  end

  assign rd_data = buffer_word[replay_select];

  // buffer roles and search start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_select <= 1'b0;
      search_en_seen <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_en_seen <= search_en;
      search_start <= start;
      if (swap_now || swap_later) begin
        replay_select <= !replay_select;
      end
    end
  end

  // A waiting fragment belongs to the earlier search once a new one starts, so it is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_waiting <= 1'b0;
    end else if (start || seq_ready) begin
      swap_waiting <= 1'b0;
    end else if (swap_later) begin
      swap_waiting <= 1'b1;
    end
  end

  // fill
  always_ff @(posedge clk or negedge ingest_rst_n) begin
    if (!ingest_rst_n) begin
      fill_count <= '0;
      even_sample <= '0;
      frag_swap <= 1'b0;
      frag_lost <= 1'b0;
    end else begin
      frag_swap <= swap_now || (swap_waiting && seq_ready && !start);
      frag_lost <= lose;
      if (!search_en) begin
        fill_count <= '0;
      end else if (sample_valid) begin
        fill_count <= fill_count + 11'd1;
      end
      if (fill && !fill_count[0]) begin
        even_sample <= {sample_q, sample_i};
      end
    end
  end

  // overrun count, whole fragments and saturating
  always_ff @(posedge clk or negedge ingest_rst_n) begin
    if (!ingest_rst_n) begin
      lost_fragments <= '0;
      overrun_saturated <= 1'b0;
    end else if (start) begin
      lost_fragments <= '0;
      overrun_saturated <= 1'b0;
    end else if (lose) begin
      if (&lost_fragments) begin
        overrun_saturated <= 1'b1;
      end else begin
        lost_fragments <= lost_fragments + 21'd1;
      end
    end
  end

  assign overrun_count = {lost_fragments, {11{overrun_saturated}}};

  // fragment counter f
  always_ff @(posedge clk or negedge search_rst_n) begin
    if (!search_rst_n) begin
      frag_count <= '0;
    end else if (start) begin
      frag_count <= '0;
    end else if (complete) begin
      frag_count <= frag_count + 32'd1;
    end
  end

endmodule
