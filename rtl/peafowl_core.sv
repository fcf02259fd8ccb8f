// Core logic inside the pad ring: clocks and resets, the sample path, the two
// search slices, the map, the despreader and the host interface.
module peafowl_core
  import peafowl_pkg::*;
(
  input  logic       core_clk,
  input  logic       smp_clk,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [7:0] smp_i,
  input  logic [7:0] smp_q,
  input  logic       smp_valid,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       pkt_det,
  input  logic [4:0] gpio_in,
  output logic [4:0] gpio_out,
  output logic [4:0] gpio_oe,
  output logic [7:0] scan_out
);

  // clocks and resets
  logic smp_clk_mux;
  logic spi_sclk_mux;
  logic core_rst_n;
  logic search_rst_n;
  logic ingest_rst_n;
  logic smp_rst_n;
  logic soft_search;
  logic soft_ingest;

  clock_reset u_clock_reset (
    .core_clk     (core_clk),
    .smp_clk_pad  (smp_clk),
    .spi_sclk_pad (spi_sclk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .soft_search  (soft_search),
    .soft_ingest  (soft_ingest),
    .smp_clk      (smp_clk_mux),
    .spi_sclk     (spi_sclk_mux),
    .core_rst_n   (core_rst_n),
    .search_rst_n (search_rst_n),
    .ingest_rst_n (ingest_rst_n),
    .smp_rst_n    (smp_rst_n)
  );

  // scan enable shares the gpio[4] pad in test mode
  logic scan_en;
  logic [4:0] gpio_oe_reg;

  assign scan_en = test_mode & gpio_in[4];
  assign gpio_oe = test_mode ? 5'd0 : gpio_oe_reg;

  // The slices' scan inputs pass a kit AND gate with the scan enable, so that they stay at 0
  // in operation. The flow stitches each chain through the top's own flops after synthesis
  // and ends it on the gate's A pin (named in the flow's SCAN_CHAIN_ENDS): the slices' inputs
  // then read the same in the RTL and the final netlist whenever scan_en is low, and their
  // wires across the die don't toggle with the chain's last flop in operation.
  logic [7:0] slice_scan_in;

  sg13g2_and2_1 u_scan_gate0 (.A(smp_i[0]), .B(scan_en), .X(slice_scan_in[0]));
  sg13g2_and2_1 u_scan_gate1 (.A(smp_i[1]), .B(scan_en), .X(slice_scan_in[1]));
  sg13g2_and2_1 u_scan_gate2 (.A(smp_i[2]), .B(scan_en), .X(slice_scan_in[2]));
  sg13g2_and2_1 u_scan_gate3 (.A(smp_i[3]), .B(scan_en), .X(slice_scan_in[3]));
  sg13g2_and2_1 u_scan_gate4 (.A(smp_i[4]), .B(scan_en), .X(slice_scan_in[4]));
  sg13g2_and2_1 u_scan_gate5 (.A(smp_i[5]), .B(scan_en), .X(slice_scan_in[5]));
  sg13g2_and2_1 u_scan_gate6 (.A(smp_i[6]), .B(scan_en), .X(slice_scan_in[6]));
  sg13g2_and2_1 u_scan_gate7 (.A(smp_i[7]), .B(scan_en), .X(slice_scan_in[7]));

  // host interface
  logic [15:0] host_addr;
  logic [31:0] host_wr_data;
  logic        host_wr_valid;
  logic        host_rd_req;
  logic [31:0] host_rd_data;
  logic        read_open;

  spi_slave u_spi_slave (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_sclk_mux),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .addr      (host_addr),
    .wr_data   (host_wr_data),
    .wr_valid  (host_wr_valid),
    .rd_req    (host_rd_req),
    .rd_data   (host_rd_data),
    .read_open (read_open)
  );

  // register fields
  logic        search_en;
  logic [18:0] seed1;
  logic [18:0] seed2;
  logic [18:0] code_offset;
  logic [3:0]  window;
  logic [4:0]  power_shift;
  logic [3:0]  dc_shift;
  logic [7:0]  det_ratio;
  logic        dsp_arm;
  logic        dsp_auto;
  logic        dsp_trial;
  logic [3:0]  dsp_sf_log2;
  logic [3:0]  dsp_sym_shift;
  logic [3:0]  dsp_fragments;
  logic [10:0] dsp_phase;
  logic [15:0] dsp_freq;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic        irq_low;
  logic        result_detect;

  // unit status
  logic        searching;
  logic        fifo_overflow;
  logic [31:0] overrun_count;
  logic [7:0]  turnaround_max;
  logic [7:0]  swap_latency_max;
  logic [4:0]  min_passes;
  logic [15:0] fragments_searched;
  logic [31:0] frag_count;

  // map results
  logic        window_done;
  logic        res_detect;
  logic [15:0] res_noise_floor;
  logic [3:0]  res_valid;
  logic [63:0] res_power;
  logic [43:0] res_phase;
  logic [11:0] res_bin;

  // despreader status
  logic [12:0] track_phase;
  logic        dsp_sign;
  logic [3:0]  dsp_frag_count;
  logic        dsp_done;
  logic        dsp_busy;
  logic        auto_load;
  logic [10:0] auto_phase;
  logic [15:0] auto_freq;
  logic        symbols_done;
  logic        sym_rd_req;
  logic [7:0]  sym_rd_addr;
  logic        sym_rd_valid;
  logic [31:0] sym_rd_data;

  logic        search_start;
  logic        seq_idle;
  logic        map_current;

  reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .addr               (host_addr),
    .wr_data            (host_wr_data),
    .wr_valid           (host_wr_valid),
    .rd_req             (host_rd_req),
    .rd_data            (host_rd_data),
    .read_open          (read_open),
    .search_en          (search_en),
    .search_restart     (search_start),
    .soft_search        (soft_search),
    .soft_ingest        (soft_ingest),
    .seed1              (seed1),
    .seed2              (seed2),
    .code_offset        (code_offset),
    .window             (window),
    .power_shift        (power_shift),
    .dc_shift           (dc_shift),
    .det_ratio          (det_ratio),
    .searching          (searching),
    .fifo_overflow      (fifo_overflow),
    .overrun_count      (overrun_count),
    .turnaround_max     (turnaround_max),
    .swap_latency_max   (swap_latency_max),
    .min_passes         (min_passes),
    .fragments_searched (fragments_searched),
    .fragment_count     (frag_count),
    .window_done        (window_done),
    .res_detect         (res_detect),
    .res_noise_floor    (res_noise_floor),
    .res_valid          (res_valid),
    .res_power          (res_power),
    .res_phase          (res_phase),
    .res_bin            (res_bin),
    .arm                (dsp_arm),
    .auto_mode          (dsp_auto),
    .trial              (dsp_trial),
    .sf_log2            (dsp_sf_log2),
    .sym_shift          (dsp_sym_shift),
    .fragments          (dsp_fragments),
    .phase              (dsp_phase),
    .freq               (dsp_freq),
    .track_phase        (track_phase),
    .sign               (dsp_sign),
    .frag_count         (dsp_frag_count),
    .done               (dsp_done),
    .busy               (dsp_busy),
    .auto_load          (auto_load),
    .auto_phase         (auto_phase),
    .auto_freq          (auto_freq),
    .symbols_done       (symbols_done),
    .sym_rd_req         (sym_rd_req),
    .sym_rd_addr        (sym_rd_addr),
    .sym_rd_valid       (sym_rd_valid),
    .sym_rd_data        (sym_rd_data),
    .irq_status         (irq_status),
    .irq_enable         (irq_enable),
    .irq_low            (irq_low),
    .result_detect      (result_detect),
    .gpio_in            (gpio_in),
    .gpio_out           (gpio_out),
    .gpio_oe            (gpio_oe_reg)
  );

  irq_ctrl u_irq_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .irq_status    (irq_status),
    .irq_enable    (irq_enable),
    .irq_low       (irq_low),
    .result_detect (result_detect),
    .irq_pin       (irq),
    .pkt_det       (pkt_det)
  );

  // sample path
  logic       sample_valid;
  logic [7:0] sample_i;
  logic [7:0] sample_q;

  ingest u_ingest (
    .smp_clk       (smp_clk_mux),
    .smp_rst_n     (smp_rst_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .clk           (core_clk),
    .rst_n         (ingest_rst_n),
    .dc_shift      (dc_shift),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .fifo_overflow (fifo_overflow)
  );

  logic        seq_ready;
  logic        buf_rd_en;
  logic [9:0]  buf_rd_addr;
  logic [31:0] buf_rd_data;
  logic        frag_swap;
  logic        frag_lost;

  fragment_buffer u_fragment_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .ingest_rst_n  (ingest_rst_n),
    .search_rst_n  (search_rst_n),
    .search_en     (search_en),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .seq_ready     (seq_ready),
    .seq_idle      (seq_idle),
    .rd_en         (buf_rd_en),
    .rd_addr       (buf_rd_addr),
    .rd_data       (buf_rd_data),
    .search_start  (search_start),
    .frag_swap     (frag_swap),
    .frag_lost     (frag_lost),
    .frag_count    (frag_count),
    .overrun_count (overrun_count)
  );

  // search sequencing
  logic [7:0] slice0_sample_i;
  logic [7:0] slice0_sample_q;
  logic       slice0_sample_valid;
  logic       slice0_pass_start;
  logic       slice0_block_end;
  logic       slice0_pass_last;
  logic       slice0_code;
  logic [7:0] slice1_sample_i;
  logic [7:0] slice1_sample_q;
  logic       slice1_sample_valid;
  logic       slice1_pass_start;
  logic       slice1_block_end;
  logic       slice1_pass_last;
  logic [4:0] slice_power_shift;
  logic [4:0] map_pass;
  logic       map_first;
  logic       map_last;
  logic        ds_valid;
  logic [7:0]  ds_i;
  logic [7:0]  ds_q;
  logic [10:0] ds_index;
  logic [4:0]  ds_pass;
  logic        frag_start;
  logic [18:0] frag_base;

  search_seq u_search_seq (
    .clk                 (core_clk),
    .rst_n               (search_rst_n),
    .seed1               (seed1),
    .seed2               (seed2),
    .code_offset         (code_offset),
    .window              (window),
    .power_shift         (power_shift),
    .search_start        (search_start),
    .frag_swap           (frag_swap),
    .frag_lost           (frag_lost),
    .frag_count          (frag_count),
    .seq_ready           (seq_ready),
    .seq_idle            (seq_idle),
    .rd_en               (buf_rd_en),
    .rd_addr             (buf_rd_addr),
    .rd_data             (buf_rd_data),
    .slice0_sample_i     (slice0_sample_i),
    .slice0_sample_q     (slice0_sample_q),
    .slice0_sample_valid (slice0_sample_valid),
    .slice0_pass_start   (slice0_pass_start),
    .slice0_block_end    (slice0_block_end),
    .slice0_pass_last    (slice0_pass_last),
    .slice0_code         (slice0_code),
    .slice1_sample_i     (slice1_sample_i),
    .slice1_sample_q     (slice1_sample_q),
    .slice1_sample_valid (slice1_sample_valid),
    .slice1_pass_start   (slice1_pass_start),
    .slice1_block_end    (slice1_block_end),
    .slice1_pass_last    (slice1_pass_last),
    .slice_power_shift   (slice_power_shift),
    .map_pass            (map_pass),
    .map_first           (map_first),
    .map_last            (map_last),
    .map_current         (map_current),
    .ds_valid            (ds_valid),
    .ds_i                (ds_i),
    .ds_q                (ds_q),
    .ds_index            (ds_index),
    .ds_pass             (ds_pass),
    .frag_start          (frag_start),
    .frag_base           (frag_base),
    .searching           (searching),
    .turnaround_max      (turnaround_max),
    .swap_latency_max    (swap_latency_max),
    .min_passes          (min_passes),
    .fragments_searched  (fragments_searched)
  );

  // search slices, code line from slice 0 into slice 1
  logic        slice0_code_out;
  logic        slice1_code_out;
  logic        pwr0_valid;
  logic [15:0] pwr0_value;
  logic [4:0]  pwr0_lane;
  logic [2:0]  pwr0_bin;
  logic        pwr1_valid;
  logic [15:0] pwr1_value;
  logic [4:0]  pwr1_lane;
  logic [2:0]  pwr1_bin;

  search_slice u_slice0 (
    .clk              (core_clk),
    .rst_n            (search_rst_n),
    .seq_sample_i     (slice0_sample_i),
    .seq_sample_q     (slice0_sample_q),
    .seq_sample_valid (slice0_sample_valid),
    .seq_pass_start   (slice0_pass_start),
    .seq_block_end    (slice0_block_end),
    .seq_pass_last    (slice0_pass_last),
    .seq_power_shift  (slice_power_shift),
    .code_in          (slice0_code),
    .code_out         (slice0_code_out),
    .pwr_valid        (pwr0_valid),
    .pwr_value        (pwr0_value),
    .pwr_lane         (pwr0_lane),
    .pwr_bin          (pwr0_bin),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  search_slice u_slice1 (
    .clk              (core_clk),
    .rst_n            (search_rst_n),
    .seq_sample_i     (slice1_sample_i),
    .seq_sample_q     (slice1_sample_q),
    .seq_sample_valid (slice1_sample_valid),
    .seq_pass_start   (slice1_pass_start),
    .seq_block_end    (slice1_block_end),
    .seq_pass_last    (slice1_pass_last),
    .seq_power_shift  (slice_power_shift),
    .code_in          (slice0_code_out),
    .code_out         (slice1_code_out),
    .pwr_valid        (pwr1_valid),
    .pwr_value        (pwr1_value),
    .pwr_lane         (pwr1_lane),
    .pwr_bin          (pwr1_bin),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  // soft-combining map
  soft_map u_soft_map (
    .clk             (core_clk),
    .rst_n           (search_rst_n),
    .pwr0_valid      (pwr0_valid),
    .pwr0_value      (pwr0_value),
    .pwr0_lane       (pwr0_lane),
    .pwr0_bin        (pwr0_bin),
    .pwr1_valid      (pwr1_valid),
    .pwr1_value      (pwr1_value),
    .pwr1_lane       (pwr1_lane),
    .pwr1_bin        (pwr1_bin),
    .map_pass        (map_pass),
    .map_first       (map_first),
    .map_last        (map_last),
    .map_current     (map_current),
    .det_ratio       (det_ratio),
    .window_done     (window_done),
    .res_detect      (res_detect),
    .res_noise_floor (res_noise_floor),
    .res_valid       (res_valid),
    .res_power       (res_power),
    .res_phase       (res_phase),
    .res_bin         (res_bin)
  );

  // despreader
  despreader u_despreader (
    .clk          (core_clk),
    .rst_n        (search_rst_n),
    .seed1        (seed1),
    .seed2        (seed2),
    .ds_valid     (ds_valid),
    .ds_i         (ds_i),
    .ds_q         (ds_q),
    .ds_index     (ds_index),
    .ds_pass      (ds_pass),
    .frag_start   (frag_start),
    .frag_base    (frag_base),
    .arm          (dsp_arm),
    .auto_mode    (dsp_auto),
    .trial        (dsp_trial),
    .sf_log2      (dsp_sf_log2),
    .sym_shift    (dsp_sym_shift),
    .fragments    (dsp_fragments),
    .phase        (dsp_phase),
    .freq         (dsp_freq),
    .window_done  (window_done),
    .detect       (res_detect),
    .cand0_phase  (res_phase[10:0]),
    .cand0_bin    (res_bin[2:0]),
    .sym_rd_req   (sym_rd_req),
    .sym_rd_addr  (sym_rd_addr),
    .sym_rd_valid (sym_rd_valid),
    .sym_rd_data  (sym_rd_data),
    .track_phase  (track_phase),
    .sign         (dsp_sign),
    .frag_count   (dsp_frag_count),
    .done         (dsp_done),
    .busy         (dsp_busy),
    .auto_load    (auto_load),
    .auto_phase   (auto_phase),
    .auto_freq    (auto_freq),
    .symbols_done (symbols_done)
  );

endmodule
