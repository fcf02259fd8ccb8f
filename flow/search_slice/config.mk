# search_slice, hardened partition
export PEAFOWL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR := $(PEAFOWL_ROOT)/flow
SLICE_DIR := $(FLOW_DIR)/search_slice

export DESIGN_NAME = search_slice
export DESIGN_NICKNAME = search_slice
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 4

# sources
SLICE_RTL ?= $(shell $(FLOW_DIR)/rtl_files.py $(PEAFOWL_ROOT) search_slice)
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(SLICE_DIR)/flow.sdc
export FLOW_SDC = $(SLICE_DIR)/flow.sdc

# bin store macro
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STORE = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS += $(SRAM_DIR)/lef/$(STORE).lef
export ADDITIONAL_GDS += $(SRAM_DIR)/gds/$(STORE).gds
export ADDITIONAL_LIBS += $(SRAM_DIR)/lib/$(STORE)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS += $(SRAM_DIR)/lib/$(STORE)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS += $(SRAM_DIR)/lib/$(STORE)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_DIR)/lib/$(STORE)_fast_1p32V_m55C.lib

# corners
# The flow repairs at both ends, and synthesis maps at the typical corner.
export CORNERS = slow fast

# synthesis
export SYNTH_HIERARCHICAL = 0
# abc maps for area (common/synth_area_map.tcl); repair after placement takes the paths
# that need speed.
export SYNTH_SCRIPT = $(FLOW_DIR)/common/synth_area_map.tcl
# The script and target that these two choose no longer reach abc.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export DONT_USE_CELLS += sg13g2_IOPad*

# floorplan
export DIE_AREA = 0 0 860 696
export CORE_AREA = 10.08 11.34 849.6 684.18
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macro_place.tcl
export MACRO_KEEPOUT = 20
export TAPCELL_TCL = $(FLOW_DIR)/common/cut_rows.tcl
export PDN_TCL = $(SLICE_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(SLICE_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_CHAIN_STARTS = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_CHAIN_ENDS = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SCAN_ENABLE = scan_en
export SCAN_AVOID_END = *meta*
# Spare-cell clusters after global placement, one for every 1,000 logic cells, 225 um apart
# at most (specification, Spare cells)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/spare_cells.tcl
export SPARE_PITCH = 225
export SPARE_CLUSTERS = 11
export POST_RESIZE_TCL = $(FLOW_DIR)/common/post_resize.tcl

# clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# repair_design aims 20% under each slew limit. With the area mapping, a store address
# (A_ADDR[6], on a buf_1 fanout buffer) came out at 0.618 ns in sign-off's extraction at
# maximum RC against the SRAM's 0.5952 ns, a net that the repair at global routing left
# alone; the slice has no repair on its routed wires.
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/pre_global_route.tcl
# The kit's decap cells break M1.b, so only plain fill goes into the rows.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
