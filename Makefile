# Peafowl-RX build and checks

include flow/flow.mk
include flow/eco1.mk
include flow/eco2.mk

SIGNOFF ?= signoff
JOBS ?= 4
SLICE_RESULTS = build/flow/search_slice/results/ihp-sg13g2/search_slice/base
CHIP_RESULTS = build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/base

.PHONY: test model cases function slice-function chip-function slice-early chip-early floorplan-check

# the test command of CI
test:
	bash scripts/ci.sh

# reference model and its generated cases
model:
	python3 -m pytest -q -c model/pytest.ini model/test_model.py

cases:
	python3 model/make_cases.py

# sign-off groups that need only the sources
slice-function:
	$(SIGNOFF) run signoff/search_slice.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/search_slice_function

chip-function:
	$(SIGNOFF) run signoff/peafowl_chip.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/peafowl_chip_function

function: slice-function chip-function

# Release 1.2: the change's sources (rtl/, tb/ and model/ with the patches in eco/) in
# build/eco1/src, and the sign-off groups that need only them
.PHONY: eco1-sources eco1-function
eco1-sources:
	bash scripts/eco_sources.sh build/eco1/src

eco1-function: eco1-sources
	$(SIGNOFF) run signoff/peafowl_chip_eco1.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/peafowl_chip_eco1_function

# constraints and taps before routing
slice-early: slice-place
	$(SIGNOFF) run signoff/search_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(JOBS)

chip-early: chip-synth
	$(SIGNOFF) run signoff/peafowl_chip.toml --early $(CHIP_RESULTS)/1_2_yosys.v -j $(JOBS)

floorplan-check: slice-place
	python3 scripts/check_floorplan.py search_slice $(SLICE_RESULTS)/3_place.odb

# A released commit rebuilt in build/release_N/src from an empty build folder with the command
# and thread count of releases/releases.tsv, then checked against its release record (about 5 h)
.PHONY: release-rebuild
release-rebuild:
	bash scripts/release_rebuild.sh $(RELEASE)

# Both levels rebuilt to the sealed GDS, the ECO included, then the sign-off command and the
# project's own checks. It takes hours, so CI leaves it out.
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# project checks that the sign-off command does not make
.PHONY: scan-sim reset-x irq-hold
scan-sim:
	python3 scripts/scan_shift_sim.py

reset-x:
	bash scripts/reset_x_sim.sh

irq-hold:
	python3 scripts/irq_hold_check.py

# irq and pkt_det pulses at the pins of each top level, from the pad edges that make io-budget
# writes beside its sheet. A pad under 160 ns passes only with its pin_pulse row in
# signoff/pending. Release 1.1 has no IRQ_LOW, so its RTL runs in setting 0 alone.
.PHONY: irq-pin eco1-irq-pin eco2-irq-pin
irq-pin:
	python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 0 \
	  --edges build/checks_c/io_edges.tsv --pending signoff/pending --work build/irq_pin

eco1-irq-pin: eco1-sources
	python3 scripts/irq_hold_check.py --level peafowl_chip_eco1 --rtl build/eco1/src/rtl --settings 0,1 \
	  --edges build/checks_eco1/io_edges.tsv --pending signoff/pending --work build/eco1/irq_pin

eco2-irq-pin: eco2-sources
	python3 scripts/irq_hold_check.py --level peafowl_chip_eco2 --rtl build/eco2/src/rtl --settings 0,1 \
	  --edges build/checks_eco2/io_edges.tsv --pending signoff/pending --work build/eco2/irq_pin

# Release 1.2's irq pin rule on the register names: the patched bench with PEAFOWL_IRQ_PROBE
# on the patched RTL, and on a copy with a weaker idle condition, which must be caught
.PHONY: eco1-irq-probe
eco1-irq-probe: eco1-sources
	bash scripts/irq_probe.sh build/eco1/irq_probe

# Release 1.2's own checks on the eco1 top and its sign-off run, in build/checks_eco1
.PHONY: eco1-checks
eco1-checks:
	bash scripts/eco1_checks.sh

.PHONY: flat-timing clock-tree io-budget strap-em flat-utilization
flat-timing:
	scripts/flat_run.sh scripts/flat_timing.tcl

clock-tree:
	FLAT_KEEP_VIEWS=1 SLICE_VIEW_SLEW_slow=$(SLICE_CLOCK_SLEW_slow) SLICE_VIEW_SLEW_typ=$(SLICE_CLOCK_SLEW_typ) \
	  SLICE_VIEW_SLEW_fast=$(SLICE_CLOCK_SLEW_fast) SLICE_INPUT_VIEW_SLEW_slow=$(SLICE_INPUT_SLEW_slow) \
	  SLICE_INPUT_VIEW_SLEW_typ=$(SLICE_INPUT_SLEW_typ) SLICE_INPUT_VIEW_SLEW_fast=$(SLICE_INPUT_SLEW_fast) \
	  scripts/flat_run.sh scripts/clock_tree_report.tcl --corners "slow fast typ"

io-budget:
	FLAT_KEEP_VIEWS=1 python3 scripts/io_budget.py

strap-em:
	python3 scripts/strap_em.py --top build/signoff/peafowl_chip --slice build/signoff/search_slice

.PHONY: flat-compare ir-sum
flat-compare:
	python3 scripts/flat_compare.py --signoff build/signoff/peafowl_chip

ir-sum:
	python3 scripts/ir_sum.py --top build/signoff/peafowl_chip --slice build/signoff/search_slice

# Slew and capacitance misses of the top's sign-off away from the pads, which the pad rows of
# signoff/pending would otherwise hold open with the pads' items
.PHONY: core-electrical
core-electrical:
	python3 scripts/core_electrical.py build/signoff/peafowl_chip

flat-utilization:
	python3 scripts/flat_utilization.py

# The kit's antenna deck with a diode counted only from the layer that joins it, on the sealed
# chip GDS (about 36 minutes at 4 threads). The sign-off command does not run it.
ANTENNA_THREADS ?= 4
.PHONY: strict-antenna
strict-antenna:
	python3 scripts/strict_antenna.py --gds $(CHIP_ECO_RESULTS)/6_final_sealed.gds --top peafowl_chip \
	  --out build/strict_antenna --threads $(ANTENNA_THREADS)

# Hand-off views of both levels, from the final databases and sign-off runs: release 1.1 in
# build/handoff, release 1.2 (RELEASE=1.2, the first change's top) in build/handoff_1.2, or
# release 1.3 (RELEASE=1.3, the second change's top) in build/handoff_1.3.
# It builds nothing upstream: a view that is missing or older than its database fails it.
RELEASE ?= 1.1
ifeq ($(RELEASE),1.2)
HANDOFF_CHIP_RESULTS = $(ECO1_RESULTS)
HANDOFF_CHIP_RUN ?= build/signoff/peafowl_chip_eco1
HANDOFF_CHIP_LEVEL = peafowl_chip_eco1
HANDOFF_CHECKS = build/checks_eco1
HANDOFF_OUT = build/handoff_1.2
else ifeq ($(RELEASE),1.3)
HANDOFF_CHIP_RESULTS = $(ECO2_RESULTS)
HANDOFF_CHIP_RUN ?= build/signoff/peafowl_chip_eco2
HANDOFF_CHIP_LEVEL = peafowl_chip_eco2
HANDOFF_CHECKS = build/checks_eco2
HANDOFF_OUT = build/handoff_1.3
else ifeq ($(RELEASE),1.1)
HANDOFF_CHIP_RESULTS = $(CHIP_ECO_RESULTS)
HANDOFF_CHIP_RUN ?= build/signoff/peafowl_chip
HANDOFF_CHIP_LEVEL = peafowl_chip
HANDOFF_CHECKS = build/checks_c
HANDOFF_OUT = build/handoff
else
$(error RELEASE is 1.1, 1.2 or 1.3)
endif
HANDOFF_SLICE_RUN ?= build/signoff/search_slice

.PHONY: handoff
handoff:
	python3 scripts/handoff.py --slice-results $(SLICE_RESULTS) --chip-results $(HANDOFF_CHIP_RESULTS) \
	  --slice-run $(HANDOFF_SLICE_RUN) --chip-run $(HANDOFF_CHIP_RUN) --chip-level $(HANDOFF_CHIP_LEVEL) \
	  --flat $(HANDOFF_CHECKS)/flat --io-budget $(HANDOFF_CHECKS)/io_budget.rst --release $(RELEASE) \
	  --out $(HANDOFF_OUT) --rules $(SLICE_RCX_RULES) --threads $(FLOW_THREADS)

# driver of every macro clock pin on the final top, and how far it stands from the pin
.PHONY: macro-clock-drivers
macro-clock-drivers:
	DRIVERS_DB=$(CHIP_ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/macro_clock_drivers.tcl | grep '^DRIVER'
