// The search sequencer replays every swapped-in fragment in 24 passes, one
// sample per cycle into slice 0 and a fixed delay later into slice 1, while
// its code generator feeds slice 0's code line. A cycle counter paces each
// pass: a gap in which we load the code and let it run N_LANES - 1 quarter
// chips ahead of the samples, then 2,048 read cycles. The code generator
// prepares the next position in the background, the next pass during a pass
// and pass 0 of the filling fragment during the last pass or while idle.
module search_seq
  import peafowl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] seed1,
  input  logic [18:0] seed2,
  input  logic [18:0] code_offset,
  input  logic [3:0]  window,
  input  logic [4:0]  power_shift,
  input  logic        search_start,
  input  logic        frag_swap,
  input  logic        frag_lost,
  input  logic [31:0] frag_count,
  output logic        seq_ready,
  output logic        seq_idle,
  output logic        rd_en,
  output logic [9:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic [7:0]  slice0_sample_i,
  output logic [7:0]  slice0_sample_q,
  output logic        slice0_sample_valid,
  output logic        slice0_pass_start,
  output logic        slice0_block_end,
  output logic        slice0_pass_last,
  output logic        slice0_code,
  output logic [7:0]  slice1_sample_i,
  output logic [7:0]  slice1_sample_q,
  output logic        slice1_sample_valid,
  output logic        slice1_pass_start,
  output logic        slice1_block_end,
  output logic        slice1_pass_last,
  output logic [4:0]  slice_power_shift,
  output logic [4:0]  map_pass,
  output logic        map_first,
  output logic        map_last,
  output logic        map_current,
  output logic        ds_valid,
  output logic [7:0]  ds_i,
  output logic [7:0]  ds_q,
  output logic [10:0] ds_index,
  output logic [4:0]  ds_pass,
  output logic        frag_start,
  output logic [18:0] frag_base,
  output logic        searching,
  output logic [7:0]  turnaround_max,
  output logic [7:0]  swap_latency_max,
  output logic [4:0]  min_passes,
  output logic [15:0] fragments_searched
);

  // The counter runs from GAP_START up through the wrap and reads the buffer
  // at 0 to 2,047. The turnaround is the gap plus 6 cycles: one for the odd
  // last sample, one for the reload, three from the read to the slice port and
  // one for the slice's input register. It must stay at least N_LANES + 5, or
  // the next pass's code enters the line before the previous pass has used its
  // last chip.
  localparam int PASS_TURNAROUND = 70;
  localparam logic [11:0] GAP_START = 12'(4096 - (PASS_TURNAROUND - 6));
  localparam logic [11:0] CODE_LOAD = 12'(4096 - (N_LANES - 2));
  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);

  typedef enum logic [1:0] {
    POSITION_IDLE,
    POSITION_FOLD,
    POSITION_OFFSET,
    POSITION_ADVANCE
  } position_step_t;

  logic           running;
  logic [11:0]    cycle_count;
  logic [4:0]     pass;
  logic           last_pass;
  logic           reading;
  logic           pass_end;
  logic           code_load;
  logic           code_step;
  logic           code_chip;
  logic           read_valid;
  logic           sample_valid;
  logic [15:0]    sample;
  logic           pass_last_next;
  logic [19:0]    slice1_line [SLICE1_SAMPLE_DELAY];

  position_step_t position_step;
  logic           target_next;
  logic           prep_start;
  logic           prep_done;
  logic [18:0]    prep_pos;
  logic [18:0]    operand_a;
  logic [18:0]    operand_b;
  logic [18:0]    position_sum;
  logic [19:0]    position_wrapped;

  logic [3:0]     window_position;
  logic           frag_first;
  logic           frag_last;

  logic           turn_anchor;
  logic           measuring_swap;
  logic [7:0]     elapsed;
  logic [7:0]     elapsed_max;
  logic           fragment_finished;

  logic           awake;
  logic           frag_stale;
  logic           pass_stale;
  logic           map_stale;
  logic           frag_current;
  logic           pass_current;

  assign last_pass = (pass == LAST_PASS);
  assign reading = running && !cycle_count[11];
  assign pass_end = reading && (cycle_count[10:0] == 11'd2047);
  assign code_load = running && (cycle_count == CODE_LOAD);
  assign code_step = (cycle_count[1:0] == CODE_LOAD[1:0]);
  assign rd_en = reading && !cycle_count[0];
  assign rd_addr = cycle_count[10:1];

  // pass counter and cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle_count <= GAP_START;
      pass <= LAST_PASS;
    end else begin
      if (frag_swap) begin
        running <= 1'b1;
      end else if (pass_end && last_pass) begin
        running <= 1'b0;
      end

      if (pass_end) begin
        cycle_count <= GAP_START;
      end else if (running) begin
        cycle_count <= cycle_count + 12'd1;
      end

      if (frag_swap) begin
        pass <= '1;
      end else if (code_load) begin
        pass <= pass + 5'd1;
      end
    end
  end

  // sample pipeline: read, macro, data register, slice port
  // ds_index counts the samples at the port and wraps at every pass end, so
  // it also gives the half of the word and the flags of the next sample.
  assign sample = ds_index[0] ? rd_data[15:0] : rd_data[31:16];
  assign pass_last_next = sample_valid && (ds_index == 11'd2046);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      sample_valid <= 1'b0;
      slice0_sample_valid <= 1'b0;
      slice0_sample_i <= '0;
      slice0_sample_q <= '0;
      slice0_pass_start <= 1'b0;
      slice0_block_end <= 1'b0;
      slice0_pass_last <= 1'b0;
      ds_index <= '1;
    end else begin
      read_valid <= reading;
      sample_valid <= read_valid;
      slice0_sample_valid <= sample_valid;
      slice0_sample_i <= sample[7:0];
      slice0_sample_q <= sample[15:8];
      slice0_pass_start <= sample_valid && (ds_index == 11'd2047);
      slice0_block_end <= sample_valid && (ds_index[7:0] == 8'd254);
      slice0_pass_last <= pass_last_next;
      if (sample_valid) begin
        ds_index <= ds_index + 11'd1;
      end
    end
  end

  assign ds_valid = slice0_sample_valid;
  assign ds_i = slice0_sample_i;
  assign ds_q = slice0_sample_q;
  assign ds_pass = pass;

  // slice 1 lags by the code latency through slice 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SLICE1_SAMPLE_DELAY; stage++) begin
        slice1_line[stage] <= '0;
      end
    end else begin
      slice1_line[0] <= {slice0_sample_valid, slice0_pass_start, slice0_block_end,
                         slice0_pass_last, slice0_sample_q, slice0_sample_i};
      for (int stage = 1; stage < SLICE1_SAMPLE_DELAY; stage++) begin
        slice1_line[stage] <= slice1_line[stage - 1];
      end
    end
  end

  assign {slice1_sample_valid, slice1_pass_start, slice1_block_end,
          slice1_pass_last, slice1_sample_q, slice1_sample_i} =
      slice1_line[SLICE1_SAMPLE_DELAY - 1];

  // code generator
  code_gen u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .seed1      (seed1),
    .seed2      (seed2),
    .prep_start (prep_start),
    .prep_pos   (prep_pos),
    .prep_done  (prep_done),
    .load       (code_load),
    .step       (code_step),
    .chip       (code_chip)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice0_code <= 1'b0;
      slice_power_shift <= '0;
    end else begin
      slice0_code <= code_chip;
      slice_power_shift <= power_shift;
    end
  end

  // code positions modulo 2^19 - 1
  // A fold takes f modulo P as f[18:0] + f[31:19], since 2^19 = 1 modulo P.
  // Then 512 * f is a rotation by 9 bits, added to c0. A pass adds N_LANES / 4.
  always_comb begin
    case (position_step)
      POSITION_FOLD: begin
        operand_a = frag_count[18:0];
        operand_b = {6'd0, frag_count[31:19]};
      end
      POSITION_OFFSET: begin
        operand_a = code_offset;
        operand_b = {prep_pos[9:0], prep_pos[18:10]};
      end
      default: begin
        operand_a = prep_pos;
        operand_b = 19'(PASS_CHIPS);
      end
    endcase
  end

  assign position_sum = operand_a + operand_b;
  assign position_wrapped = {1'b0, operand_a} + {1'b0, operand_b} + 20'd1;

  // position steps
  // While the next target is pass 0 of the filling fragment, a lost fragment
  // or a new search changes f, so the position is worked out again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_step <= POSITION_FOLD;
      target_next <= 1'b1;
      prep_start <= 1'b0;
      prep_pos <= '0;
    end else begin
      prep_start <= (position_step == POSITION_OFFSET) || (position_step == POSITION_ADVANCE);

      if (position_step != POSITION_IDLE) begin
        prep_pos <= position_wrapped[19] ? position_wrapped[18:0] : position_sum;
      end

      if (target_next && (search_start || frag_lost)) begin
        position_step <= POSITION_FOLD;
      end else if (code_load) begin
        position_step <= (pass == LAST_PASS - 5'd1) ? POSITION_FOLD : POSITION_ADVANCE;
      end else if (position_step == POSITION_FOLD) begin
        position_step <= POSITION_OFFSET;
      end else begin
        position_step <= POSITION_IDLE;
      end

      if (frag_swap) begin
        target_next <= 1'b0;
      end else if (code_load && (pass == LAST_PASS - 5'd1)) begin
        target_next <= 1'b1;
      end
    end
  end

  assign seq_ready = !running && target_next && (position_step == POSITION_IDLE) &&
                     !prep_start && prep_done;

  // A fragment that completes while the code is still being prepared waits for it, but one
  // that completes during a search reset is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awake <= 1'b0;
    end else begin
      awake <= 1'b1;
    end
  end

  assign seq_idle = awake && !running;

  // despreader fragment context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_start <= 1'b0;
      frag_base <= '0;
    end else begin
      frag_start <= frag_swap;
      if (frag_swap) begin
        frag_base <= prep_pos;
      end
    end
  end

  // combining window, counted in searched fragments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_position <= '0;
      frag_first <= 1'b0;
      frag_last <= 1'b0;
      map_pass <= '0;
      map_first <= 1'b0;
      map_last <= 1'b0;
    end else begin
      if (search_start) begin
        window_position <= '0;
      end else if (frag_swap) begin
        window_position <= (window_position >= window) ? 4'd0 : window_position + 4'd1;
      end

      if (frag_swap) begin
        frag_first <= (window_position == 4'd0);
        frag_last <= (window_position >= window);
      end

      if (pass_last_next) begin
        map_pass <= pass;
        map_first <= frag_first;
        map_last <= frag_last;
      end
    end
  end

  // earlier searches
  // A new search may start while a fragment of an earlier one is still being searched. That
  // fragment runs to its end, but its window, passes and turnaround are not the new search's.
  // Each stage holds a flag that every search start sets and that only the current search's
  // swap clears, handed on from the fragment to its passes and from the passes to the map's
  // flags, since the next fragment can be swapped in before the last pass has left the
  // pipeline. A flag cannot wrap, so the rule holds for any number of starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_stale <= 1'b0;
      pass_stale <= 1'b0;
      map_stale <= 1'b0;
    end else begin
      if (search_start) begin
        frag_stale <= 1'b1;
      end else if (frag_swap) begin
        frag_stale <= 1'b0;
      end
      if (search_start) begin
        pass_stale <= 1'b1;
      end else if (code_load) begin
        pass_stale <= frag_stale;
      end
      if (search_start) begin
        map_stale <= 1'b1;
      end else if (pass_last_next) begin
        map_stale <= pass_stale;
      end
    end
  end

  assign frag_current = !frag_stale && !search_start;
  assign pass_current = !pass_stale && !search_start;
  assign map_current = !map_stale && !search_start;

  // turnaround and swap latency
  // The count is taken in the port cycle of the first sample, one cycle
  // before the sample reaches the lanes, so it starts at 2.
  assign turn_anchor = rd_en && (rd_addr == 10'd1023) && !last_pass;
  assign elapsed_max = measuring_swap ? swap_latency_max : turnaround_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring_swap <= 1'b1;
      elapsed <= '1;
      turnaround_max <= '0;
      swap_latency_max <= '0;
    end else begin
      if (frag_swap || turn_anchor) begin
        measuring_swap <= frag_swap;
        elapsed <= 8'd2;
      end else if (elapsed != 8'd255) begin
        elapsed <= elapsed + 8'd1;
      end

      if (search_start) begin
        turnaround_max <= '0;
        swap_latency_max <= '0;
      end else if (slice0_pass_start && pass_current && (elapsed > elapsed_max)) begin
        if (measuring_swap) begin
          swap_latency_max <= elapsed;
        end else begin
          turnaround_max <= elapsed;
        end
      end
    end
  end

  // search status
  // Every fragment that is swapped in is searched in all its passes, so the
  // fewest passes is 24 once a fragment has finished.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_finished <= 1'b0;
      fragments_searched <= '0;
    end else if (search_start) begin
      fragment_finished <= 1'b0;
      fragments_searched <= '0;
    end else if (pass_end && last_pass && frag_current) begin
      fragment_finished <= 1'b1;
      fragments_searched <= fragments_searched + 16'd1;
    end
  end

  assign searching = running;
  assign min_passes = fragment_finished ? 5'(PASSES) : 5'd31;

  // schedule checks, as plain expressions because the synthesis front end
  // takes no implication
  assert property (@(posedge clk) disable iff (!rst_n)
      !(slice0_pass_start && !measuring_swap) || (elapsed == 8'(PASS_TURNAROUND)));
  assert property (@(posedge clk) disable iff (!rst_n)
      !(slice0_pass_start && !measuring_swap) || (elapsed <= 8'(TURNAROUND_LIMIT)));
  assert property (@(posedge clk) disable iff (!rst_n)
      !(slice0_pass_start && measuring_swap) || (elapsed <= 8'(SWAP_LATENCY_LIMIT)));
  assert property (@(posedge clk) disable iff (!rst_n)
      !code_load || prep_done);
  assert property (@(posedge clk) disable iff (!rst_n)
      !frag_swap || !running);

endmodule
