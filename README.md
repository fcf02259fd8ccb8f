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
and its last whole sign-off run (`h`) closed with **SIGNOFF OPEN: 29 checks pass, electrical is open**. Every item
that stays open stands in `signoff/pending` with its figure and cause:

- **electrical** (open): the 16 output and bidirectional pad pins carry
  10.28 pF, the SDC's 10 pF board load (the most that the requirements allow)
  plus 0.28 pF of on-chip bond pad and wire. They are listed under
  `[[timing.macro_pin]]` and held to the pad Liberty's delay tables, which
  end at 10 pF. Sign-off also judges the slew of the bond pad cells on the
  same nets (2.89 ns at slow against the SDC's 1.0 ns) and does not take them
  as pad pins: that row is marked `tool:`, and the I/O budget sheet
  (`make io-budget`) reads the output timing at the board load in its place.
  No core pin is over its transition limit, but two SRAM output pins
  (`u_sym`'s `A_DOUT[18]` and `A_DOUT[21]`) drive 69.6 and 65.3 fF against
  the SRAM Liberty's 64 fF at slow, under the same capacitance row: the ECO
  judges slew on the extraction and capacitance only on estimates. They were
  over in run `f` too (74.2 fF), unlisted there.
- own checks: flat timing and the top's sign-off differ by up to 358 ps at the
  slice boundary (`make flat-compare`, 41 of 120 paths over 50 ps); the
  SDC's 5% derate on the slices' own cells, which flat timing applies and
  the slices' Liberty views do not carry, explains 110 to 230 ps of the setup
  differences (`scripts/flat_derate_probe.tcl`) but not the rest. The cell
  count stays above the requirements' 30,000; the Gold code pair is this
  design's own.

Closed in the second closure pass (run record Top closure, second pass): the
pad straps are drawn as stripes of at most 28 um with a block pin over the pad
each (ir passes: 0.67% on VDD, was 2.10% in run `f`; drc passes with no marker counted, where run `eco3` had 2 of Slt.c.TM2), the clock
leaf buffers that the tree builder left far from their registers move to them
(clocks pass), and the ECO repairs slew on the extraction, before the timing
repair and again after the reroute (about 150 core pins over the transition
limit in run `f`, none in `h`).

What the first pass closed (run record Top closure): the core grid is fed
from the supply pads, Metal5 is back over the rows at both levels, the scan
enable tree and the test-mode clock roots are built, the tester's timing is
stated and met, equivalence and the RTL comparison pass (scan input gates),
the map banks meet setup, the clock skew over every sink meets 0.6 ns, and
the density rules pass with the slices' own fill.

## Targets

Each target against its measured figure, with the run and commit that measured
it. `h` is the final run, on this machine at commit 632a115: the top rebuilt from
the floorplan at eight threads with the committed strap and clock scripts (base
`g`, commits 146b223 and 9592c29), its ECO (commit 632a115), `make chip-sealed`,
the whole `signoff run` with the decks (`--record`, so runs/signoff.csv holds
its figures), and the own checks on the same databases. `s` is the slice's
sign-off, unchanged since run `f`. Run records: runs/2026-12-24_chip_straps_slew.rst
and runs/2026-12-24_chip_closure.rst; table of runs: runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| passes per fragment (bench) | 24 | 24 | h, bench |
| sample overruns (bench) | 0 | 0 | h, bench |
| pass turnaround (bench) | 80 cycles | 70 | h, bench |
| swap to pass 0 (bench) | 80 cycles | 69 | h, bench |
| bench on RTL and netlists | all pass | 16 of 16 items, gate simulation 22 of 22 | h |
| RTL coverage, top | 90% lines and branches | 99.17% lines, 96.62% branches | h |
| RTL coverage, slice | 90% lines and branches | 100% lines, 100% branches | s |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | h |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | s |
| top's own cells (flow synthesis) | 24,000 planned | 23,209 (21,377 without buffers and ties) | h, size |
| slice cells (flow synthesis) | 22,000 planned | 12,619 | s |
| die outline | at most 7,260,000 um2 | 2,694 x 2,694 um, 7,257,636 um2 | h |
| flat starting utilization | 52% | 52.02% | `make flat-utilization` |
| pad order against the pinout | 0 mismatches | 0 of 64 | `scripts/check_pad_order.py` on the final database |
| slice sign-off | SIGNOFF PASS | PASS: setup +1.337 ns, hold +0.076 ns, IR 0.09% | s |
| top setup, slow corner | 0 ns | +0.310 ns (func) | h |
| top hold, all modes and corners | 0 ns | +0.052 ns | h |
| top static IR drop | 2.0% (3% with the slice) | VDD 0.67%, VSS 0.47% (sum with the slice 0.75% on VDD, 0.56% on VSS) | h, `make ir-sum` |
| clock insertion, slow | 3.5 ns | 2.594 ns (func), 2.602 ns (shift) | `make clock-tree`, flat over every sink |
| clock skew, every sink | 0.6 ns | 0.586 ns (func, slow), 0.590 ns (shift and capture, slow), 0.307 ns (fast) | `make clock-tree` |
| clock pin slew, typical | 150 ps | within (clocks 21 of 21) | h, clocks |
| port skew at the core_clk ports | 0.5 ns | within (clocks 21 of 21) | h, clocks |
| core pins' transition | Liberty's and 1.0 ns | no core pin over | h, electrical |
| core pins' capacitance | Liberty's | 2 SRAM output pins over (69.6 and 65.3 fF against 64 fF, slow; open) | h, electrical |
| pad pins at the board load | pad tables' range (10 pF) | 10.28 pF (open) | h, electrical |
| router DRC, antennas | 0 | 0 router violations, 0 antenna nets | h |
| DRC of the sealed GDS (density included) | 0 | 0 (sign-off leaves out 960 Pad.fR markers inside black boxes, where a bond pad meets its I/O cell) | h |
| LVS of the sealed GDS | clean | 26 of 26 items pass | h |
| scan chains through the final netlists | 8 | 8 of 8 shift (874 flops, 872 for chains 3 and 7) | `make scan-sim` |
| IRQ and detect hold | 16 cycles | 16 cycles shortest | `make irq-hold` |
| no control output X after reset | none | none (Icarus) | `make reset-x` |
| I/O budgets, slow and fast | all met | 76 of 76 met; pad figures at 10 pF | `make io-budget` |
| strap electromigration | DC limits of the technology LEF | 581,727 segments, none over | `make strap-em` |
| top sign-off | SIGNOFF PASS | OPEN (electrical); 29 checks pass | h |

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
the top with the slices as black boxes (sign-off's `synth_cells` in runs `f` and `h`;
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
`git log`). It is **not signed off**: the top's sign-off is open on
electrical, as in Status. The hand-off (`make handoff`, doc/integration.rst,
Hand-off files) collects the sealed and filled chip GDS, the slice's filled
GDS, both levels' LEF, the slice's Liberty at slow, typical and fast, the
netlists with and without supply pins, SPEF at three RC corners, the SDC of
every mode, the pad order, the I/O budget sheet and the timing summary, with a
manifest of sources and checksums. `make handoff` built it with 26 files from the databases and sign-off runs of run `h` (its MANIFEST names each source and checksum, and the commit it was built at). The timing summary
(runs/2026-12-24_timing_summary.rst) and the I/O budget sheet
(runs/2026-12-24_io_budget.rst) are generated from run `h` by their
committed scripts. `signoff run --release` was not run, since the top does not
pass. No single `make signoff` from a clean checkout was completed: run `h`
was assembled from the steps that `make signoff` runs (the top from the
floorplan, its ECO, the seal, the sign-off command and the own checks), on
the slice of run `f`, which those steps leave unchanged.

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
