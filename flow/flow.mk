# Physical flow of both levels, included by the project's Makefile
#
#   make slice-place          search_slice through detailed placement
#   make chip-floorplan       peafowl_chip through the floorplan
#   make slice-abstract       the slice's LEF and one Liberty view per corner
#   make slice-clean          drop the slice's build
#   make slice-check          floorplan and scan checks on the placed slice
#   make chip-check           the same on the placed top, and the pad order
#   make slice-image          picture of the placed slice (chip-image for the top)
#   make slice-filled         the slice's final GDS with its own density fill
#   make chip-sealed          the top's final GDS with seal ring and density fill
#
# Any ORFS target may follow the prefix (synth, floorplan, place, cts, grt, route, finish,
# or a do- step such as do-3_5_place_dp). The RTL lists come from designs/NAME.json when
# it exists, else from rtl/*.sv.

PEAFOWL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4

slice_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
	DESIGN_CONFIG=$(PEAFOWL_ROOT)/flow/search_slice/config.mk \
	WORK_HOME=$(PEAFOWL_ROOT)/build/flow/search_slice
chip_flow = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_THREADS) \
	DESIGN_CONFIG=$(PEAFOWL_ROOT)/flow/peafowl_chip/config.mk \
	WORK_HOME=$(PEAFOWL_ROOT)/build/flow/peafowl_chip

SLICE_RESULTS = $(PEAFOWL_ROOT)/build/flow/search_slice/results/ihp-sg13g2/search_slice/base
CHIP_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/base
# The ECO is a variant of its own; CHIP_ECO_VARIANT names another, to run one beside it.
CHIP_ECO_VARIANT ?= eco
CHIP_ECO_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/$(CHIP_ECO_VARIANT)
# The setup fix on the ECO's routed top (chip-eco-fix) writes the final top, which is sealed and
# which sign-off, the flat checks, the scan check and the hand-off read.
CHIP_FIX_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco_fix
CHECK_STAGE ?= 3_place
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SLICE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
CHIP_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	$(foreach sram,1024x32 1024x64 512x32,$(SRAM_LEF)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef) \
	$(abspath $(SLICE_RESULTS))/search_slice.lef

.PHONY: slice-abstract slice-clean chip-clean slice-check chip-check slice-image chip-image chip-sealed

# Timing views are written one corner a session: with several corners loaded, the fast
# view would get the slow clock-to-output and hide hold misses at the top.
# scripts/view_corners.py then fails the target unless every delay table of the three views
# is ordered fast < typ < slow at each point.
# ABSTRACT_SOURCE picks the stage (6_final by default, 4_cts to start the top early).
# The views are written from a copy of its SDC without set_driving_cell: write_timing_model
# counts the clock port's driver into every arc (0.21 ns of clk to code_out at slow), and the
# top adds its own.
# A routed stage is extracted again at sign-off's RC corners (scripts/slice_extract.tcl), and
# each view reads its own SPEF: max RC for slow, min RC for fast, nominal for typ.
# Each view is written at the edge that the top's clock buffer gives the slice's clk pin at
# that corner (SLICE_CLOCK_SLEW_CORNER, ns), since that edge moves every clock-to-output arc.
# The values are the top's routed edges, the same at both slices (make clock-tree).
# Each data input is written at the edge of the buf_4 that the top places beside that pin
# (flow/peafowl_chip/input_beside.tcl), SLICE_INPUT_SLEW_CORNER (ns), since that edge moves
# the input's setup and hold inside the slice.
# write_timing_model drops the SDC's derate. Sign-off derates the view's arcs but not its
# setup and hold values, so scripts/view_derate.tcl measures what the derate takes from each
# input's slack and scripts/view_derate.py adds it to the view (search_slice_CORNER.derate.tsv).
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_VIEWS = $(firstword $(subst _, ,$(ABSTRACT_SOURCE)))_views
SLICE_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
SLICE_CLOCK_SLEW_slow ?= 0.069
SLICE_CLOCK_SLEW_typ ?= 0.039
SLICE_CLOCK_SLEW_fast ?= 0.023
SLICE_INPUT_SLEW_slow ?= 0.060
SLICE_INPUT_SLEW_typ ?= 0.035
SLICE_INPUT_SLEW_fast ?= 0.025

slice-abstract:
	test -f $(SLICE_RESULTS)/$(ABSTRACT_SOURCE).odb
	ln -sf $(ABSTRACT_SOURCE).odb $(SLICE_RESULTS)/$(ABSTRACT_VIEWS).odb
	rm -f $(SLICE_RESULTS)/$(ABSTRACT_VIEWS).spef $(SLICE_RESULTS)/$(ABSTRACT_VIEWS)_*.spef
	if [ -f $(SLICE_RESULTS)/$(ABSTRACT_SOURCE).spef ]; then \
	  EXTRACT_DB=$(SLICE_RESULTS)/$(ABSTRACT_SOURCE).odb EXTRACT_OUT=$(SLICE_RESULTS)/$(ABSTRACT_VIEWS) \
	  EXTRACT_RULES=$(SLICE_RCX_RULES) openroad -no_splash -threads $(FLOW_THREADS) -exit \
	  $(PEAFOWL_ROOT)/scripts/slice_extract.tcl > $(subst /results/,/logs/,$(SLICE_RESULTS))/$(ABSTRACT_VIEWS)_extract.log 2>&1 \
	  || { tail $(subst /results/,/logs/,$(SLICE_RESULTS))/$(ABSTRACT_VIEWS)_extract.log; exit 1; }; \
	fi
	for view in fast:$(SLICE_CLOCK_SLEW_fast):$(SLICE_INPUT_SLEW_fast) typ:$(SLICE_CLOCK_SLEW_typ):$(SLICE_INPUT_SLEW_typ) \
	    slow:$(SLICE_CLOCK_SLEW_slow):$(SLICE_INPUT_SLEW_slow); do \
	  corner=$${view%%:*}; slews=$${view#*:}; spef=; \
	  { grep -v '^set_driving_cell' $(SLICE_RESULTS)/$(ABSTRACT_SOURCE).sdc; \
	    echo "set_input_transition $${slews#*:} [all_inputs -no_clocks]"; \
	    echo "set_input_transition $${slews%%:*} [get_ports clk]"; } > $(SLICE_RESULTS)/$(ABSTRACT_VIEWS).sdc; \
	  if [ -f $(SLICE_RESULTS)/$(ABSTRACT_VIEWS)_$$corner.spef ]; then \
	    spef=$(SLICE_RESULTS)/$(ABSTRACT_VIEWS)_$$corner.spef; \
	    ln -sf $(ABSTRACT_VIEWS)_$$corner.spef $(SLICE_RESULTS)/$(ABSTRACT_VIEWS).spef; fi; \
	  $(slice_flow) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_VIEWS) CORNERS=$$corner || exit 1; \
	  VIEW_DB=$(SLICE_RESULTS)/$(ABSTRACT_VIEWS).odb VIEW_SDC=$(SLICE_RESULTS)/$(ABSTRACT_VIEWS).sdc VIEW_SPEF=$$spef \
	  VIEW_CORNER=$$corner VIEW_TABLE=$(SLICE_RESULTS)/search_slice_$$corner.derate.tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit $(PEAFOWL_ROOT)/scripts/view_derate.tcl \
	  > $(subst /results/,/logs/,$(SLICE_RESULTS))/$(ABSTRACT_VIEWS)_derate_$$corner.log 2>&1 \
	  || { tail $(subst /results/,/logs/,$(SLICE_RESULTS))/$(ABSTRACT_VIEWS)_derate_$$corner.log; exit 1; }; \
	  python3 $(PEAFOWL_ROOT)/scripts/view_derate.py $(SLICE_RESULTS)/search_slice_$$corner.lib \
	    $(SLICE_RESULTS)/search_slice_$$corner.derate.tsv || exit 1; \
	done
	python3 $(PEAFOWL_ROOT)/scripts/view_corners.py $(SLICE_RESULTS)/search_slice_fast.lib \
	  $(SLICE_RESULTS)/search_slice_typ.lib $(SLICE_RESULTS)/search_slice_slow.lib

slice-check:
	python3 $(PEAFOWL_ROOT)/scripts/check_floorplan.py $(PEAFOWL_ROOT)/flow/search_slice/config.mk \
	  $(SLICE_RESULTS)/$(CHECK_STAGE).odb

chip-check:
	python3 $(PEAFOWL_ROOT)/scripts/check_pad_order.py $(PEAFOWL_ROOT)/flow/peafowl_chip.pads \
	  $(CHIP_RESULTS)/$(CHECK_STAGE).odb
	python3 $(PEAFOWL_ROOT)/scripts/check_floorplan.py $(PEAFOWL_ROOT)/flow/peafowl_chip/config.mk \
	  $(CHIP_RESULTS)/$(CHECK_STAGE).odb --block search_slice=$(SLICE_RESULTS)/$(CHECK_STAGE).odb

# pictures go to build/flow/LEVEL/images/STAGE.png
slice-image:
	mkdir -p $(PEAFOWL_ROOT)/build/flow/search_slice/images
	DEF_DB=$(SLICE_RESULTS)/$(CHECK_STAGE).odb DEF_OUT=$(SLICE_RESULTS)/$(CHECK_STAGE).def \
	  openroad -no_init -exit $(PEAFOWL_ROOT)/scripts/odb_to_def.tcl
	klayout -zz -r $(PEAFOWL_ROOT)/scripts/layout_image.py -rd def_file=$(SLICE_RESULTS)/$(CHECK_STAGE).def \
	  -rd lefs="$(SLICE_LEFS)" -rd png=$(realpath $(PEAFOWL_ROOT)/build)/flow/search_slice/images/$(CHECK_STAGE).png

chip-image:
	mkdir -p $(PEAFOWL_ROOT)/build/flow/peafowl_chip/images
	DEF_DB=$(CHIP_RESULTS)/$(CHECK_STAGE).odb DEF_OUT=$(CHIP_RESULTS)/$(CHECK_STAGE).def \
	  openroad -no_init -exit $(PEAFOWL_ROOT)/scripts/odb_to_def.tcl
	klayout -zz -r $(PEAFOWL_ROOT)/scripts/layout_image.py -rd def_file=$(CHIP_RESULTS)/$(CHECK_STAGE).def \
	  -rd lefs="$(CHIP_LEFS)" -rd png=$(realpath $(PEAFOWL_ROOT)/build)/flow/peafowl_chip/images/$(CHECK_STAGE).png

# The slice brings its own density fill, drawn in its top cell 5 um inside its outline, on
# every layer but TopMetal2, which the top's grid and fill cross. Its sign-off and the top's
# GDS read this filled GDS (the top's GDS step stops without it).
.PHONY: slice-filled
slice-filled: $(SLICE_RESULTS)/6_final_filled.gds

$(SLICE_RESULTS)/6_final_filled.gds: $(SLICE_RESULTS)/6_final.gds $(PEAFOWL_ROOT)/scripts/chip_fill.py
	python3 $(PEAFOWL_ROOT)/scripts/chip_fill.py --block --skip TopMetal2 --prefix SLICE_FILL_ \
	  $< $(SLICE_RESULTS)/6_final_filling.gds
	mv $(SLICE_RESULTS)/6_final_filling.gds $@

# Seal ring and fill, added to the top cell of the final GDS
# The ring goes in first, since the fill is drawn inside it. Fill keeps off the outline of
# every macro and pad on the layers that it draws, so the slices bring their own fill
# (slice-filled). CHIP_FILL_OVER = search_slice would let the top's metal fill into the
# slices: sign-off's check of the slice's wiring against that fill then finds cut pieces
# under the minimum area (M2.d to M5.d).
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CHIP_DIE = 2694
CHIP_FILL_OVER ?=
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz

# The sealed GDS is made from the setup fix's result, the final top, which sign-off reads.
chip-sealed: $(CHIP_FIX_RESULTS)/6_final_sealed.gds

$(CHIP_FIX_RESULTS)/6_final_sealed.gds: $(CHIP_FIX_RESULTS)/6_final.gds $(PEAFOWL_ROOT)/scripts/chip_fill.py
	$(kit_klayout) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	  -rd input=$< -rd output=$(CHIP_FIX_RESULTS)/6_final_ring.gds
	python3 $(PEAFOWL_ROOT)/scripts/chip_fill.py $(foreach cell,$(CHIP_FILL_OVER),--fill-over $(cell)) \
	  $(CHIP_FIX_RESULTS)/6_final_ring.gds $(CHIP_FIX_RESULTS)/6_final_filled.gds
	python3 $(PEAFOWL_ROOT)/scripts/check_sealed_gds.py $< $(CHIP_FIX_RESULTS)/6_final_filled.gds $(CHIP_DIE)
	mv $(CHIP_FIX_RESULTS)/6_final_filled.gds $@
	rm -f $(CHIP_FIX_RESULTS)/6_final_ring.gds

# Timing ECO on the routed top, a variant of its own (eco), which the setup fix reads
.PHONY: chip-eco
chip-eco: $(CHIP_ECO_RESULTS)/6_final.gds

$(CHIP_ECO_RESULTS)/6_final.gds: $(CHIP_RESULTS)/6_final.odb $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_timing.tcl \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_clock.tcl $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_straps.tcl \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_slew.tcl $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_close.tcl
	rm -f $(CHIP_ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(CHIP_ECO_RESULTS)
	EXTRACT_DB=$(CHIP_RESULTS)/6_final.odb EXTRACT_OUT=$(CHIP_ECO_RESULTS)/5_eco_in \
	  EXTRACT_RULES=$(SLICE_RCX_RULES) openroad -no_splash -threads $(FLOW_THREADS) -exit \
	  $(PEAFOWL_ROOT)/scripts/slice_extract.tcl
	$(chip_flow) run RUN_SCRIPT=$(PEAFOWL_ROOT)/flow/peafowl_chip/eco_timing.tcl FLOW_VARIANT=$(CHIP_ECO_VARIANT)
	test -f $(CHIP_ECO_RESULTS)/6_1_fill.odb
	$(chip_flow) do-6_report do-gds FLOW_VARIANT=$(CHIP_ECO_VARIANT)

# Setup fix on the ECO's routed top, a variant of its own (eco_fix): the final top
.PHONY: chip-eco-fix
chip-eco-fix: $(CHIP_FIX_RESULTS)/6_final.gds

$(CHIP_FIX_RESULTS)/6_final.gds: $(CHIP_ECO_RESULTS)/6_final.odb $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_fix.tcl \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_slew.tcl $(PEAFOWL_ROOT)/flow/peafowl_chip/eco_close.tcl
	rm -f $(CHIP_FIX_RESULTS)/6_1_fill.odb
	mkdir -p $(CHIP_FIX_RESULTS)
	EXTRACT_DB=$(CHIP_ECO_RESULTS)/6_final.odb EXTRACT_OUT=$(CHIP_FIX_RESULTS)/5_fix_in \
	  EXTRACT_RULES=$(SLICE_RCX_RULES) openroad -no_splash -threads $(FLOW_THREADS) -exit \
	  $(PEAFOWL_ROOT)/scripts/slice_extract.tcl
	$(chip_flow) run RUN_SCRIPT=$(PEAFOWL_ROOT)/flow/peafowl_chip/eco_fix.tcl FLOW_VARIANT=eco_fix
	test -f $(CHIP_FIX_RESULTS)/6_1_fill.odb
	$(chip_flow) do-6_report do-gds FLOW_VARIANT=eco_fix

slice-clean:
	rm -rf $(PEAFOWL_ROOT)/build/flow/search_slice

chip-clean:
	rm -rf $(PEAFOWL_ROOT)/build/flow/peafowl_chip

# The flow SDCs only source the constraints, so ORFS can't see a change there: the flow SDC
# takes the constraints' time stamp, which makes the flow read it again from synthesis on.
$(PEAFOWL_ROOT)/flow/search_slice/flow.sdc: $(PEAFOWL_ROOT)/constraints/search_slice_func.sdc
	touch $@

$(PEAFOWL_ROOT)/flow/peafowl_chip/flow.sdc: $(PEAFOWL_ROOT)/constraints/peafowl_chip_func.sdc
	touch $@

slice-%: $(PEAFOWL_ROOT)/flow/search_slice/flow.sdc
	$(slice_flow) $*

chip-%: $(PEAFOWL_ROOT)/flow/peafowl_chip/flow.sdc slice-abstract-views
	$(chip_flow) $*

.PHONY: slice-abstract-views
slice-abstract-views:
	@test -n "$(CHIP_SKIP_SLICE)" || test -f $(PEAFOWL_ROOT)/build/flow/search_slice/results/ihp-sg13g2/search_slice/base/search_slice.lef || \
	  { echo "flow.mk: run 'make slice-abstract' first, or set CHIP_SKIP_SLICE=1"; exit 1; }
