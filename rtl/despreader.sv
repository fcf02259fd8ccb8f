// Despreader: symbols of R_d fragments at the tracked phase, combined coherently.
// From its start fragment on, the despreader takes pass 2 of every fragment (and pass 3 of
// fragment 0 for the sign trial) from the search stream, derotates it and despreads it with
// its own code generator, prepared after the buffer swap. After each pass it steps the phase
// by the early/late sums and combines the new symbols into the sum half of u_sym, which the
// host reads through the symbol window.
module despreader
  import peafowl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] seed1,
  input  logic [18:0] seed2,
  input  logic        ds_valid,
  input  logic [7:0]  ds_i,
  input  logic [7:0]  ds_q,
  input  logic [10:0] ds_index,
  input  logic [4:0]  ds_pass,
  input  logic        frag_start,
  input  logic [18:0] frag_base,
  input  logic        arm,
  input  logic        auto_mode,
  input  logic        trial,
  input  logic [3:0]  sf_log2,
  input  logic [3:0]  sym_shift,
  input  logic [3:0]  fragments,
  input  logic [10:0] phase,
  input  logic [15:0] freq,
  input  logic        window_done,
  input  logic        detect,
  input  logic [10:0] cand0_phase,
  input  logic [2:0]  cand0_bin,
  input  logic        sym_rd_req,
  input  logic [7:0]  sym_rd_addr,
  output logic        sym_rd_valid,
  output logic [31:0] sym_rd_data,
  output logic [12:0] track_phase,
  output logic        sign,
  output logic [3:0]  frag_count,
  output logic        done,
  output logic        busy,
  output logic        auto_load,
  output logic [10:0] auto_phase,
  output logic [15:0] auto_freq,
  output logic        symbols_done
);

  typedef enum logic [3:0] {
    IDLE,
    PREP,
    LOAD,
    ROLL,
    WAIT,
    PASS,
    DRAIN,
    POST,
    COMBINE,
    NEXT,
    GAP
  } state_t;

  localparam logic [4:0] LAST_PASS = 5'(PASSES - 1);
  localparam logic [10:0] LAST_SAMPLE = 11'(FRAG_SAMPLES - 1);
  localparam logic [19:0] MODULUS = 20'(CODE_PERIOD);

  state_t             state;
  logic               armed;
  logic               scheduled;
  logic               skip;
  logic               bin_edge;
  logic               fresh;
  logic               window_seen;
  logic               start;
  logic               prep_start;
  logic               prep_done;
  logic [18:0]        prep_pos;
  logic signed [12:0] position;
  logic [15:0]        freq_run;
  logic [15:0]        freq_step;
  logic [3:0]         sf_run;
  logic [3:0]         shift_run;
  logic [3:0]         last_fragment;
  logic               trial_run;
  logic               high_pass;
  logic [3:0]         fragment;
  logic               rolled;
  logic [4:0]         drain_count;
  logic               first_fragment;
  logic               trial_pass;

  logic               accept;
  logic [4:0]         want_pass;
  logic               code_load;
  logic               code_advance;
  logic               code_step;
  logic [1:0]         quarter;
  logic               chip_head;
  logic               chip_middle;
  logic               chip_tail;

  logic signed [12:0] late_phase;
  logic signed [20:0] prep_sum;
  logic [18:0]        prep_low;
  logic [18:0]        prep_high;

  logic               derot_valid;
  logic signed [8:0]  derot_i;
  logic signed [8:0]  derot_q;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic               angle_load;
  logic [3:0]         angle;

  logic               setup;
  logic               save;
  logic               restore;
  logic               word_valid;
  logic [31:0]        word;
  logic [7:0]         word_slot;
  logic               symbols_busy;
  logic               step_up;
  logic               step_down;
  logic               saved_up;
  logic               saved_down;
  logic               higher_wins;
  logic               keep_higher;
  logic               go_up;
  logic               go_down;

  logic               start_copy;
  logic               start_align;
  logic               align_finished;
  logic               align_req;
  logic               align_write;
  logic [8:0]         align_addr;
  logic [31:0]        align_wdata;

  logic               host_pending;
  logic [7:0]         host_addr;
  logic               host_grant;
  logic               align_grant;
  logic               read_host;
  logic               read_align;
  logic               arrive_host;
  logic               arrive_align;
  logic               sram_rd_en;
  logic               sram_wr_en;
  logic [8:0]         sram_addr;
  logic [31:0]        sram_wdata;
  logic [31:0]        sram_rdata;
  logic [31:0]        read_data;

  // start on arm, or in AUTO two fragments after a detecting window
  assign start = frag_start && armed && (state == IDLE) &&
                 (scheduled ? !skip : !auto_mode);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen <= 1'b0;
      fresh <= 1'b0;
    end else begin
      window_seen <= window_done;
      if (frag_start) begin
        fresh <= 1'b1;
      end else if (ds_valid && ds_pass == LAST_PASS && ds_index == LAST_SAMPLE) begin
        fresh <= 1'b0;
      end
    end
  end

  // A detection that finds the next fragment already swapped in starts with the swap after
  // it, one that comes before that swap skips it, so the start is always two fragments on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      scheduled <= 1'b0;
      skip <= 1'b0;
      bin_edge <= 1'b0;
      auto_load <= 1'b0;
    end else begin
      auto_load <= 1'b0;
      if (arm) begin
        armed <= 1'b1;
        scheduled <= 1'b0;
      end else if (start) begin
        armed <= 1'b0;
        scheduled <= 1'b0;
      end else if (window_seen && detect && armed && auto_mode && !scheduled) begin
        scheduled <= 1'b1;
        skip <= !(fresh || frag_start);
        bin_edge <= (cand0_bin == 3'b100);
        auto_load <= 1'b1;
      end else if (frag_start && scheduled) begin
        skip <= 1'b0;
      end
    end
  end

  assign auto_phase = cand0_phase;
  assign auto_freq = {{8{cand0_bin[2]}}, cand0_bin, 5'd0};

  // code position of P - 1 in the fragment, modulo 2^19 - 1, where adding the modulus is
  // subtracting one in 19 bits
  assign late_phase = position - 13'sd1;
  assign prep_sum = $signed({2'b00, frag_base}) + 21'(late_phase >>> 2);
  assign prep_low = prep_sum[18:0] - 19'd1;
  assign prep_high = prep_sum[18:0] + 19'd1;
  assign prep_pos = prep_sum[20] ? prep_low :
                    (prep_sum[19:0] >= MODULUS) ? prep_high : prep_sum[18:0];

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
    .chip       (chip_head)
  );

  // quarter-chip line: the generator gives P + 1, two taps behind give P and P - 1
  assign code_load = (state == LOAD);
  assign code_advance = (state == ROLL) || derot_valid;
  assign code_step = code_advance && (quarter == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter <= '0;
      chip_middle <= 1'b0;
      chip_tail <= 1'b0;
    end else if (code_load) begin
      quarter <= late_phase[1:0];
    end else if (code_advance) begin
      quarter <= quarter + 2'd1;
      chip_middle <= chip_head;
      chip_tail <= chip_middle;
    end
  end

  // samples of the wanted pass
  assign want_pass = high_pass ? 5'd3 : 5'd2;
  assign accept = ds_valid && (ds_pass == want_pass) &&
                  ((state == WAIT && ds_index == 11'd0) || state == PASS);
  assign freq_step = {freq_run[15:8] + {7'd0, high_pass}, freq_run[7:0]};

  derotator u_derotator (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (accept),
    .in_i        (ds_i),
    .in_q        (ds_q),
    .phase_clear (setup && first_fragment),
    .freq        (freq_step),
    .angle_load  (angle_load),
    .angle       (angle),
    .out_valid   (derot_valid),
    .out_i       (derot_i),
    .out_q       (derot_q),
    .cosine      (cosine),
    .sine        (sine)
  );

  symbol_accumulator u_symbols (
    .clk            (clk),
    .rst_n          (rst_n),
    .sf_log2        (sf_run),
    .sym_shift      (shift_run),
    .setup          (setup),
    .setup_position (position[10:0]),
    .setup_first    (first_fragment),
    .save           (save),
    .restore        (restore),
    .decide         (state == DRAIN && drain_count == 5'd10),
    .flush          (state == DRAIN && drain_count == 5'd10),
    .in_valid       (derot_valid),
    .in_i           (derot_i),
    .in_q           (derot_q),
    .chip_prompt    (chip_middle),
    .chip_early     (chip_head),
    .chip_late      (chip_tail),
    .word_valid     (word_valid),
    .word           (word),
    .word_slot      (word_slot),
    .busy           (symbols_busy),
    .step_up        (step_up),
    .step_down      (step_down),
    .saved_up       (saved_up),
    .saved_down     (saved_down),
    .higher_wins    (higher_wins)
  );

  // fragment sequence
  assign first_fragment = (fragment == 4'd0);
  assign trial_pass = trial_run && first_fragment;
  assign setup = (state == LOAD);
  assign save = (state == POST) && trial_pass && !high_pass;
  assign keep_higher = trial_pass && high_pass && higher_wins;
  assign restore = (state == POST) && trial_pass && high_pass && !higher_wins;
  assign go_up = restore ? saved_up : step_up;
  assign go_down = restore ? saved_down : step_down;
  assign start_copy = (state == POST) && first_fragment && !save && !keep_higher;
  assign start_align = (state == POST) && !first_fragment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prep_start <= 1'b0;
      position <= '0;
      freq_run <= '0;
      sf_run <= 4'd1;
      shift_run <= '0;
      last_fragment <= '0;
      trial_run <= 1'b0;
      high_pass <= 1'b0;
      fragment <= '0;
      rolled <= 1'b0;
      drain_count <= '0;
      sign <= 1'b0;
      frag_count <= '0;
      done <= 1'b0;
      symbols_done <= 1'b0;
    end else begin
      prep_start <= 1'b0;
      symbols_done <= 1'b0;
      if (arm) begin
        state <= IDLE;
        sign <= 1'b0;
        frag_count <= '0;
        done <= 1'b0;
      end else if (start) begin
        position <= 13'(phase);
        freq_run <= freq;
        sf_run <= (sf_log2 == 4'd0) ? 4'd1 : (sf_log2 > 4'd9) ? 4'd9 : sf_log2;
        shift_run <= sym_shift;
        last_fragment <= fragments;
        trial_run <= trial || (scheduled && bin_edge);
        high_pass <= 1'b0;
        fragment <= '0;
        sign <= 1'b0;
        frag_count <= '0;
        prep_start <= 1'b1;
        state <= PREP;
      end else begin
        case (state)
          PREP: begin
            if (!prep_start && prep_done) begin
              state <= LOAD;
            end
          end

          LOAD: begin
            rolled <= 1'b0;
            state <= ROLL;
          end

          ROLL: begin
            rolled <= 1'b1;
            if (rolled) begin
              state <= WAIT;
            end
          end

          WAIT: begin
            if (accept) begin
              state <= PASS;
            end
          end

          PASS: begin
            drain_count <= '0;
            if (accept && ds_index == LAST_SAMPLE) begin
              state <= DRAIN;
            end
          end

          // Pipeline and symbol stage are empty 11 cycles after the last sample. Then the
          // tracking sums are compared while the partial symbol is flushed into the trial
          // metric, whose comparison is ready 15 cycles later.
          DRAIN: begin
            drain_count <= drain_count + 5'd1;
            if (drain_count == 5'd24) begin
              state <= POST;
            end
          end

          POST: begin
            if (save) begin
              high_pass <= 1'b1;
              state <= LOAD;
            end else begin
              high_pass <= 1'b0;
              position <= position + (go_up ? 13'sd1 : go_down ? -13'sd1 : 13'sd0);
              if (keep_higher) begin
                freq_run <= freq_step;
                sign <= 1'b1;
              end
              state <= (first_fragment && keep_higher) ? NEXT : COMBINE;
            end
          end

          COMBINE: begin
            if (align_finished) begin
              state <= NEXT;
            end
          end

          NEXT: begin
            frag_count <= fragment + 4'd1;
            if (fragment == last_fragment) begin
              done <= 1'b1;
              symbols_done <= 1'b1;
              state <= IDLE;
            end else begin
              fragment <= fragment + 4'd1;
              state <= GAP;
            end
          end

          GAP: begin
            if (frag_start) begin
              prep_start <= 1'b1;
              state <= PREP;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  assign track_phase = position;
  assign busy = armed || (state != IDLE);

  phase_aligner u_aligner (
    .clk         (clk),
    .rst_n       (rst_n),
    .abort       (arm),
    .start_copy  (start_copy),
    .start_align (start_align),
    .last_slot   (8'((9'd1 << (4'd9 - sf_run)) - 9'd1)),
    .finished    (align_finished),
    .mem_req     (align_req),
    .mem_write   (align_write),
    .mem_addr    (align_addr),
    .mem_grant   (align_grant),
    .mem_arrive  (arrive_align),
    .mem_rdata   (read_data),
    .mem_wdata   (align_wdata),
    .cosine      (cosine),
    .sine        (sine),
    .angle_load  (angle_load),
    .angle       (angle)
  );

  // Store port: a symbol word is written in the cycle it is ready, the host read comes next
  // and the aligner takes what is left. Symbol words come at most every eight cycles and the
  // host asks once per SPI word, so neither waits more than a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_addr <= '0;
    end else if (sym_rd_req) begin
      host_pending <= 1'b1;
      host_addr <= sym_rd_addr;
    end else if (host_grant) begin
      host_pending <= 1'b0;
    end
  end

  assign host_grant = host_pending && !word_valid;
  assign align_grant = align_req && !word_valid && !host_pending;

  assign sram_rd_en = host_grant || (align_grant && !align_write);
  assign sram_wr_en = word_valid || (align_grant && align_write);
  assign sram_addr = word_valid ? {high_pass, word_slot} :
                     host_grant ? {1'b1, host_addr} : align_addr;
  assign sram_wdata = word_valid ? word : align_wdata;

  sram_1p_512x32 u_sym (
    .clk     (clk),
    .rd_en   (sram_rd_en),
    .wr_en   (sram_wr_en),
    .addr    (sram_addr),
    .wr_data (sram_wdata),
    .rd_data (sram_rdata)
  );

  // read data register at the macro pins, tagged host or aligner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_host <= 1'b0;
      read_align <= 1'b0;
      arrive_host <= 1'b0;
      arrive_align <= 1'b0;
    end else begin
      read_data <= sram_rdata;
      read_host <= host_grant;
      read_align <= align_grant && !align_write;
      arrive_host <= read_host;
      arrive_align <= read_align;
    end
  end

  assign sym_rd_valid = arrive_host;
  assign sym_rd_data = read_data;

  // checks
  symbol_write_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_valid && (state == COMBINE || state == NEXT)));
  swap_while_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !(frag_start && state != IDLE && state != GAP));
  code_ready_for_pass: assert property (@(posedge clk) disable iff (!rst_n)
    !((state == PREP || state == LOAD || state == ROLL) &&
      ds_valid && ds_pass == want_pass && ds_index == 11'd0));
  symbols_drained: assert property (@(posedge clk) disable iff (!rst_n)
    !(state == POST && symbols_busy));

endmodule
