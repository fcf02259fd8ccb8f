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

![peafowl_chip, release 2.0 base, sealed and filled (clean run l)](runs/images/peafowl_chip_2_0_base_final.png)

## Status

**Not signed off.** The shipping release is 1.3, commit 9e9de5d. No release is signed off,
and `signoff run --release` was not run for any, because the two pad rows below stay open
at every top level.

The head is the first step of release 2.0, its base, and not a release. Release 2.0 is the
next full mask set on the same die, pad ring, pad order and package. In this step its RTL
holds releases 1.2 and 1.3 as ordinary logic (`IRQ_LOW`, and `irq` and `pkt_det` each held
17 cycles by a tail register of its own), `ID` reads 0x50460200, and both levels are laid
out again from a new synthesis, with the spare clusters at their full count. Against
release 1.3's patched RTL only `ID` and one header comment differ (`make fold-check`). The
second step gates the core clock to save power, against the plan in the specification
(Clock gating plan) and the baseline in run record Power baseline: release 1.3 draws
74.80 mW (clean run `j`'s sign-off power run; top's own cells 31.66 mW, each slice
21.57 mW) and the release 2.0 base 73.15 mW (run `l`; 30.01 mW), at func, typical corner,
on the sustained workload. Gating the 102 groups of core_clk registers whose enable is high
in under half of the cycles (161 gates over the chip, 3,353 registers) is estimated to take
the base to about 60.1 mW. The gate cell was tried on one slice register group in a scratch
build: no step refused or resized it, and its CLK to GCLK delay is 0.31 ns at slow and
39 fF against 0.14 ns for a `buf_8` (run record Power baseline, Clock gate trial).

Clean run `l` is `SIGNOFF_RECORD=1 make signoff` in a fresh clone of commit a1d78b2 with an
empty `build/`, at eight flow threads and six sign-off threads, from 11:00 to 14:30 UTC
(210 min; run record Clean run l). Of the files that `make signoff` reads, later commits
change only `scripts/irq_hold_check.py` (its list of levels, now `peafowl_chip` alone, and a
comment) and the Makefile (new targets); the head's pin and hold checks on run `l`'s pad
edges give the same IRQ PIN PASS and IRQ HOLD PASS.

- `search_slice`: **SIGNOFF PASS** (29 checks pass, `record` 19 of 19), setup +0.309 ns,
  hold +0.069 ns. Its final database and GDS are byte-equal to release 1.1's
  (`make slice-release-check`: 88 of 88 record lines).
- `peafowl_chip`: **SIGNOFF OPEN**, on electrical at the two pad rows of `signoff/pending`
  alone (16 of 28 items); 28 checks pass, among them the bench on RTL and both netlists,
  coverage, mutants, equivalence, slack (setup +0.906 ns, hold +0.055 ns), clocks, IR,
  antenna, routing, DRC and LVS of the sealed GDS. The run wrote the top's new figures to
  runs/signoff.csv (`record` N/A in this run; later runs are compared with them).
- Both pins reach 160 ns at the pin at slow and fast with no pending row (`make irq-pin`):
  `irq` 168.8 ns at slow (169.5 ns with `IRQ_LOW` set), `pkt_det` 168.9 ns at slow and
  169.3 ns at fast.
- Own checks: 21 of 25 steps pass. The step `signoff-chip` fails because the top's verdict
  is OPEN, not PASS. Three own checks miss on the new layout, and all three are open:
  - `clock-tree`: the buffer beside `u_core.u_slice1/seq_power_shift[2]` gives its pin a
    0.082 ns edge at slow against the view's 0.060 ns (limit 20 ps). Its input net runs
    from `u_core.u_search_seq.slice_power_shift[2]` (a `sdfrbpq_2`) 290 um away and also
    reaches a repair buffer 420 um to the driver's west, so the buffer's input edge is
    0.565 ns at slow (the other slice's buffer gets 0.205 ns and passes 0.054 ns). The other 65 slice inputs, both slice clock
    pins (11 ps apart), skew (0.435 ns) and insertion (2.722 ns) pass.
  - `core-electrical`: two pins of one net, `_38304_/A2` and the margin diode
    `eco_margin_diode_3/A`, see 1.0038 ns at slow against 1.0 ns. The ECO places the
    margin diodes after its last slew pass, and this diode's load tipped a `buf_2` net
    over the limit. Sign-off's electrical check counts them among its open items, because
    the pad slew row holds every slew item of that mode and corner open, and the own check
    is there to catch such pins.
  - `strict-antenna`: 12 markers, the `D` input of `u_core.u_soft_map.pwr1_bin_q[2]` at
    a cumulative ratio of 203.04 on Metal2 to TopMetal2 (limit 200). `check_antennas` read
    that pin at 54.46 on Metal2, far under the ECO's 190 margin, so no margin diode was
    placed; why the deck reads 3.7 times more was not found.
  The fix for each belongs in the ECO (`flow/peafowl_chip/eco_timing.tcl`) and needs a new
  layout and a clean run. Every other own check passes: flat timing, flat-compare (17 ps),
  macro clock drivers (44 to 55 um), I/O budget (76 of 76), strap EM, IR sum (0.769% and
  0.558%), scan shift (8 of 8 chains), reset (no X), IRQ hold, pin check, pad order and
  floorplan.

Release 1.3 rebuilt from its commit (run `k`, run record Release 1.3 rebuild):

- `make release-rebuild RELEASE=1.3` checked commit 9e9de5d out into `build/release_1.3/src`
  with no build folder and no locked limits beside it and ran its `ECO2_RECORD=1 make
  signoff` at eight flow threads (253 min, beside run `l`). The record check passed: 448 of
  448 lines of `releases/release_1.3.record` (final databases and GDS of both levels and of
  releases 1.1 to 1.3, thread counts, tool versions, and the sha256 of release 1.3's limits,
  sign-off configurations, pending list and bench). The record was written from clean run
  `j`'s own databases, and the check stops on a copy of them with one bit of
  `eco2/6_final.odb` flipped (exit 1).
- Verdicts: `search_slice` SIGNOFF PASS and `peafowl_chip_eco1` SIGNOFF OPEN on the pad rows
  (30 checks pass, `record` 21 of 21), as in run `j`. The machine ran out of memory twice
  with run `l` beside the rebuild, and the kernel stopped the sign-offs of `peafowl_chip`
  (release 1.1) and `peafowl_chip_eco2` (release 1.3). Release 1.3's sign-off was run again on the same databases by the release's own step
  (`ECO2_PART=signoff`): SIGNOFF OPEN on the pad rows alone, 29 checks pass, `[frozen]` 16 of
  16, `goals` 8 of 8, and its 19 figures equal release 1.3's recorded row; its own checks
  pass 16 of 16. Release 1.1's
  top sign-off was not run again in this session; its databases pass the record check.

Open, each in `signoff/pending`:

- `peafowl_chip:electrical:capacitance/*`: the 13 bidirectional pad pins
  (`sg13g2_IOPadInOut16mA`: `smp_q[7:0]` and `gpio[4:0]`) carry 10.29 pF against the pad
  tables' 10 pF. The SDC's board load is 10 pF, the most that the requirements allow. Of
  the 0.29 pF above it, about 0.27 pF is the pad pin's own input capacitance (0.2716 pF in
  the pad Liberty at slow), which timing counts as a load on the pin that drives it, and
  about 0.02 pF is the bond pad and its wire. Without the pin's own capacitance the load,
  10.02 pF, would still be past the tables' end. The three `Out16mA` pads, whose pad pin
  has no input capacitance and whose tables reach 15 pF, pass.
- `peafowl_chip:electrical:slew/*`, a `tool:` row: sign-off judges the slew of the bond pad
  cells on the same nets (2.89 ns at slow against the SDC's 1.0 ns) and refuses their pin
  under `[[timing.macro_pin]]`. Tried again with signoff 1.6d on 2026-12-27 on run `l`'s databases (`IO_BOND_u_pad_56_gpio2.u_pad/pad`): still refused, 'matches no macro or pad pin (INSTANCE/PIN)'. The I/O budget sheet (`make io-budget`) stands
  in: it times every interface through the pads at the board load.
- `gold_polynomials`: the Gold code pair is this design's own; the standard's subclause was
  not available to compare (integration notes, Gold code pair).

The pin misses of releases 1.1 and 1.2 (`irq` and `pkt_det` at 158.9 ns) stay in those
releases' own pending lists, in their commits.

CI (`scripts/ci.sh` in a fresh clone with an empty `HOME`) passed 23 of 23 steps at commit
32d0718 in 590 s (9.8 min) at its default thread cap of 12, with one of run `k`'s sign-offs
beside it, and at commit 5b9bdab in 918 s at a cap of 8 beside run `k`'s heavier part. It
took 41 minutes at release 1.3 (24 steps); the two register-probe benches now compile at
-O0 (90 and 132 s, were about 590 s each), and the steps run side by side.

## Releases

| release | `ID` | commit | sign-off configurations | record | clean run | state |
|---|---|---|---|---|---|---|
| 1.0 | 0x50460100 | 29c1207 | `signoff/search_slice.toml`, `signoff/peafowl_chip.toml` | none | `r` | OPEN on the pad rows |
| 1.1 | 0x50460100 | 06195bc | `signoff/search_slice.toml`, `signoff/peafowl_chip.toml` | `releases/release_1.1.record` | `g` (rebuilt in `i` and `j`) | slice PASS, top OPEN on the pad rows |
| 1.2 | 0x50460101 | 87f7499 | the above and `signoff/peafowl_chip_eco1.toml` | `releases/release_1.2.record` | `i` (rebuilt in `j`) | slice PASS, tops OPEN on the pad rows |
| 1.3 | 0x50460102 | 9e9de5d | the above and `signoff/peafowl_chip_eco2.toml` | `releases/release_1.3.record` | `j`, rebuilt from its commit in `k` | slice PASS, tops OPEN on the pad rows |
| 2.0 base | 0x50460200 | head | `signoff/search_slice.toml`, `signoff/peafowl_chip.toml` | none (not a release) | `l` | slice PASS, top OPEN on the pad rows, three own checks missed |

The configurations of releases 1.2 and 1.3, their patches, change scripts and pending rows
are in those commits only. `releases/releases.tsv` gives each release's commit, thread count
and build command, and `make release-rebuild RELEASE=N` rebuilds it (Build). What each
release changed and why is in the specification (Revisions) and the release notes
(doc/release_notes.rst).

## Targets

Each target against the figure of the release 2.0 base, measured in clean run `l` (run record
Clean run l) unless the run column names another. The shipping release 1.3's figures are in
run record Clean run j and in its commit's README. Table of runs: runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| passes per fragment (bench) | 24 | 24 | l, bench |
| sample overruns (bench) | 0 | 0 | l, bench |
| pass turnaround (bench) | 80 cycles | 70 | l, bench |
| swap to pass 0 (bench) | 80 cycles | 69 | l, bench |
| bench on RTL and netlists | all pass | 17 of 17 items, gate simulation 24 of 24 | l |
| RTL coverage, top | 90% lines and branches | 99.18% lines, 96.65% branches | l |
| RTL coverage, slice | 90% lines and branches | 100% lines, 100% branches | l |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | l |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | l |
| top's own cells (flow synthesis) | 24,000 planned | 23,229 (21,317 without buffers and ties) | l, size |
| slice cells (flow synthesis, area mapping) | 22,000 planned | 10,049 | l, size |
| standard cells, all levels | about 30,000 (estimate); planned 41,463 | 41,403 without buffers and ties, spare cells not counted | l, `all_levels_cells` |
| spare-cell clusters | one per 1,000 logic cells, every free point within 250 um | top 53, slice 12, all free (106 and 24 spare flops off the chains) | l, floorplan checks, `scan-sim` |
| die outline | at most 7,260,000 um2 | 2,694 x 2,694 um, 7,257,636 um2 | l |
| flat starting utilization | 52% | 51.54% (placed: 55.9%, band 47 to 57%) | l, `make flat-utilization`, `make chip-check` |
| pad order against the pinout | 0 mismatches | 0 of 64 | l |
| slice sign-off | SIGNOFF PASS | PASS: setup +0.309 ns, hold +0.069 ns; database and GDS byte-equal to release 1.1's (88 of 88 record lines) | l, `make slice-release-check` |
| top setup, slow corner | 0 ns | +0.906 ns (func) | l |
| top hold, all modes and corners | 0 ns | +0.055 ns (shift and capture, fast) | l |
| top static IR drop | 2.0% (3% with the slice) | VDD 0.69%, VSS 0.48% (sum with the slice 0.77% on VDD, 0.56% on VSS) | l, `ir-sum` |
| clock insertion, slow | 3.5 ns | 2.722 ns (func, flat over every sink) | l, `clock-tree` |
| clock skew, every sink | 0.6 ns | 0.435 ns (func, slow), 0.239 ns (fast) | l, `clock-tree` |
| macro clock drivers | a buffer beside every macro clock pin | 44 to 55 um from the pin | l, `macro-clock-drivers` |
| slice clock pins | within 20 ps at slow and fast, at the views' edge | 11 ps (slow), 5 ps (fast), edges within 1 ps of the views' | l, `clock-tree` |
| slice data inputs | a buffer beside each, its edge within 20 ps of the views' | **missed**: 65 of 66 at slow; `u_core.u_slice1/seq_power_shift[2]` 0.082 ns against the view's 0.060 ns | l, `clock-tree` |
| clock pin slew, typical | 150 ps | 73.7 ps; clocks 21 of 21 | l, clocks |
| port skew at the core_clk ports | 0.5 ns in func (1.2 ns in shift and capture, 40 ns period) | 0.222 ns | l, clocks |
| core pins' transition | Liberty's and 1.0 ns | **missed**: two pins of one net at 1.0038 ns at slow (`_38304_/A2` and the margin diode `eco_margin_diode_3/A`), hidden in sign-off under the pad slew row | l, `core-electrical` |
| core and SRAM pins' capacitance | Liberty's | no pin over | l, electrical, `core-electrical` |
| pad pins at the board load | pad tables' range (10 pF for InOut16mA) | 13 InOut16mA pins at 10.29 pF (open); the Out16mA pads pass | l, electrical |
| router DRC, antennas | 0 | 0 router violations; antenna 1 of 1 | l |
| antennas in the sealed GDS, diode counted from the layer that joins it | 0 markers | **missed**: 12 markers, the `D` input of `u_core.u_soft_map.pwr1_bin_q[2]` at a cumulative ratio of 203.04 on Metal2 to TopMetal2 | l, `strict-antenna` |
| DRC of the sealed GDS (density included) | 0 | 0 | l |
| LVS of the sealed GDS | clean | 26 of 26 items pass | l |
| scan chains through the final netlists | 8 | 8 of 8 shift | l, `scan-sim` |
| IRQ and detect hold | 16 cycles, 160 ns at the pin | 17 cycles at both registers. At the pin, `irq` 168.8 ns at slow (169.5 with `IRQ_LOW` set), `pkt_det` 168.9 ns at slow and 169.3 ns at fast, with no pending row | l, `irq-pin` |
| no control output X after reset | none | none (Icarus, test_mode 0 and 1) | l, `reset-x` |
| I/O budgets, slow and fast | all met | 76 of 76 met; pad figures at 10 pF | l, `io-budget` |
| strap electromigration | DC limits of the technology LEF | 581,100 segments, none over | l, `strap-em` |
| flat timing against sign-off at the slice boundary | a few tens of ps | up to 17 ps, 0 of 120 paths over 50 ps | l, `flat-compare` |
| power, func, typical, sustained workload | none yet (goals come with the second step) | 73.15 mW (top's own cells 30.01 mW, each slice 21.57 mW); about 60.1 mW estimated after gating | l, power; run record Power baseline |
| top sign-off | SIGNOFF PASS | OPEN: electrical at the two pad rows only; 28 checks pass | l |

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
estimate. The release 2.0 base counts 41,403 (clean run `l`): its top has 23,229 cells at
synthesis with releases 1.2 and 1.3 in the RTL.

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

### Spare cells

The top holds 53 spare-cell clusters and each slice 12 (specification, Spare cells).
A cluster has two `sg13g2_sdfrbpq_1`, two `sg13g2_nand2_1`, two `sg13g2_nor2_1`, two
`sg13g2_inv_1`, one each of `sg13g2_mux2_1`, `sg13g2_xor2_1`, `sg13g2_a21o_1` and
`sg13g2_buf_2`, and four `sg13g2_tielo` that tie every input low; outputs are open and
names are `spareN_KIND`. One cluster stands at the free point nearest the centre of
every 225 um square of the core: in the channels between the SRAM rows and beside the
control logic in the north and south channels, in the 20 um channel below the symbol
store, in the strips and the gap beside the slices, and over the slice's rows around
its store. No point of either core outside the keep-outs is more than 224 um (top) or
229 um (slice) from one (run `f`). They are not planned cells: sign-off's cell count
over all levels leaves them out.

## RTL freeze

The RTL was frozen at commit 3b86fba (N_LANES 48). Two changes came after it,
each with its reason: the derived resets are gated by the core reset (from the
slice's gate simulation), and each slice's scan input passes a kit AND gate
with the scan enable (the equivalence check differed at those eight macro
inputs after the flow's scan stitching; review table row 25).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, test mode), integration notes, review table, verification plan, release notes |
| `rtl/` | SystemVerilog, one module per file; `peafowl_pkg.sv` holds the shared sizes |
| `model/` | bit-accurate Python reference model and the generator of the bench cases |
| `tb/` | self-checking top-level testbench (pads only) |
| `releases/` | released commits and their build commands (`releases.tsv`) and the release records of 1.1, 1.2 and 1.3 |
| `tests/` | generated bench cases and the own checks' inputs (`tests/cases/`), unit benches (`tests/unit/`), the own checks' cases (`tests/*/run.sh`) and the clock gate trial (`tests/gate_trial/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of both levels, the top's timing ECO, pad order |
| `scripts/` | project checks, fill, hand-off and CI scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design descriptions read by the sign-off command |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed IHP SG13G2 kit, OpenROAD-flow-scripts, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off: only SIGNOFF PASS is signed off.

## Build

    make test

runs what CI runs (`.ci/run` installs pytest and calls it), side by side under a thread cap
(`CI_THREADS`, 12 by default), and closes with one line per step and a count: the model's
self-test and the check that the committed cases match the model; `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the slice flow through detailed
placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply; `signoff run --early` on each level; the slice's
three timing views from its placed database, which fail unless every delay table is ordered
fast < typ < slow; the floorplan and scan target check; the four-state reset and IRQ hold
checks; the bench runs that read register names, which sign-off refuses (`make irq-probe`,
the `irq` pin rule under `IRQ_LOW` changes, and `make pkt-force`, the `pkt_det` flag forced
through its hold and tail), each also on a weakened copy of the RTL that it must catch;
`make fold-check`, release 1.3's patched RTL and testbench rebuilt from its commit against
`rtl/` and `tb/`; and the cases of the project's own checks (`tests/*/run.sh`: antenna
report reader, pin check, floorplan spare items, views' derate and corner order, release
record, core electrical items, fold check, power baseline).
At commit 32d0718 it took 590 s (9.8 min) at the default cap.

    make signoff

rebuilds both levels from the sources to the sealed, filled GDS (the slice, its views and
fill, the top and its ECO), runs the sign-off command on both levels, the top's beside the
own checks, and closes with one line per step. The flow runs at eight threads
(`FLOW_THREADS`), the count that the slice's byte-equal rebuilds need; `SIGNOFF_THREADS`
sets the sign-off command's. The first run of a changed top netlist writes the top's figures
to runs/signoff.csv with `SIGNOFF_RECORD=1`, and later runs are compared with them.
Clean run `l` took 210 minutes on the 15-core machine, beside release 1.3's rebuild.

    make release-rebuild RELEASE=1.3

checks the release commit out into `build/release_1.3/src`, a new work tree with no build
folder and no locked limits beside it, runs the command that built the release there
(`releases/releases.tsv`: release 1.3's is `ECO2_RECORD=1 make signoff` at eight flow
threads), so that the release is judged by its own commit's limits, bench and pending list,
and then checks the final databases and GDS of both levels, the thread counts, the tool
versions and (from release 1.3) the sha256 of that commit's limits, bench and pending list
against the release's record in `releases/`. It exits 0 only when the record check passes.
The rebuild of release 1.3 took 253 minutes beside clean run `l`, and two of its sign-offs
ran out of memory there (run record Release 1.3 rebuild): give it the machine alone.

Other targets: `make slice-place`, `make chip-place` (any flow stage after the prefix),
`make chip-eco`, `make chip-sealed`, `make handoff` (the hand-off views in `build/handoff`),
`make function`, `make model`, `make cases`, and each own check by name (`make flat-timing`,
`make clock-tree`, `make io-budget`, `make irq-pin`, `make scan-sim`, ...). The power
baseline is `scripts/power_baseline.py` on two sign-off run folders (run record Power
baseline, Commands).
