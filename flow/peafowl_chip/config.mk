# peafowl_chip, top level with the pad ring and two hardened slices
export PEAFOWL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PEAFOWL_ROOT)/flow
CHIP_DIR := $(FLOW_DIR)/peafowl_chip

export DESIGN_NAME = peafowl_chip
export DESIGN_NICKNAME = peafowl_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# sources
CHIP_RTL ?= $(shell $(FLOW_DIR)/rtl_files.py $(PEAFOWL_ROOT) peafowl_chip search_slice)
export VERILOG_FILES = $(CHIP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(CHIP_DIR)/flow.sdc
export FLOW_SDC = $(CHIP_DIR)/flow.sdc

# hardened slices, from the slice's own run
# rtl_files.py leaves the slice's own sources out, and slang takes the slice from its Liberty
# view as a black box.
SLICE_RESULTS ?= $(PEAFOWL_ROOT)/build/flow/search_slice/results/ihp-sg13g2/search_slice/base
export SYNTH_BLACKBOXES = search_slice
export ADDITIONAL_LEFS += $(SLICE_RESULTS)/search_slice.lef
export ADDITIONAL_TYP_LIBS += $(SLICE_RESULTS)/search_slice_typ.lib
export ADDITIONAL_SLOW_LIBS += $(SLICE_RESULTS)/search_slice_slow.lib
export ADDITIONAL_FAST_LIBS += $(SLICE_RESULTS)/search_slice_fast.lib
export ADDITIONAL_GDS += $(SLICE_RESULTS)/6_final_filled.gds

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
	$(SLICE_RESULTS)/search_slice_typ.lib
export ADDITIONAL_TYP_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# corners
export CORNERS = slow fast

# synthesis
# Pads stay out of reach of ABC and the resizer, which would otherwise use input pads as
# buffers.
export SYNTH_HIERARCHICAL = 0
# abc keeps the flow's delay mapping (map -B 0.9) but not its buffering and sizing after it
# (synth_map.tcl, abc_map.script); the flow removes abc's buffers at the floorplan anyway, and
# repair after placement sizes on real wires. With the sign trial's 16 x 16 multiplier as
# abc's longest path, abc's buffering and sizing grew the top's cells by about 60,000 um2
# over the whole design, to 54.59% flat utilization on the fixed core; without them the top
# is at 52.94%. The slice's area mapping gave 52.63%, but in run q the aligner's adder was
# placed on both sides of slice 0, and the ECO started 1.03 ns short of setup
# (runs/2026-12-28_abc_buffering.rst).
export SYNTH_SCRIPT = $(CHIP_DIR)/synth_map.tcl
# ABC_AREA picks the script that synth_map.tcl replaces; the target still reaches abc.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
export DIE_AREA = 0 0 2694 2694
export CORE_AREA = 350.4 351.54 2343.36 2343.6
export FOOTPRINT_TCL = $(CHIP_DIR)/pads.tcl
export PADS_FILE = $(FLOW_DIR)/peafowl_chip.pads
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_DIR)/macro_place.tcl
export MACRO_KEEPOUT = 40
export TAPCELL_TCL = $(FLOW_DIR)/common/cut_rows.tcl
export PDN_TCL = $(CHIP_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHIP_DIR)/pad_straps.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The pads place every port, so ORFS skips the placement without ports, and the chains are
# stitched after the full global placement instead.
export POST_GLOBAL_PLACE_TCL = $(CHIP_DIR)/post_global_place.tcl
export SCAN_CHAINS = 8
# Chain k enters on smp_i[k], runs through the top's own flops, ends on the A pin of the AND
# gate (u_scan_gate k) ahead of its slice's scan input, and then runs through the slice,
# whose scan output the RTL already takes to the smp_q[k] pad.
export SCAN_ENABLE = u_core.scan_en
export SCAN_CHAIN_STARTS = smp_i[0] smp_i[1] smp_i[2] smp_i[3] smp_i[4] smp_i[5] smp_i[6] smp_i[7]
export SCAN_CHAIN_ENDS = u_core.u_scan_gate0/A u_core.u_scan_gate1/A u_core.u_scan_gate2/A \
	u_core.u_scan_gate3/A u_core.u_scan_gate4/A u_core.u_scan_gate5/A u_core.u_scan_gate6/A \
	u_core.u_scan_gate7/A
export SCAN_AVOID_END = *meta*
export SCAN_END_AVOID_CLOCKS = u_core.u_clock_reset.u_smp_clk_mux.u_mux/X \
	u_core.u_clock_reset.u_spi_sclk_mux.u_mux/X
export SCAN_HEAD_CLOCK = u_core.u_clock_reset.u_smp_clk_mux.u_mux/X
# Spare-cell clusters after the chains, one for every 1,000 logic cells, 225 um apart at most
# (specification, Spare cells)
export SPARE_PITCH = 225
export SPARE_CLUSTERS = 24
export POST_RESIZE_TCL = $(CHIP_DIR)/post_resize.tcl
# repair_design can drop a wire buffer over a north-row SRAM, just over 100 rows from the
# nearest free row, so legalization may move cells twice the default distance.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 200}

# clock tree and repair
# The trunk and quadrant taps are placed by hand ahead of CTS, which then builds only the
# leaves under the taps and the two muxed clocks. CTS_ARGS replaces CTS_CLUSTER_SIZE and
# CTS_BUF_DISTANCE, so clusters of 8 (the Liberty fanout limit) are named here again.
export PRE_CTS_TCL = $(CHIP_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 300 \
	-clk_nets {clk_ne_clk clk_nw_clk clk_se_clk clk_sw_clk u_core.spi_sclk_mux u_core.smp_clk_mux}
export POST_CTS_CLOCK_TCL = $(CHIP_DIR)/post_cts_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# routing
export PRE_GLOBAL_ROUTE_TCL = $(CHIP_DIR)/pre_global_route.tcl

# fill
# Decap cells break M1.b on this kit, so the rows take plain fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
