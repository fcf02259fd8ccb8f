# Release 1.3: the second metal-only change, on release 1.2's top, included by the project's Makefile
#
#   make eco2-sources        rtl/, tb/ and model/ with release 1.2's and 1.3's patches, in build/eco2/src
#   make eco2-bench          the change's bench on its RTL (lock, design, bench), as in CI
#   make eco2-function       bench, coverage and mutants on the 1.3 copy
#   make eco2-pkt-force      the bench's forced-flag run of pkt_det's hold, outside the sign-off
#   make eco2-reference      the 1.3 RTL synthesized with the flow's settings (variant eco2_ref)
#   make eco2-check-release  the rebuilt releases 1.1 and 1.2 against eco/release_1.2.record
#   make eco2-layout         the change on release 1.2's final top (variant eco2)
#   make eco2-sealed         its GDS with seal ring and fill
#   make eco2-checks         the own checks on the eco2 top and its sign-off run
#   make eco2                all of it, then the change's sign-off, the own checks and the hand-off

ECO2_SRC = $(PEAFOWL_ROOT)/build/eco2/src
ECO2_RTL = $(subst $(PEAFOWL_ROOT)/rtl/,$(ECO2_SRC)/rtl/,$(shell $(PEAFOWL_ROOT)/flow/rtl_files.py $(PEAFOWL_ROOT) peafowl_chip search_slice))
ECO2_REF_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco2_ref

.PHONY: eco2-sources eco2-bench eco2-function eco2-reference
eco2-sources:
	bash scripts/eco_sources.sh build/eco2/src 1.3

eco2-bench: eco2-sources
	$(SIGNOFF) run signoff/peafowl_chip_eco2.toml --only lock,design,bench -j $(JOBS) --out build/signoff/peafowl_chip_eco2_bench

eco2-function: eco2-sources
	$(SIGNOFF) run signoff/peafowl_chip_eco2.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/peafowl_chip_eco2_function

# The forced-flag run of the 1.3 bench, which the sign-off command cannot take, on the 1.3 RTL
# and on a copy that ignores the tail, which it must catch
.PHONY: eco2-pkt-force
eco2-pkt-force: eco2-sources
	bash scripts/pkt_force.sh build/eco2/pkt_force

eco2-reference: eco2-sources
	$(chip_flow) synth FLOW_VARIANT=eco2_ref CHIP_RTL="$(ECO2_RTL)"
	test -s $(ECO2_REF_RESULTS)/1_2_yosys.v

# The change on release 1.2's final top: nets by function, spares, clock and reset leaves,
# routing of the new and changed connections alone on Metal2 and Metal3, then the flow's final
# report and GDS (variant eco2)
ECO2_RESULTS = $(PEAFOWL_ROOT)/build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/eco2
ECO2_REPORTS = $(subst /results/,/reports/,$(ECO2_RESULTS))
ECO2_LOGS = $(subst /results/,/logs/,$(ECO2_RESULTS))
export ECO2_NETS = $(ECO2_RESULTS)/eco2_nets.tcl

.PHONY: eco2-layout eco2-sealed
eco2-layout: $(ECO2_RESULTS)/6_final.gds

eco2-sealed: $(ECO2_RESULTS)/6_final_sealed.gds

# seal ring and fill as release 1.2's top got them; the fill comes out the same on every
# layer whose wiring did not change
$(ECO2_RESULTS)/6_final_sealed.gds: $(ECO2_RESULTS)/6_final.gds $(PEAFOWL_ROOT)/scripts/chip_fill.py
	$(kit_klayout) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$(CHIP_DIE) -rd height=$(CHIP_DIE) \
	  -rd input=$< -rd output=$(ECO2_RESULTS)/6_final_ring.gds
	python3 $(PEAFOWL_ROOT)/scripts/chip_fill.py $(foreach cell,$(CHIP_FILL_OVER),--fill-over $(cell)) \
	  $(ECO2_RESULTS)/6_final_ring.gds $(ECO2_RESULTS)/6_final_filled.gds
	python3 $(PEAFOWL_ROOT)/scripts/check_sealed_gds.py $< $(ECO2_RESULTS)/6_final_filled.gds $(CHIP_DIE)
	mv $(ECO2_RESULTS)/6_final_filled.gds $@
	rm -f $(ECO2_RESULTS)/6_final_ring.gds

# Each attempt that leaves a violation with a neighbour names it in eco2_room.txt for the
# next one; exit 3 from the check (an antenna) stops at once.
$(ECO2_RESULTS)/6_final.gds: $(ECO2_CHECKED) $(ECO1_RESULTS)/6_final.odb $(PEAFOWL_ROOT)/scripts/eco2_nets.py \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_change.tcl $(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_route.tcl \
  $(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_check.tcl
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_RESULTS)/eco2_room.txt
	python3 $(PEAFOWL_ROOT)/scripts/eco2_nets.py $(ECO1_RESULTS)/6_final.v $(ECO1_LIBERTY) $(ECO2_NETS)
	for attempt in 1 2 3 4 5; do \
	  rm -f $(ECO2_RESULTS)/6_1_fill.odb; \
	  if $(chip_flow) run RUN_SCRIPT=$(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_change.tcl FLOW_VARIANT=eco2 \
	      RUN_LOG_NAME_STEM=eco2_attempt$$attempt; then \
	    ECO2_CHECK_DB=$(ECO2_RESULTS)/6_1_fill.odb ECO2_CHECK_REPORT=$(ECO2_REPORTS)/5_eco2_change.txt \
	      ECO2_ROOM=$(ECO2_RESULTS)/eco2_room.txt ECO2_WIRES_BEFORE=$(ECO2_RESULTS)/5_eco2_wires_before.txt \
	      openroad -no_splash -threads $(FLOW_THREADS) -exit \
	      $(PEAFOWL_ROOT)/flow/peafowl_chip/eco2_check.tcl > $(ECO2_LOGS)/eco2_check$$attempt.log 2>&1; \
	    code=$$?; \
	    grep '^violation\|^antenna\|^Error\|^eco2_check\|^wiring' $(ECO2_LOGS)/eco2_check$$attempt.log; \
	    [ $$code -eq 0 ] && break; \
	    [ $$code -eq 3 ] && exit 1; \
	    rm -f $(ECO2_RESULTS)/6_1_fill.odb; \
	  fi; \
	  test -s $(ECO2_RESULTS)/eco2_room.txt || exit 1; \
	done
	test -f $(ECO2_RESULTS)/6_1_fill.odb
	$(chip_flow) do-6_report do-gds FLOW_VARIANT=eco2

# the change's own checks on the eco2 top and its sign-off run, in build/checks_eco2, and all of
# the change with its sign-off and hand-off
.PHONY: eco2 eco2-checks
eco2:
	bash scripts/eco2_all.sh

eco2-checks:
	bash scripts/eco2_checks.sh

# Release record of releases 1.1 and 1.2, checked before the change
# The change is made only on the databases that were released: a rebuilt release 1.1 or 1.2
# that differs from eco/release_1.2.record in one database byte, one GDS layer, a tool version
# or the flow's thread count stops here.
# In a build copied from another tree the sources are newer than the databases, so make
# would rebuild both releases before the check. Run scripts/release_record.py itself there.
ECO2_CHECKED = $(PEAFOWL_ROOT)/build/eco2/release_1.2.checked

.PHONY: eco2-check-release
eco2-check-release: $(ECO2_CHECKED)

$(ECO2_CHECKED): $(CHIP_ECO_RESULTS)/6_final.odb $(CHIP_ECO_RESULTS)/6_final_sealed.gds \
  $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final_sealed.gds $(SLICE_RESULTS)/6_final.odb \
  $(SLICE_RESULTS)/6_final_filled.gds $(PEAFOWL_ROOT)/eco/release_1.2.record $(PEAFOWL_ROOT)/scripts/release_record.py
	mkdir -p $(dir $@)
	$(ECO1_PYTHON) $(PEAFOWL_ROOT)/scripts/release_record.py check --build $(PEAFOWL_ROOT)/build --release 1.2 \
	  --record $(PEAFOWL_ROOT)/eco/release_1.2.record > $@.log 2>&1 || { cat $@.log; exit 1; }
	cat $@.log
	mv $@.log $@
