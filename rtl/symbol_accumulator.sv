// Prompt, early and late symbol sums of the despreader.
// Each derotated sample is added, negated where its chip is 1, into six 21-bit accumulators.
// At the last quarter of a symbol the sums move into a shift chain and one shared stage
// shifts, saturates and takes the magnitude of one component per cycle, so a symbol takes
// six cycles against the eight samples of the shortest one. The prompt pair is handed out
// as a word for the store, and the magnitudes add up to the tracking sums of the pass,
// which the same adder compares once the pass is over. For the sign trial one multiplier
// turns the prompt symbols, and the partial one flushed after the pass, into the metric of
// the pass, one product a cycle.
module symbol_accumulator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        sf_log2,
  input  logic [3:0]        sym_shift,
  input  logic              setup,
  input  logic [10:0]       setup_position,
  input  logic              setup_first,
  input  logic              save,
  input  logic              restore,
  input  logic              decide,
  input  logic              flush,
  input  logic              in_valid,
  input  logic signed [8:0] in_i,
  input  logic signed [8:0] in_q,
  input  logic              chip_prompt,
  input  logic              chip_early,
  input  logic              chip_late,
  output logic              word_valid,
  output logic [31:0]       word,
  output logic [7:0]        word_slot,
  output logic              busy,
  output logic              step_up,
  output logic              step_down,
  output logic              saved_up,
  output logic              saved_down,
  output logic              higher_wins
);

  localparam int TRACKS = 6;

  logic [10:0]        position;
  logic [10:0]        position_next;
  logic [10:0]        symbol_mask;
  logic               symbol_end;
  logic               zero_pending;
  logic               chain_zero;
  logic               chain_flush;
  logic signed [20:0] acc [TRACKS];
  logic signed [20:0] acc_next [TRACKS];
  logic signed [20:0] chain [TRACKS];
  logic signed [20:0] carry [TRACKS];
  logic signed [8:0]  sample_i;
  logic signed [8:0]  sample_q;
  logic [TRACKS-1:0]  negate;
  logic               clear;
  logic               complete;
  logic [7:0]         slot;
  logic [2:0]         remaining;
  logic [2:0]         component;
  logic signed [20:0] shifted;
  logic signed [15:0] saturated;
  logic               sat_valid;
  logic [2:0]         sat_component;
  logic signed [15:0] sat_value;
  logic               sat_zero;
  logic               sat_flush;
  logic               sat_kept;
  logic [15:0]        prompt_i;
  logic [24:0]        l1_prompt;
  logic [24:0]        l1_early;
  logic [24:0]        l1_late;
  logic [1:0]         l1_index;
  logic [24:0]        l1_selected;
  logic [24:0]        l1_other;
  logic [24:0]        l1_operand;
  logic               l1_carry;
  logic [25:0]        l1_sum;
  logic               comparing;
  logic [1:0]         compare_step;
  logic               early_above;
  logic               early_level;
  logic               late_above;
  logic               trial_ready;
  logic signed [15:0] trial_i;
  logic signed [15:0] trial_q;
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;
  logic [5:0]         select_step;
  logic [5:0]         multiply_step;
  logic [5:0]         product_step;
  logic [5:0]         pair_step;
  logic [5:0]         term_step;
  logic               metric_settling;
  logic signed [15:0] factor_x;
  logic signed [15:0] factor_y;
  logic signed [31:0] product;
  logic signed [32:0] pair;
  logic               pair_flip;
  logic signed [32:0] term;
  logic               term_carry;
  logic signed [42:0] metric;
  logic signed [42:0] metric_saved;
  logic               metric_above;

  // symbol boundaries, a symbol ends where the low 2 + sf_log2 bits of P + n are all ones
  assign symbol_mask = ~(11'h7ff << (sf_log2 + 4'd2));
  assign position_next = position + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      symbol_end <= 1'b0;
      zero_pending <= 1'b0;
    end else if (setup) begin
      position <= setup_position;
      symbol_end <= &(setup_position | ~symbol_mask);
      zero_pending <= setup_first && ((setup_position & symbol_mask) != 11'd0);
    end else if (in_valid) begin
      position <= position_next;
      symbol_end <= &(position_next | ~symbol_mask);
      if (symbol_end) begin
        zero_pending <= 1'b0;
      end
    end
  end

  assign complete = in_valid && symbol_end;

  // Accumulators in the order prompt I, prompt Q, early I, early Q, late I, late Q. An idle
  // cycle adds zero, so they need no hold.
  assign sample_i = in_valid ? in_i : 9'sd0;
  assign sample_q = in_valid ? in_q : 9'sd0;
  assign negate = in_valid ? {chip_late, chip_late, chip_early, chip_early, chip_prompt, chip_prompt}
                           : 6'd0;
  assign clear = complete || (setup && setup_first);

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      acc_next[t] = acc[t] + 21'($signed((t[0] ? sample_q : sample_i) ^ {9{negate[t]}}))
                    + 21'(negate[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKS; t++) begin
        acc[t] <= '0;
      end
    end else if (restore) begin
      for (int t = 0; t < TRACKS; t++) begin
        acc[t] <= carry[t];
      end
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        acc[t] <= clear ? 21'sd0 : acc_next[t];
      end
    end
  end

  // carry of the lower trial frequency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKS; t++) begin
        carry[t] <= '0;
      end
    end else if (save) begin
      for (int t = 0; t < TRACKS; t++) begin
        carry[t] <= acc[t];
      end
    end
  end

  // The first symbol of a window that began before it keeps its own sum for the trial metric
  // and is zeroed only after the saturation. A flushed partial symbol reaches neither the
  // store nor the tracking sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_zero <= 1'b0;
      chain_flush <= 1'b0;
    end else if (complete) begin
      chain_zero <= zero_pending;
      chain_flush <= 1'b0;
    end else if (flush) begin
      chain_zero <= 1'b0;
      chain_flush <= 1'b1;
    end
  end

  // finished symbols, shifted out one component per cycle
  assign slot = 8'(position >> (sf_log2 + 4'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKS; t++) begin
        chain[t] <= '0;
      end
      remaining <= '0;
      word_slot <= '0;
    end else if (complete || flush) begin
      for (int t = 0; t < TRACKS; t++) begin
        chain[t] <= acc_next[t];
      end
      remaining <= 3'(TRACKS);
      if (complete) begin
        word_slot <= slot;
      end
    end else begin
      for (int t = 0; t < TRACKS - 1; t++) begin
        chain[t] <= chain[t + 1];
      end
      chain[TRACKS - 1] <= '0;
      if (remaining != 3'd0) begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  // shift and saturate
  assign component = 3'(TRACKS) - remaining;
  assign shifted = chain[0] >>> sym_shift;
  assign saturated = (shifted > 21'sd32767) ? 16'sd32767 :
                     (shifted < -21'sd32768) ? -16'sd32768 : 16'(shifted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_valid <= 1'b0;
      sat_component <= '0;
      sat_value <= '0;
      sat_zero <= 1'b0;
      sat_flush <= 1'b0;
    end else begin
      sat_valid <= (remaining != 3'd0);
      sat_component <= component;
      sat_value <= saturated;
      sat_zero <= chain_zero;
      sat_flush <= chain_flush;
    end
  end

  assign sat_kept = sat_valid && !sat_zero && !sat_flush;

  // store word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_i <= '0;
    end else if (sat_valid && sat_component == 3'd0) begin
      prompt_i <= sat_value;
    end
  end

  assign word_valid = sat_valid && !sat_flush && (sat_component == 3'd1);
  assign word = sat_zero ? 32'd0 : {prompt_i, sat_value};
  assign busy = complete || flush || (remaining != 3'd0) || sat_valid || (select_step != 6'd0) ||
                (multiply_step != 6'd0) || (product_step != 6'd0) || (pair_step != 6'd0) ||
                (term_step != 6'd0) || metric_settling;

  // Tracking sums, |I| + |Q| by inverting a negative value and adding one. After the pass
  // the same adder compares the sums in three steps, early against prompt and late, then late
  // against prompt.
  always_comb begin
    l1_index = sat_component[2:1];
    l1_other = ~l1_prompt;
    l1_operand = 25'(sat_value ^ {16{sat_value[15]}});
    l1_carry = sat_value[15];
    if (comparing) begin
      l1_carry = 1'b0;
      case (compare_step)
        2'd0: begin
          l1_index = 2'd1;
        end
        2'd1: begin
          l1_index = 2'd1;
          l1_other = ~l1_late;
          l1_carry = 1'b1;
        end
        default: begin
          l1_index = 2'd2;
        end
      endcase
      l1_operand = l1_other;
    end
    case (l1_index)
      2'd0:    l1_selected = l1_prompt;
      2'd1:    l1_selected = l1_early;
      default: l1_selected = l1_late;
    endcase
  end

  assign l1_sum = {1'b0, l1_selected} + {1'b0, l1_operand} + 26'(l1_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_prompt <= '0;
      l1_early <= '0;
      l1_late <= '0;
    end else if (setup) begin
      l1_prompt <= '0;
      l1_early <= '0;
      l1_late <= '0;
    end else if (sat_kept) begin
      case (sat_component[2:1])
        2'd0:    l1_prompt <= l1_sum[24:0];
        2'd1:    l1_early <= l1_sum[24:0];
        default: l1_late <= l1_sum[24:0];
      endcase
    end
  end

  // comparison results, the carry out tells which sum is larger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comparing <= 1'b0;
      compare_step <= '0;
      early_above <= 1'b0;
      early_level <= 1'b0;
      late_above <= 1'b0;
    end else if (decide) begin
      comparing <= 1'b1;
      compare_step <= '0;
    end else if (comparing) begin
      compare_step <= compare_step + 2'd1;
      comparing <= (compare_step != 2'd2);
      case (compare_step)
        2'd0:    early_above <= l1_sum[25];
        2'd1:    early_level <= l1_sum[25];
        default: late_above <= l1_sum[25];
      endcase
    end
  end

  assign step_up = early_above && early_level;
  assign step_down = !step_up && late_above;

  // trial symbol, the real prompt pair of every symbol and of the flushed partial one
  assign trial_ready = sat_valid && (sat_component == 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trial_i <= '0;
      trial_q <= '0;
      last_i <= '0;
      last_q <= '0;
      select_step <= '0;
    end else if (setup) begin
      last_i <= '0;
      last_q <= '0;
      select_step <= '0;
    end else begin
      if (trial_ready) begin
        trial_i <= prompt_i;
        trial_q <= sat_value;
      end
      if (select_step[5]) begin
        last_i <= trial_i;
        last_q <= trial_q;
      end
      select_step <= {select_step[4:0], trial_ready};
    end
  end

  // products I*I, Q*Q, I*Ip, Q*Qp, Q*Ip, I*Qp, one a cycle, with registered factors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_x <= '0;
      factor_y <= '0;
      multiply_step <= '0;
      product <= '0;
      product_step <= '0;
    end else begin
      factor_x <= (select_step[1] || select_step[3] || select_step[4]) ? trial_q : trial_i;
      factor_y <= select_step[0] ? trial_i :
                  select_step[1] ? trial_q :
                  (select_step[2] || select_step[4]) ? last_i : last_q;
      multiply_step <= select_step;
      product <= factor_x * factor_y;
      product_step <= multiply_step;
    end
  end

  // An energy product passes alone, and the second product of the dot and of the cross pair
  // joins the first. A magnitude is the inverted pair plus a carry into the metric adder, and
  // the inversion waits a cycle for the pair's sign to keep it off the adder paths.
  assign pair_flip = pair_step[3] ? pair[32] : pair_step[5] && !pair[32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
      pair_step <= '0;
      term <= '0;
      term_carry <= 1'b0;
      term_step <= '0;
      metric_settling <= 1'b0;
    end else begin
      if (product_step[5]) begin
        pair <= pair - 33'(product);
      end else if (product_step[3]) begin
        pair <= pair + 33'(product);
      end else begin
        pair <= 33'(product);
      end
      pair_step <= product_step;
      term <= pair ^ {33{pair_flip}};
      term_carry <= pair_flip;
      term_step <= pair_step;
      metric_settling <= (term_step != 6'd0);
    end
  end

  // metric: energy, plus |dot|, minus |cross|
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else if (setup) begin
      metric <= '0;
    end else if (term_step[0] || term_step[1] || term_step[3] || term_step[5]) begin
      metric <= metric + 43'(term) + 43'(term_carry);
    end
  end

  // the lower trial frequency's metric and step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_saved <= '0;
      saved_up <= 1'b0;
      saved_down <= 1'b0;
    end else if (save) begin
      metric_saved <= metric;
      saved_up <= step_up;
      saved_down <= step_down;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_above <= 1'b0;
    end else begin
      metric_above <= (metric > metric_saved);
    end
  end

  assign higher_wins = metric_above;

  // checks
  flush_on_empty_chain: assert property (@(posedge clk) disable iff (!rst_n)
    !(flush && (complete || remaining != 3'd0)));
  trial_symbol_spacing: assert property (@(posedge clk) disable iff (!rst_n)
    !(trial_ready && select_step[4:0] != 5'd0));

endmodule
