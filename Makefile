# Peafowl-RX build and checks

include flow/flow.mk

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
	$(SIGNOFF) run signoff/peafowl_chip.toml --only lock,design,bench,coverage,mutants,faults -j $(JOBS) --out build/signoff/peafowl_chip_function

function: slice-function chip-function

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

# The slice's final database and GDS against release 1.1's record: its RTL and flow have not
# changed since, so the rebuild must be byte-equal
.PHONY: slice-release-check
slice-release-check:
	$${PYTHON_EXE:-python3} scripts/release_record.py check --build build --levels search_slice \
	  --record releases/release_1.1.record --release 1.1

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

# irq and pkt_det pulses at the pins, from the pad edges that make io-budget writes beside its
# sheet, in both IRQ_LOW settings: every pulse must reach 160 ns at slow and fast
.PHONY: irq-pin
irq-pin:
	python3 scripts/irq_hold_check.py --level peafowl_chip --rtl rtl --settings 0,1 \
	  --edges build/checks_c/io_edges.tsv --pending signoff/pending --work build/irq_pin

# Two runs of the bench that read register names, which the sign-off command refuses: the irq
# pin rule under IRQ_LOW changes, and the pkt_det flag forced through its hold and tail. Each
# also runs on a weakened copy of the RTL, which it must catch.
.PHONY: irq-probe pkt-force
irq-probe:
	bash scripts/irq_probe.sh build/irq_probe

pkt-force:
	bash scripts/pkt_force.sh build/pkt_force

# release 1.3's patched rtl/ and tb/, rebuilt from git, against those of commit a1d78b2, which
# wrote releases 1.2 and 1.3 into the RTL: only the ID may differ. Later commits mend the
# function (specification, Revisions).
FOLD_COMMIT = a1d78b2
.PHONY: fold-check
fold-check:
	rm -rf build/fold_tree && mkdir -p build/fold_tree
	git archive $(FOLD_COMMIT) rtl tb | tar -x -C build/fold_tree
	bash scripts/fold_check.sh build/fold_tree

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
	python3 scripts/strict_antenna.py --gds $(CHIP_FIX_RESULTS)/6_final_sealed.gds --top peafowl_chip \
	  --out build/strict_antenna --threads $(ANTENNA_THREADS)

# The kit's main deck and its extra rules on the frame of the sealed chip GDS (the pad ring,
# the pad straps and the core rings), against the same frame with the top's own shapes taken
# out: the sign-off command reads no marker inside a pad cell.
FRAME_DRC_JOBS ?= 2
.PHONY: frame-drc
frame-drc:
	$${PYTHON_EXE:-python3} scripts/frame_drc.py $(CHIP_FIX_RESULTS)/6_final_sealed.gds \
	  --config flow/peafowl_chip/config.mk --top peafowl_chip --work build/frame_drc --mp $(FRAME_DRC_JOBS)

# Hand-off views of both levels, from the final databases and sign-off runs, in build/handoff.
# It builds nothing upstream: a view that is missing or older than its database fails it.
HANDOFF_CHIP_RESULTS = $(CHIP_FIX_RESULTS)
HANDOFF_CHIP_RUN ?= build/signoff/peafowl_chip
HANDOFF_SLICE_RUN ?= build/signoff/search_slice

.PHONY: handoff
handoff:
	python3 scripts/handoff.py --slice-results $(SLICE_RESULTS) --chip-results $(HANDOFF_CHIP_RESULTS) \
	  --slice-run $(HANDOFF_SLICE_RUN) --chip-run $(HANDOFF_CHIP_RUN) --chip-level peafowl_chip \
	  --flat build/checks_c/flat --io-budget build/checks_c/io_budget.rst --release 2.0 \
	  --out build/handoff --rules $(SLICE_RCX_RULES) --threads $(FLOW_THREADS)

# driver of every macro clock pin on the final top, and how far it stands from the pin
.PHONY: macro-clock-drivers
macro-clock-drivers:
	DRIVERS_DB=$(CHIP_FIX_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/macro_clock_drivers.tcl | grep '^DRIVER'
