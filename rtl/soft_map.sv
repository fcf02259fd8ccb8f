// Soft-combining map over three single-port banks, with the peak list and noise floor.
// Slice s of pass p owns bank (s + p) mod 3, so the two slices never share a bank,
// and each slice does its own read-modify-write. In the last fragment of a window
// the accumulated powers also feed the noise floor and the peak sorter, and the
// window's results are copied out once the serial multiplies are done.
module soft_map
  import peafowl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pwr0_valid,
  input  logic [15:0] pwr0_value,
  input  logic [4:0]  pwr0_lane,
  input  logic [2:0]  pwr0_bin,
  input  logic        pwr1_valid,
  input  logic [15:0] pwr1_value,
  input  logic [4:0]  pwr1_lane,
  input  logic [2:0]  pwr1_bin,
  input  logic [4:0]  map_pass,
  input  logic        map_first,
  input  logic        map_last,
  input  logic        map_current,
  input  logic [7:0]  det_ratio,
  output logic        window_done,
  output logic        res_detect,
  output logic [15:0] res_noise_floor,
  output logic [3:0]  res_valid,
  output logic [63:0] res_power,
  output logic [43:0] res_phase,
  output logic [11:0] res_bin
);

  // input registers; det_ratio is sampled by the noise floor when it starts
  logic        pwr0_valid_q;
  logic [15:0] pwr0_value_q;
  logic [4:0]  pwr0_lane_q;
  logic [2:0]  pwr0_bin_q;
  logic        pwr1_valid_q;
  logic [15:0] pwr1_value_q;
  logic [4:0]  pwr1_lane_q;
  logic [2:0]  pwr1_bin_q;
  logic [4:0]  map_pass_q;
  logic        map_first_q;
  logic        map_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr0_valid_q <= 1'b0;
      pwr0_value_q <= '0;
      pwr0_lane_q <= '0;
      pwr0_bin_q <= '0;
      pwr1_valid_q <= 1'b0;
      pwr1_value_q <= '0;
      pwr1_lane_q <= '0;
      pwr1_bin_q <= '0;
      map_pass_q <= '0;
      map_first_q <= 1'b0;
      map_last_q <= 1'b0;
    end else begin
      pwr0_valid_q <= pwr0_valid;
      pwr0_value_q <= pwr0_value;
      pwr0_lane_q <= pwr0_lane;
      pwr0_bin_q <= pwr0_bin;
      pwr1_valid_q <= pwr1_valid;
      pwr1_value_q <= pwr1_value;
      pwr1_lane_q <= pwr1_lane;
      pwr1_bin_q <= pwr1_bin;
      map_pass_q <= map_pass;
      map_first_q <= map_first;
      map_last_q <= map_last;
    end
  end

  // Bank of each slice, one-hot, with slice 1 one bank further on. The read
  // side decodes the pass at once, because the pass may come with the first
  // power. The add stage and the writes come two or more cycles later, so they
  // take a registered copy, which keeps the pass decode off the wide data
  // multiplexers.
  logic [2:0] owner0;
  logic [2:0] owner1;
  logic [2:0] owner0_q;
  logic [2:0] owner1_q;

  assign owner0 = 3'(1 << (map_pass_q % 5'd3));
  assign owner1 = {owner0[1:0], owner0[2]};
  assign owner1_q = {owner0_q[1:0], owner0_q[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner0_q <= 3'b001;
    end else begin
      owner0_q <= owner0;
    end
  end

  // slice pipelines
  logic         rd0_en;
  logic         wr0_en;
  logic [9:0]   addr0;
  logic [63:0]  data0;
  logic         acc0_valid;
  logic [15:0]  acc0_power;
  logic         peak0_valid;
  logic [15:0]  peak0_power;
  logic [2:0]   peak0_bin;
  logic [4:0]   peak0_lane;
  logic         rd1_en;
  logic         wr1_en;
  logic [9:0]   addr1;
  logic [63:0]  data1;
  logic         acc1_valid;
  logic [15:0]  acc1_power;
  logic         peak1_valid;
  logic [15:0]  peak1_power;
  logic [2:0]   peak1_bin;
  logic [4:0]   peak1_lane;
  logic [191:0] bank_q;

  map_slice #(
    .SLICE (0)
  ) u_slice_map0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pwr_valid   (pwr0_valid_q),
    .pwr_value   (pwr0_value_q),
    .pwr_lane    (pwr0_lane_q),
    .pwr_bin     (pwr0_bin_q),
    .map_pass    (map_pass_q),
    .map_first   (map_first_q),
    .bank_select (owner0_q),
    .bank_data   (bank_q),
    .rd_en       (rd0_en),
    .wr_en       (wr0_en),
    .addr        (addr0),
    .wr_data     (data0),
    .acc_valid   (acc0_valid),
    .acc_power   (acc0_power),
    .peak_valid  (peak0_valid),
    .peak_power  (peak0_power),
    .peak_bin    (peak0_bin),
    .peak_lane   (peak0_lane)
  );

  map_slice #(
    .SLICE (1)
  ) u_slice_map1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .pwr_valid   (pwr1_valid_q),
    .pwr_value   (pwr1_value_q),
    .pwr_lane    (pwr1_lane_q),
    .pwr_bin     (pwr1_bin_q),
    .map_pass    (map_pass_q),
    .map_first   (map_first_q),
    .bank_select (owner1_q),
    .bank_data   (bank_q),
    .rd_en       (rd1_en),
    .wr_en       (wr1_en),
    .addr        (addr1),
    .wr_data     (data1),
    .acc_valid   (acc1_valid),
    .acc_power   (acc1_power),
    .peak_valid  (peak1_valid),
    .peak_power  (peak1_power),
    .peak_bin    (peak1_bin),
    .peak_lane   (peak1_lane)
  );

  // bank ports
  logic [2:0]   bank_rd_en;
  logic [2:0]   bank_wr_en;
  logic [9:0]   bank_addr [3];
  logic [63:0]  bank_wr_data [3];
  logic [191:0] bank_rd_data;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bank_rd_en[k] = (owner0[k] && rd0_en) || (owner1[k] && rd1_en);
      bank_wr_en[k] = (owner0_q[k] && wr0_en) || (owner1_q[k] && wr1_en);
      bank_addr[k] = owner0[k] ? addr0 : addr1;
      bank_wr_data[k] = owner0_q[k] ? data0 : data1;
    end
  end

  sram_1p_1024x64 u_map0 (
    .clk     (clk),
    .rd_en   (bank_rd_en[0]),
    .wr_en   (bank_wr_en[0]),
    .addr    (bank_addr[0]),
    .wr_data (bank_wr_data[0]),
    .rd_data (bank_rd_data[63:0])
  );

  sram_1p_1024x64 u_map1 (
    .clk     (clk),
    .rd_en   (bank_rd_en[1]),
    .wr_en   (bank_wr_en[1]),
    .addr    (bank_addr[1]),
    .wr_data (bank_wr_data[1]),
    .rd_data (bank_rd_data[127:64])
  );

  sram_1p_1024x64 u_map2 (
    .clk     (clk),
    .rd_en   (bank_rd_en[2]),
    .wr_en   (bank_wr_en[2]),
    .addr    (bank_addr[2]),
    .wr_data (bank_wr_data[2]),
    .rd_data (bank_rd_data[191:128])
  );

  // Capture every bank output in every cycle, with nothing in front of the flops,
  // because the data arrives late. The output holds between reads, so the register does too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= '0;
    end else begin
      bank_q <= bank_rd_data;
    end
  end

  // last fragment: peak list and noise floor
  logic        last0;
  logic        last1;
  logic        nf_done;
  logic [15:0] nf_level;
  logic [19:0] nf_threshold;
  logic [3:0]  list_valid;
  logic [63:0] list_power;
  logic [43:0] list_phase;
  logic [11:0] list_bin;
  logic        window_end;

  assign window_end = map_last_q && map_pass_q == 5'(PASSES - 1);
  assign last0 = window_end && peak0_valid && peak0_lane == 5'(SLICE_LANES - 1);
  assign last1 = window_end && peak1_valid && peak1_lane == 5'(SLICE_LANES - 1);

  noise_floor u_noise_floor (
    .clk        (clk),
    .rst_n      (rst_n),
    .add0_valid (map_last_q && acc0_valid),
    .add0_power (acc0_power),
    .add1_valid (map_last_q && acc1_valid),
    .add1_power (acc1_power),
    .last0      (last0),
    .last1      (last1),
    .det_ratio  (det_ratio),
    .done       (nf_done),
    .level      (nf_level),
    .threshold  (nf_threshold)
  );

  peak_sorter u_peak_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .map_pass    (map_pass_q),
    .peak0_valid (map_last_q && peak0_valid),
    .peak0_power (peak0_power),
    .peak0_bin   (peak0_bin),
    .peak0_lane  (peak0_lane),
    .peak1_valid (map_last_q && peak1_valid),
    .peak1_power (peak1_power),
    .peak1_bin   (peak1_bin),
    .peak1_lane  (peak1_lane),
    .clear       (nf_done),
    .list_valid  (list_valid),
    .list_power  (list_power),
    .list_phase  (list_phase),
    .list_bin    (list_bin)
  );

  // window results, candidates that are not valid read as zero
  // A window whose last fragment belongs to an earlier search is dropped here, so that neither
  // the register file nor the despreader takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      res_detect <= 1'b0;
      res_noise_floor <= '0;
      res_valid <= '0;
      res_power <= '0;
      res_phase <= '0;
      res_bin <= '0;
    end else begin
      window_done <= nf_done && map_current;
      if (nf_done && map_current) begin
        res_detect <= list_valid[0] && {4'd0, list_power[15:0]} > nf_threshold;
        res_noise_floor <= nf_level;
        res_valid <= list_valid;
        for (int i = 0; i < 4; i++) begin
          res_power[16 * i +: 16] <= list_valid[i] ? list_power[16 * i +: 16] : 16'd0;
          res_phase[11 * i +: 11] <= list_valid[i] ? list_phase[11 * i +: 11] : 11'd0;
          res_bin[3 * i +: 3] <= list_valid[i] ? list_bin[3 * i +: 3] : 3'd0;
        end
      end
    end
  end

  // a bank never reads and writes in one cycle
  for (genvar k = 0; k < 3; k++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n) !(bank_rd_en[k] && bank_wr_en[k]));
  end

endmodule
