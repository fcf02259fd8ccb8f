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

![peafowl_chip, sealed and filled](runs/images/peafowl_chip_final.png)

## Status

**Not signed off.** Main is commit 50aa926 for the design and its flow (later
commits change records and documents only). The clean run `c` of
`make signoff` at that commit (a fresh clone with an empty `build/`, 152 min;
run record Clean run c) rebuilt both levels to the sealed, filled GDS, the
ECO included, and ran the sign-off command and the own checks:

- `search_slice`: **SIGNOFF PASS** (29 checks pass, `record` 19 of 19).
- `peafowl_chip`: **SIGNOFF OPEN: 29 checks pass, `record` 21 of 21,
  electrical is open** on the two rows of `signoff/pending` at the pads and
  on nothing else.
- Own checks: 12 of 13 pass, the stricter antenna deck among them (0
  markers); the flat comparison fails (a target missed after three attempts).

Every item that stays open stands in `signoff/pending` with its figure and
cause:

- **electrical** (open), at the pads only:
  - The 13 bidirectional pad pins (`sg13g2_IOPadInOut16mA`: `smp_q[7:0]` and
    `gpio[4:0]`) carry 10.29 pF, the SDC's 10 pF board load (the most that
    the requirements allow) plus the on-chip bond pad and wire. They are
    listed under `[[timing.macro_pin]]` and held to the pad Liberty's delay
    tables, which end at 10 pF for that cell: the kit's characterization
    range, not a fault of the command. The three `Out16mA` pads, whose tables
    reach 15 pF, pass.
  - Sign-off also judges the slew of the bond pad cells on the same nets
    (2.89 ns at slow against the SDC's 1.0 ns) and refuses them under
    `[[timing.macro_pin]]` (tried again with signoff 1.6d on 2026-12-25). That
    row is marked `tool:`, and the I/O budget sheet (`make io-budget`) stands
    in: it times every interface through the pads at the board load (76 of 76
    met).
  - No core or SRAM pin is over a limit.
- own checks: the flat comparison, a target missed after three attempts:
  - flat timing and the top's sign-off differ by up to 349 ps at the slice
    boundary (`make flat-compare`, 71 of 120 paths over 50 ps; run record Top
    closure, third pass): the slice's views give each check as one number at
    one edge per port for both instances, and OpenROAD's `write_timing_model`
    leaves out the SDC's 5% derate, which flat timing applies inside the slices.
- The Gold code pair is this design's own; the standard's subclause was not
  available to compare. This row is neither a pad item nor a target with
  three attempts, so the top's closure is not complete while it stands.

Closed in the fifth pass (run record Antenna rules of the sealed top, read
strictly): the kit's antenna deck, with a diode counted only from the layer
that joins it (`make strict-antenna`, run in `make signoff` beside the top's
sign-off), found six gates inside one SRAM at ratios of 200.2 to 221.9 on the
databases of commit 3bddd94, which `check_antennas` passed because it reads
the SRAM's own wiring from the LEF's partial areas. The ECO now puts a diode
beside every SRAM input at a cumulative ratio of 100 or more on a layer that
no diffusion joins yet (51 diodes); the deck finds no marker in run `c`,
setup and hold move by 2 ps, and `record` passes.

Closed in the fourth pass (run record Cell count): the slice maps for area
(`flow/common/synth_area_map.tcl`): 10,049 cells at synthesis for 12,619, setup
+0.431 ns at sign-off. Its flow aims repair 20% under each slew limit, since a
store address pin came out 4% over its limit at sign-off otherwise (clean run
`a`). After the clock tree, a register that the tree builder hangs on a branch
net far from its driver moves to a leaf below it (run `a`: 718 um, 177 ps at
typical against 150). The top keeps the flow's mapping, because its own area
mapping would leave the core at 50.90% flat utilization.

Closed in the third pass (run record Top closure, third pass): the ECO buffers
every macro output whose load is over 85% of its Liberty limit on the
extraction, so the two SRAM output pins of run `h` (69.6 and 65.3 fF against
64 fF) are gone; and one `make signoff` from a clean checkout rebuilt both
levels to the sealed GDS, ran the sign-off command and the own checks in
134 minutes (run record Release run).

Closed in the second pass (run record Top closure, second pass): the pad
straps are drawn as stripes of at most 28 um with a block pin over the pad
each (ir passes: 0.67% on VDD, was 2.10% in run `f`; drc passes with no marker
counted), the clock leaf buffers that the tree builder left far from their
registers move to them (clocks pass), and the ECO repairs slew on the
extraction, before the timing repair and again after the reroute (about 150
core pins over the transition limit in run `f`, none since).

What the first pass closed (run record Top closure): the core grid is fed
from the supply pads, Metal5 is back over the rows at both levels, the scan
enable tree and the test-mode clock roots are built, the tester's timing is
stated and met, equivalence and the RTL comparison pass (scan input gates),
the map banks meet setup, the clock skew over every sink meets 0.6 ns, and
the density rules pass with the slices' own fill.

## Targets

Each target against its measured figure, with the run and commit that measured
it. `c` is the clean run of `make signoff` at commit 50aa926: a fresh clone
with an empty `build/`, both levels rebuilt from the sources to the sealed GDS
(the slice, its views and fill, the top and its ECO), the sign-off command on
both levels and the own checks (run record runs/2026-12-25_clean_run_c.rst).
runs/signoff.csv holds the rows that the working tree's whole sign-off of
commit 3bddd94 wrote with `--record`; run `c`'s figures lie within 2% of them
(`record` passes at both levels). Table of runs: runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| passes per fragment (bench) | 24 | 24 | c, bench |
| sample overruns (bench) | 0 | 0 | c, bench |
| pass turnaround (bench) | 80 cycles | 70 | c, bench |
| swap to pass 0 (bench) | 80 cycles | 69 | c, bench |
| bench on RTL and netlists | all pass | 16 of 16 items, gate simulation 22 of 22 | c |
| RTL coverage, top | 90% lines and branches | 99.17% lines, 96.62% branches | c |
| RTL coverage, slice | 90% lines and branches | 100% lines, 100% branches | c |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | c |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | c |
| top's own cells (flow synthesis) | 24,000 planned | 23,209 (21,377 without buffers and ties) | c, size |
| slice cells (flow synthesis, area mapping) | 22,000 planned | 10,049 (10,043 without buffers and ties) | c, size |
| standard cells, all levels | about 30,000 (estimate); planned 41,463 | 41,463 without buffers and ties | c, `all_levels_cells` |
| die outline | at most 7,260,000 um2 | 2,694 x 2,694 um, 7,257,636 um2 | c |
| flat starting utilization | 52% | 51.52% | c, `make flat-utilization` |
| pad order against the pinout | 0 mismatches | 0 of 64 | c, `scripts/check_pad_order.py` on the final database |
| slice sign-off | SIGNOFF PASS | PASS: setup +0.431 ns, hold +0.054 ns, IR 0.09% | c |
| top setup, slow corner | 0 ns | +0.863 ns (func) | c |
| top hold, all modes and corners | 0 ns | +0.073 ns (fast) | c |
| top static IR drop | 2.0% (3% with the slice) | VDD 0.69%, VSS 0.48% (sum with the slice 0.78% on VDD, 0.56% on VSS) | c, `make ir-sum` |
| clock insertion, slow | 3.5 ns | 2.631 ns (func), 2.635 ns (shift) | c, `make clock-tree`, flat over every sink |
| clock skew, every sink | 0.6 ns | 0.576 ns (func, shift and capture, slow), 0.338 ns (fast) | c, `make clock-tree` |
| clock pin slew, typical | 150 ps | 57.5 ps (clocks 21 of 21) | c, clocks |
| port skew at the core_clk ports | 0.5 ns in func (1.2 ns in shift and capture, 40 ns period) | 0.029 ns (func, slow), 0.155 ns (shift and capture, slow); clocks 21 of 21 | c, clocks |
| core pins' transition | Liberty's and 1.0 ns | no core pin over | c, electrical |
| core and SRAM pins' capacitance | Liberty's | no pin over | c, electrical |
| pad pins at the board load | pad tables' range (10 pF for InOut16mA) | 13 InOut16mA pins at 10.29 pF (open); the Out16mA pads pass | c, electrical |
| router DRC, antennas | 0 | 0 router violations, 0 antenna nets | c |
| antennas in the sealed GDS, diode counted from the layer that joins it | 0 markers | 0 | c, `make strict-antenna` |
| DRC of the sealed GDS (density included) | 0 | 0 | c |
| LVS of the sealed GDS | clean | 26 of 26 items pass | c |
| scan chains through the final netlists | 8 | 8 of 8 shift | c, `make scan-sim` |
| IRQ and detect hold | 16 cycles | 16 cycles shortest | c, `make irq-hold` |
| no control output X after reset | none | none (Icarus, test_mode 0 and 1) | c, `make reset-x` |
| I/O budgets, slow and fast | all met | 76 of 76 met; pad figures at 10 pF | c, `make io-budget` |
| strap electromigration | DC limits of the technology LEF | 577,937 segments, none over | c, `make strap-em` |
| flat timing against sign-off at the slice boundary | a few tens of ps | up to 349 ps, 71 of 120 paths over 50 ps (open) | c, `make flat-compare` |
| top sign-off | SIGNOFF PASS | OPEN (electrical); 29 checks pass | c |

Every timing figure through an output pad is taken at the 10 pF board load,
which lies outside the pad Liberty's max_capacitance (2.10 pF for `Out16mA`,
2.19 pF for `InOut16mA` at the slow corner): those figures are extrapolations
of the kit's pad tables, and for the `InOut16mA` pads beyond the tables' last
point by 3%. The I/O budget sheet marks each of them.

### Cell count

The requirements' "about 30,000 standard cells" is a first estimate, and it
stands as one. The planned size of the chip is the measured one: 41,463 logic
cells over all levels at `N_LANES` 48, its smallest accepted setting, with the
slice mapped for area. The figure is sign-off's `all_levels_cells` (its `levels`
check: buffers and ties left out, the slice counted twice, as it is placed),
measured at commit 3bddd94 and again in clean run `c` of `make signoff` at
commit 50aa926. The design is neither padded nor cut in function to meet the
estimate.

History (run record Cell count): three attempts were made at the estimate.
The first synthesis (run record First synthesis and lane count) read the whole
chip flat with a plain Yosys script (`synth`, `dfflibmap`, `abc` on the slow
Liberty, no buffers) and counted 38,643 cells at `N_LANES` 56 and 36,602 at
48, both slices included (36,489 at commit 3bddd94,
`scripts/cell_count_synth.sh plain`). The flow's synthesis, which the layout is
built from, maps the top with OpenROAD-flow-scripts' script (`ABC_AREA = 1`,
mapped against the 10 ns target, ABC's buffers removed): 23,209 cells with the
slices as black boxes. Since commit 22419d7 the slice maps with abc's own
script for area: 10,049 cells, was 12,619, and the count over all levels went
from 44,997 to 41,463. The top keeps the flow's mapping, since its own area
mapping would take the flat utilization to 50.90% against the requirements'
52%. Clock gates for registers that share an enable gave 32,122 cells in a
plain flat synthesis; they were measured, not built (each gate's scan enable,
its clock tree and its checks).

## RTL freeze

The RTL was frozen at commit 3b86fba (N_LANES 48). Two changes came after it,
each with its reason: the derived resets are gated by the core reset (from the
slice's gate simulation), and each slice's scan input passes a kit AND gate
with the scan enable (the equivalence check differed at those eight macro
inputs after the flow's scan stitching; review table row 25).

## Releases

Release 1.0 is commit 29c1207, on which the clean run `r` of `make signoff`
was made (run record Release run): slice SIGNOFF PASS, top SIGNOFF OPEN
(electrical at the pads), 18 of 20 steps passing. `make handoff` in the same
clone built 26 files from it. It is **not signed off**.

Commit 3bddd94 changes the slice's mapping and slew repair and the top's step
after the clock tree. Its clean run `b`: 128 min 31 s; slice SIGNOFF PASS; top
SIGNOFF FAIL on `record` only, since that commit's runs/signoff.csv still held
run `r`'s top row (run record Clean run b); own checks 12 of 13.

Commit 50aa926 adds the ECO's diodes at the SRAM inputs and the stricter
antenna check. Its clean run `c`: 152 min 16 s; slice SIGNOFF PASS; top
SIGNOFF OPEN (electrical at the pads, both rows in `signoff/pending`), `record`
passing; own checks 12 of 13, with the flat comparison open (run record Clean
run c). It is the newest candidate and is **not signed off**:
`signoff run --release` was not run, since the top does not pass.

Hand-off: `make handoff` builds 26 files in `build/handoff` from the final
databases and sign-off runs with a clean tree: the sealed and filled chip GDS,
the slice's filled GDS, both levels' LEF, the slice's Liberty at slow, typical
and fast (each written in a session of its own from sign-off's RC corner), the
netlists with and without supply pins, SPEF of both levels at three RC corners,
the SDC of every mode, the pad order (checked, 0 mismatches), the I/O budget
sheet and the timing summary, with a MANIFEST of sources and checksums
(doc/integration.rst, Hand-off files). In
clean run `c`'s clone it built 26 files from commit 50aa926 in 37 s. The I/O
budget sheet (runs/2026-12-25_io_budget.rst) and the timing summary
(runs/2026-12-25_timing_summary.rst) committed here are generated from run `c` by
their committed scripts; the summary gives that run's verdict of the top, OPEN.

Closed: function, bench, coverage and mutants at both levels; the slice's
sign-off; at the top, timing in every mode and corner, clocks, IR drop, the
grid, DRC and LVS of the sealed GDS, equivalence, crossings, antennas (the
stricter deck included) and routing; every own check but the flat comparison. Open: the top's electrical
item at the pads (the kit's characterization range, and a `tool:` row), the
flat comparison at the slice boundary (missed after three attempts), and the
Gold code pair, each in `signoff/pending` with its figure and cause. The cell
count stands at its planned size, 41,463 logic cells over all levels (Cell
count above).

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
`signoff run --early` on each level; the floorplan and scan target check; the
four-state reset and IRQ hold checks; and the cases of the stricter antenna
check's report reader and deck writer (`tests/antenna/run.sh`). The closing line counts the steps
that passed and failed.

    make signoff

rebuilds both levels from the sources to the sealed, filled GDS (the slice, its
views and fill, the top and its ECO), runs the sign-off command on both levels
and then the project's own checks, and closes with one line per step. On the
machine of the clean runs (15 cores, 48 GiB), at the flow's eight threads, it
took 128 to 152 minutes (clean runs `r` at commit 29c1207: 134 min, `b` at
3bddd94: 128 min 31 s, `c` at 50aa926: 152 min 16 s). From a clean checkout
of commit 78af951 on another 15-core machine it took 274 minutes, most of the
difference in the top's DRC and sign-off (8,163 s) and the ECO (2,705 s).
`make handoff` then collects the hand-off views
(doc/integration.rst, Hand-off files).

Other targets: `make slice-place`, `make chip-place` (any ORFS stage after the
prefix), `make chip-eco`, `make chip-sealed`, `make function`, `make model`,
`make cases`, and each own check by name (`make flat-timing`, `make clock-tree`,
`make io-budget`, `make scan-sim`, ...).
