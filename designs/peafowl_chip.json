{
  "top": "peafowl_chip",
  "files": [
    "rtl/peafowl_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/code_gen.sv",
    "rtl/code_jump.sv",
    "rtl/dc_remover.sv",
    "rtl/derotator.sv",
    "rtl/despreader.sv",
    "rtl/fragment_buffer.sv",
    "rtl/ingest.sv",
    "rtl/irq_ctrl.sv",
    "rtl/map_slice.sv",
    "rtl/noise_floor.sv",
    "rtl/pad_in.sv",
    "rtl/pad_inout.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/peafowl_chip.sv",
    "rtl/peafowl_core.sv",
    "rtl/peak_sorter.sv",
    "rtl/phase_aligner.sv",
    "rtl/reg_file.sv",
    "rtl/sample_fifo.sv",
    "rtl/search_seq.sv",
    "rtl/search_slice.sv",
    "rtl/slice_combiner.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_power.sv",
    "rtl/soft_map.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/symbol_accumulator.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "smp_clk",
      "period_ns": 250,
      "target_ns": 250
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "peafowl_tb",
    "files": [
      "tb/peafowl_spi_host.sv",
      "tb/peafowl_sample_source.sv",
      "tb/peafowl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +soft_search",
      "+test=residual",
      "+test=tracking",
      "+test=spi +burst_windows",
      "+test=fastclock",
      "+test=fullscale",
      "+test=bins +sign_trial +trial_diagonal",
      "+test=two_tx +restart +double_restart",
      "+test=symalign",
      "+test=packet +pkt_hold",
      "+test=irq_low"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/peafowl",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "search_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/peafowl_chip/config.mk",
    "sdc": [
      "constraints/peafowl_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}