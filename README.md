# Peafowl-RX

Peafowl-RX is the acquisition and despreading back end of an IEEE 802.15.4k
(LECIM) DSSS receiver for utility-metering collectors. It takes 8-bit I/Q
samples at 4 Msps from a radio, searches each 2,048-sample fragment for the code
phase and carrier offset of a transmitter (24 passes, 48 correlator lanes at
quarter-chip spacing, 8 signed carrier-offset bins), combines the search power of
repeated fragments, reports the four strongest separate peaks and despreads the
fragments at the phase it found. A host sets it up and reads results over SPI.
The chip is built in IHP SG13G2 at 100 MHz on a 2,694 um square die with a
64-pad ring, 8 SRAM macros and a hardened partition, `search_slice`, that is
placed twice.

![peafowl_chip, sealed and filled](runs/images/peafowl_chip_route.png)

## Status

**Release 1.0 is not signed off.** `search_slice` is signed off (SIGNOFF
PASS on its filled GDS). The top, `peafowl_chip`, is routed, sealed and filled,
and its last whole sign-off run (`f`) closed with **SIGNOFF FAIL: ir and drc fail, clocks and electrical are open**. Every item
that stays open stands in `signoff/pending` with its figure and cause:

- **ir**: static drop 2.10% on VDD at `u_slice1` against the top's 2.0% share
  (2.18% with the slice, within the requirements' 3%). Splitting the pad straps
  (for the slit rule) left the east VDD straps with fewer TopVia2 arrays; it
  read 0.69% before the split (run s1).
- **drc**: 2 markers of Slt.c.TM2 (TopMetal2 wider than 30 um without a slit)
  where a split strap abuts another supply shape, from the deck run of the
  variant `eco3`, whose straps the final ECO shares (1,059 markers before the
  split). The final variant's own deck run was not made.
- **electrical** (open): the output pad pins at the 10 pF board load, outside
  the pad Liberty's characterized range (3.86 ns slew, 10.29 pF against
  2.10 to 2.19 pF at slow), and long core nets on the test_mode tree and the
  scan chains that the ECO's slew repair, working on estimates, leaves over
  1.0 ns at maximum RC.
- **clocks** (open): five `spi_slave` clock pins at 198 ps (typical, limit
  150 ps) on one `spi_sclk` leaf whose buffer the tree step placed south of
  the slice row, 0.28 pF away from its registers.
- own checks: flat timing and the top's sign-off differ by up to 349 ps at the
  slice boundary (`make flat-compare`, 82 of 120 paths over 50 ps); the cell
  count stays above the requirements' 30,000; the Gold code pair is this
  design's own.

What was closed in this pass, each in the closure record (runs/, Top closure):
the core grid is fed from the supply pads (grid, ir and lvs pass), Metal5 is
back over the rows at both levels, the scan enable tree and the test-mode clock
roots are built, the tester's timing is stated and met, equivalence and the RTL
comparison pass (scan input gates), the map banks meet setup, the clock skew
over every sink meets 0.6 ns with no early output clocks, the density rules
pass with the slices' own fill, and the pad straps no longer break the
TopMetal slit and TopVia2 rules.

## Targets

Each target against its measured figure, with the run and commit that measured
it. `f` is the final run: `make signoff` on this machine from an empty `build/`: the slice and its
sign-off, and the top through routing (floorplan with the slice-gap blockage,
commit 6fadcad), then the top's ECO as the variant `eco4` (the committed ECO
scripts, commit e701b5a), `signoff run` on the top without the decks, and the
own checks. `s` is the slice's sign-off of that build. Run records:
runs/2026-12-24_chip_closure.rst; table of runs: runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| passes per fragment (bench) | 24 | 24 | f, bench |
| sample overruns (bench) | 0 | 0 | f, bench |
| pass turnaround (bench) | 80 cycles | 70 | f, bench |
| swap to pass 0 (bench) | 80 cycles | 69 | f, bench |
| bench on RTL and netlists | all pass | 16 of 16 items, gate simulation 22 of 22 | f |
| RTL coverage, top | 90% lines and branches | 99.17% lines, 96.62% branches | f |
| RTL coverage, slice | 90% lines and branches | 100% lines, 100% branches | s |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | f |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | s |
| top's own cells (flow synthesis) | 24,000 planned | 23,209 (21,377 without buffers and ties) | f, size |
| slice cells (flow synthesis) | 22,000 planned | 12,619 | s |
| die outline | at most 7,260,000 um2 | 2,694 x 2,694 um, 7,257,636 um2 | f |
| flat starting utilization | 52% | 52.02% | `make flat-utilization` |
| pad order against the pinout | 0 mismatches | 0 of 64 | `scripts/check_pad_order.py` on the final database |
| slice sign-off | SIGNOFF PASS | PASS: setup +1.337 ns, hold +0.076 ns, IR 0.09% | s |
| top setup, slow corner | 0 ns | +0.350 ns (func; +0.134 ns hold at slow) | f |
| top hold, all modes and corners | 0 ns | +0.056 ns (shift and capture, fast) | f |
| top static IR drop | 2.0% (3% with the slice) | VDD 2.10%, VSS 0.67% (sum with the slice 2.18%, 0.76%): misses the top's share | f, `make ir-sum` |
| clock insertion, slow | 3.5 ns | 2.515 ns (func), 2.564 ns (shift) | `make clock-tree`, flat over every sink |
| clock skew, every sink | 0.6 ns | 0.533 ns (func, slow), 0.578 ns (shift, slow), 0.269 ns (fast) | `make clock-tree` |
| clock pin slew, typical | 150 ps | 198 ps at 5 pins of one spi_sclk leaf (open) | f, clocks |
| port skew at the core_clk ports | 0.5 ns | 0.224 ns | f, clocks |
| router DRC, antennas | 0 | 0 router violations, 0 antenna nets | f |
| DRC of the sealed GDS (density included) | 0 | 2 (Slt.c.TM2), deck run of eco3; 1,059 in s1 | f |
| LVS of the sealed GDS | clean | 26 of 26 items pass | f |
| scan chains through the final netlists | 8 | 8 of 8 shift (874 flops, 872 for chains 3 and 7) | `make scan-sim` |
| IRQ and detect hold | 16 cycles | 16 cycles shortest | `make irq-hold` |
| no control output X after reset | none | none (Icarus) | `make reset-x` |
| I/O budgets, slow and fast | all met | 76 of 76 met; pad figures at 10 pF extrapolated | `make io-budget` |
| top sign-off | SIGNOFF PASS | FAIL (ir, drc); 24 checks pass | f |

Every timing figure through an output pad is taken at the 10 pF board load,
which lies outside the pad Liberty's characterized range (2.10 pF for
`Out16mA`, 2.19 pF for `InOut16mA` at the slow corner): those figures are
extrapolations of the kit's pad tables.

### Cell count

Two syntheses give two counts. The first synthesis (run record First synthesis
and lane count) read the whole chip flat with a plain Yosys script (`synth`,
`dfflibmap`, `abc` on the slow Liberty, no buffers) and counted 36,602 cells at
`N_LANES` 48, both slices included. The flow's synthesis, which the layout is
built from, maps each level with OpenROAD-flow-scripts' script (`ABC_AREA = 1`,
whose ABC script maps for delay, and ABC's buffers removed): 23,209 cells for
the top with the slices as black boxes (sign-off's `synth_cells` in run `f`;
23,352 in the earlier build that the corrected plan cites), and 12,619 for
each slice, 48,447 in all. The flow's mapping for speed takes about 1.3 times
the cells of the plain one, and the sum counts the slice twice, as it is
placed. The specification's planned size of the top is corrected to 24,000
cells; the requirements' "about 30,000 standard cells" stays missed (listed in
`signoff/pending`).

## RTL freeze

The RTL was frozen at commit 3b86fba (N_LANES 48). Two changes came after it,
each with its reason: the derived resets are gated by the core reset (from the
slice's gate simulation), and each slice's scan input passes a kit AND gate
with the scan enable (the equivalence check differed at those eight macro
inputs after the flow's scan stitching; review table row 25).

## Release 1.0

Version 1.0 is the commit that adds these notes (the last release commit in
`git log`). It is **not signed off**: the top's sign-off fails or is open on
the items in Status. The hand-off (`make handoff`, doc/integration.rst,
Hand-off files) collects the sealed and filled chip GDS, the slice's filled
GDS, both levels' LEF, the slice's Liberty at slow, typical and fast, the
netlists with and without supply pins, SPEF at three RC corners, the SDC of
every mode, the pad order, the I/O budget sheet and the timing summary, with a
manifest of sources and checksums. `make handoff` built it with 26 files from
the final databases and sign-off runs at commit 57dfaff (its MANIFEST names
each source and checksum). The timing summary
(runs/2026-12-24_timing_summary.rst) and the I/O budget sheet
(runs/2026-12-24_io_budget.rst) are generated from the final runs by their
committed scripts. `signoff run --release` was not run, since the top does not
pass. A single `make signoff` from a clean checkout on the release commit was
not completed in this session: the final run was assembled from the rebuild
steps above.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, test mode), integration notes, review table, verification plan |
| `rtl/` | SystemVerilog, one module per file; `peafowl_pkg.sv` holds the shared sizes |
| `model/` | bit-accurate Python reference model and the generator of the bench cases |
| `tb/` | self-checking top-level testbench (pads only) |
| `tests/` | generated bench cases (`tests/cases/`) and unit benches (`tests/unit/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of both levels, ECO scripts, pad order |
| `scripts/` | project checks, fill, hand-off and CI scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed IHP SG13G2 kit, OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS is signed off.

## Test

    make test

runs what CI runs (`.ci/run` installs pytest and calls it): the model's
self-test and the check that the committed cases match the model;
`signoff run --only lock,design,bench,mutants` at both levels; the slice flow
through detailed placement, which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply;
`signoff run --early` on each level; the floorplan and scan target check; and
the four-state reset and IRQ hold checks. The closing line counts the steps
that passed and failed.

    make signoff

rebuilds both levels from the sources to the sealed, filled GDS (the slice, its
views and fill, the top and its ECO), runs the sign-off command on both levels
and then the project's own checks, and closes with one line per step. It takes
about three hours on 15 cores. `make handoff` then collects the hand-off views
(doc/integration.rst, Hand-off files).

Other targets: `make slice-place`, `make chip-place` (any ORFS stage after the
prefix), `make chip-eco`, `make chip-sealed`, `make function`, `make model`,
`make cases`, and each own check by name (`make flat-timing`, `make clock-tree`,
`make io-budget`, `make scan-sim`, ...).
