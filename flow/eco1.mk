# Release 1.2: the metal-only change on release 1.1's top, included by the project's Makefile
#
#   make eco1-sources        rtl/, tb/ and model/ with the patches in eco/, in build/eco1/src
#   make eco1-bench          the change's bench on its RTL (lock, design, bench), as in CI
#   make eco1-reference      the patched RTL synthesized with the flow's settings (variant eco1_ref)
#   make eco1-check-release  the rebuilt release 1.1 against eco/release_1.1.record
#   make eco1-layout         the change on release 1.1's final top (variant eco1)
#   make eco1-sealed         its GDS with seal ring and fill
#   make eco1                all of it, then the change's sign-off and the own checks

ECO1_SRC = $(PEAFOWL_ROOT)/build/eco1/src
ECO1_RTL = $(subst $(PEAFOWL_ROOT)/rtl/,$(ECO1_SRC)/rtl/,$(shell $(PEAFOWL_ROOT)/flow/rtl_files.py $(PEAFOWL_ROOT) peafowl_chip search_slice))
ECO1_REF_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1_ref

.PHONY: eco1
eco1:
	bash scripts/eco1_all.sh

.PHONY: eco1-bench
eco1-bench: eco1-sources
	$(SIGNOFF) run signoff/peafowl_chip_eco1.toml --only lock,design,bench -j $(JOBS) --out build/signoff/peafowl_chip_eco1_bench

.PHONY: eco1-reference
eco1-reference: eco1-sources
	$(chip_flow) synth FLOW_VARIANT=eco1_ref CHIP_RTL="$(ECO1_RTL)"
	test -s $(ECO1_REF_RESULTS)/1_2_yosys.v

# The change on release 1.1's final top: nets by function, spares, clock and reset leaves,
# routing of the changed nets alone, then the flow's final report and GDS (variant eco1)
ECO1_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco1
ECO1_REPORTS = $(subst /results/,/reports/,$(ECO1_RESULTS))
ECO1_LOGS = $(subst /results/,/logs/,$(ECO1_RESULTS))
ECO1_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export ECO1_NETS = $(ECO1_RESULTS)/eco1_nets.tcl

# release record
# The change is made only on the databases that were released: a rebuilt release 1.1 that
# differs from the record in one database byte, one GDS layer, a tool version or the flow's
# thread count stops here.
ECO1_PYTHON = $(or $(PYTHON_EXE),python3)
ECO1_CHECKED = $(PEAFOWL_ROOT)/build/eco1/release_1.1.checked

.PHONY: eco1-check-release
eco1-check-release: $(ECO1_CHECKED)

$(ECO1_CHECKED): $(CHIP_ECO_RESULTS)/6_final.odb $(CHIP_ECO_RESULTS)/6_final_sealed.gds $(SLICE_RESULTS)/6_final.odb \
  $(SLICE_RESULTS)/6_final_filled.gds $(PEAFOWL_ROOT)/eco/release_1.1.record $(PEAFOWL_ROOT)/scripts/release_record.py
	mkdir -p $(dir $@)
	$(ECO1_PYTHON) $(PEAFOWL_ROOT)/scripts/release_record.py check --build $(PEAFOWL_ROOT)/build \
	  --record $(PEAFOWL_ROOT)/eco/release_1.1.record > $@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log
	mv $@.log $@

.PHONY: eco1-layout eco1-sealed
eco1-layout: $(ECO1_RESULTS)/6_final.gds

eco1-sealed: $(ECO1_RESULTS)/6_final_sealed.gds

# seal ring and fill as release 1.1's top got them (flow.mk, chip-sealed)
$(ECO1_RESULTS)/6_final_sealed.gds: $(ECO1_RESULTS)/6_final.gds $(PEAFOWL_ROOT)/scripts/chip_fill.py
	$(kit_klayout) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	  -rd input=$< -rd output=$(ECO1_RESULTS)/6_final_ring.gds
	python3 $(PEAFOWL_ROOT)/scripts/chip_fill.py $(foreach cell,$(CHIP_FILL_OVER),--fill-over $(cell)) \
	  $(ECO1_RESULTS)/6_final_ring.gds $(ECO1_RESULTS)/6_final_filled.gds
	python3 $(PEAFOWL_ROOT)/scripts/check_sealed_gds.py $< $(ECO1_RESULTS)/6_final_filled.gds $(CHIP_DIE)
	mv $(ECO1_RESULTS)/6_final_filled.gds $@
	rm -f $(ECO1_RESULTS)/6_final_ring.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_CHECKED) $(CHIP_ECO_RESULTS)/6_final.odb $(PEAFOWL_ROOT)/scripts/eco1_nets.py \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco1_change.tcl $(PEAFOWL_ROOT)/flow/peafowl_chip/eco1_route.tcl \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco1_check.tcl
	mkdir -p $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/eco1_room.txt
	python3 $(PEAFOWL_ROOT)/scripts/eco1_nets.py $(CHIP_ECO_RESULTS)/6_final.v $(ECO1_LIBERTY) $(ECO1_NETS)
	for attempt in 1 2 3 4 5; do \
	  rm -f $(ECO1_RESULTS)/6_1_fill.odb; \
	  if $(chip_flow) run RUN_SCRIPT=$(PEAFOWL_ROOT)/flow/peafowl_chip/eco1_change.tcl FLOW_VARIANT=eco1 \
	      RUN_LOG_NAME_STEM=eco1_attempt$$attempt; then \
	    ECO1_CHECK_DB=$(ECO1_RESULTS)/6_1_fill.odb ECO1_CHECK_REPORT=$(ECO1_REPORTS)/5_eco1_change.txt \
	      ECO1_ROOM=$(ECO1_RESULTS)/eco1_room.txt openroad -no_splash -threads $(FLOW_THREADS) -exit \
	      $(PEAFOWL_ROOT)/flow/peafowl_chip/eco1_check.tcl > $(ECO1_LOGS)/eco1_check$$attempt.log 2>&1; \
	    code=$$?; \
	    grep '^violation\|^antenna\|^Error\|^eco1_check' $(ECO1_LOGS)/eco1_check$$attempt.log; \
	    [ $$code -eq 0 ] && break; \
	    [ $$code -eq 3 ] && exit 1; \
	    rm -f $(ECO1_RESULTS)/6_1_fill.odb; \
	  fi; \
	  test -s $(ECO1_RESULTS)/eco1_room.txt || exit 1; \
	done
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	$(chip_flow) do-6_report do-gds FLOW_VARIANT=eco1
