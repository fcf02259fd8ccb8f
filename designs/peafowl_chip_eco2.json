{
  "top": "peafowl_chip",
  "files": [
    "build/eco2/src/rtl/peafowl_pkg.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_reset.sv",
    "build/eco2/src/rtl/code_gen.sv",
    "build/eco2/src/rtl/code_jump.sv",
    "build/eco2/src/rtl/dc_remover.sv",
    "build/eco2/src/rtl/derotator.sv",
    "build/eco2/src/rtl/despreader.sv",
    "build/eco2/src/rtl/fragment_buffer.sv",
    "build/eco2/src/rtl/ingest.sv",
    "build/eco2/src/rtl/irq_ctrl.sv",
    "build/eco2/src/rtl/map_slice.sv",
    "build/eco2/src/rtl/noise_floor.sv",
    "build/eco2/src/rtl/pad_in.sv",
    "build/eco2/src/rtl/pad_inout.sv",
    "build/eco2/src/rtl/pad_iovdd.sv",
    "build/eco2/src/rtl/pad_iovss.sv",
    "build/eco2/src/rtl/pad_out.sv",
    "build/eco2/src/rtl/pad_vdd.sv",
    "build/eco2/src/rtl/pad_vss.sv",
    "build/eco2/src/rtl/peafowl_chip.sv",
    "build/eco2/src/rtl/peafowl_core.sv",
    "build/eco2/src/rtl/peak_sorter.sv",
    "build/eco2/src/rtl/phase_aligner.sv",
    "build/eco2/src/rtl/reg_file.sv",
    "build/eco2/src/rtl/sample_fifo.sv",
    "build/eco2/src/rtl/search_seq.sv",
    "build/eco2/src/rtl/search_slice.sv",
    "build/eco2/src/rtl/slice_combiner.sv",
    "build/eco2/src/rtl/slice_lane.sv",
    "build/eco2/src/rtl/slice_power.sv",
    "build/eco2/src/rtl/soft_map.sv",
    "build/eco2/src/rtl/spi_slave.sv",
    "build/eco2/src/rtl/sram_1p_1024x32.sv",
    "build/eco2/src/rtl/sram_1p_1024x64.sv",
    "build/eco2/src/rtl/sram_1p_512x32.sv",
    "build/eco2/src/rtl/sram_2p_256x32.sv",
    "build/eco2/src/rtl/symbol_accumulator.sv",
    "build/eco2/src/rtl/sync_2ff.sv"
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
      "build/eco2/src/tb/peafowl_spi_host.sv",
      "build/eco2/src/tb/peafowl_sample_source.sv",
      "build/eco2/src/tb/peafowl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=residual",
      "+test=tracking",
      "+test=spi",
      "+test=fastclock",
      "+test=fullscale",
      "+test=bins",
      "+test=two_tx",
      "+test=symalign",
      "+test=packet +pkt_hold",
      "+test=irq_low"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/peafowl",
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
