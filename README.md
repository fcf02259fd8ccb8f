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

![peafowl_chip, release 2.0 base with the function mends, final layout of run ao](runs/images/peafowl_chip_2_0_run_ao_final.png)

## Status

**Not signed off.** The shipping release is 1.3, commit 9e9de5d. No release is signed off,
and `signoff run --release` was not run for any, because the two pad rows below stay open
at every top level.

The head is release 2.0's base, and not a release: the next full mask set on the same die,
pad ring, pad order and package. Its RTL holds releases 1.2 and 1.3 as ordinary logic
(commit a1d78b2; `make fold-check`), `ID` reads 0x50460200, and it mends five function bugs
(specification, Revisions):

- the sign trial of bin -4 is decided by a metric of symbol energy and of the turn between
  consecutive symbols, which does not depend on the symbols' angle (specification, Sign of
  bin -4); with no noise it keeps the right word at every SF from 2 to 512;
- two windows wait for an open read burst and are copied in order when it ends, and a
  window is taken whole or abandoned without a number at `SOFT_SEARCH` (Window results);
- a fill that completes while the code generator prepares pass 0 waits for it instead of
  being lost, and a new search drops the window, passes and turnaround of a fragment that
  an earlier search was still searching, however many searches started since (Fragment
  buffers).

Each mend has a case in the bench (`+sign_trial`, `+burst_windows`, `+restart`,
`+double_restart`, `+soft_search`) that fails on the earlier RTL and passes on the head's (doc/verification.rst).
`+trial_diagonal` plays the SF 16 trial pair with the carrier at -45 degrees and catches
mutant 96, which the other cases missed. The input pads are timed with a 1.0 ns board edge
(20 to 80%, 1.33 ns from 10 to 90% at the pad), which the interface and the integration
notes (Board) require of the board.

The second step of release 2.0 gates the core clock to save power, against the plan in the
specification (Clock gating plan) and the baseline in run record Power baseline (release
1.3: 74.80 mW; release 2.0 base before the mends: 73.15 mW in run `l`). The mends raise the
top's power on the sustained workload (to 80.41 mW in runs `an` and `ao`), mostly the trial metric's multiplier,
which runs on every despread pass.

The top's synthesis keeps abc's delay mapping but drops abc's buffering and sizing after it
(commit 48f2e04). With the sign trial's multiplier as abc's longest path, that buffering and
sizing had grown the top's cells by about 60,000 um2 over the whole design, to 54.59% flat
utilization; the top is now at 52.94% (run record Top synthesis, abc's buffering). Its
global routing keeps 0.5 of Metal2 in place of 0.65 (commit e60c016), since every net from
south to north takes one of the three channels beside the slices.

The layout is run `ao` (run record Run ao): run `an`'s layout with the setup fix stage of
commit 9528d0f, which judges slew and hold again on a fresh extraction after its reroutes
(`flow/peafowl_chip/eco_close.tcl`), then sealing, the top's sign-off with `--record` and the
own checks of `make signoff` (`SIGNOFF_FROM=chip-eco-fix`, in a fresh clone of 9528d0f with a
copy of run `an`'s build). Its slice, base and ECO variant are run `an`'s. The ECO script
at 9528d0f runs the same closing rounds after its own reroutes; a full `make signoff` at that
commit has not been run.

Since run `an`, the ECO and the setup fix extract the rerouted layout in a process of their own, judge slew
and hold on it, reroute what changed and repeat until a round changes nothing (at most three);
then every pin is checked against its slew and capacitance limit, and in the setup fix, which
writes the final top, a pin over its limit stops the stage. `tests/eco_close/run.sh` runs
that check alone on a routed top (not in CI): on run `an`'s final top it lists `A_DIN[46]`
at 0.6126 ns and exits 1. In run `ao` the closing rounds buffered that pin's net and two others,
split one slice-input net and upsized one buffer, changed nothing in the third round, and
left no pin over its limit.

Run `an` (run record Run an) is `make signoff` in a fresh clone with an empty
build folder at eight flow threads, from synthesis to the sealed GDS, the sign-off command
with `--record` and the own checks. The clone was moved from ce0d7cf to the commits below
while the slice's first step ran and, after a first top flow was stopped at routing, to
500c078 before the whole script ran again (make kept the slice's steps); the run record says
what each move changed. Later commits add `make frame-drc` (run on run `an`'s sealed GDS after
the script) and change documents, run records and the recorded figures only. Since run `am`:

- a VDD pad's strap, on TopMetal2 on every side, lands on the pad's TopMetal2 bar with no
  TopVia2 array of ours. The west and east VDD pads had arrays over the pad's own TopVia2
  cuts, closer than TV2.b's 1.06 um, inside the pads, where the sign-off command reads no
  marker (commit 0f681a5);
- the TopMetal2 core rings stand 5 um apart (TM2.bR, one of the kit's recommended rules,
  which only its extra rules deck holds), and all rings start 5 um from the core, which keeps
  their outer edge 30 um out, 2.4 um clear of the north pads' TopMetal1 (commit 500c078);
- the top's sign-off runs the kit's extra rules too (`[decks] extra_rules = true`);
- `make frame-drc` (`scripts/frame_drc.py`, a step of `make signoff`) runs the kit's main deck
  and extra rules on the frame of the sealed top, the die less the core area, and counts
  every marker that the frame's placed cells alone do not show and the cut did not make. On
  a floorplan with ce0d7cf's pad straps it fails with 1,152 TV2.b markers; on run `an` it
  passes. It did not show the two TM2.bR markers of ce0d7cf's rings on that floorplan (run
  record Run an); sign-off's extra rules cover that rule over the whole die;
- the bench's `spi` run writes every `SF_LOG2` value and reads `DSP_CTRL` back, and the
  fault `tests/faults/sf_log2_clamp.patch` (the clamp to 9 removed) is a `[[fault]]` of the
  top's configuration, which the `faults` check plants and the `spi` run catches
  (doc/verification.rst, One-line faults).

The ECO is run `am`'s (commit 5ac6b2d), run in run `an`. In run `ao` the fix stage found
setup met (+0.20 ns in the session), rerouted three nets after its hold repair, and then ran
the closing rounds.

Results:

- `search_slice` (run `an`, kept in run `ao`): **SIGNOFF PASS**, 29 checks pass, its
  recorded figures 19 of 19, setup +0.309 ns, hold +0.069 ns. Its final database and GDS are
  byte-equal to release 1.1's (`make slice-release-check` on run `an`'s build: 88 of 88
  record lines).
- `peafowl_chip` (run `ao`): **SIGNOFF OPEN** on the two pad rows of `signoff/pending` alone.
  29 checks pass: slack (63 of 63 items: setup +0.196 ns, hold +0.053 ns), the bench (17 of
  17, gate simulation 24 of 24), coverage, mutants (28 of 30, 18 of 20 control), faults (1
  of 1), equivalence, clocks (21 of 21), IR, antenna, routing, DRC with the kit's extra rules
  (3 of 3 items; 960 Pad.fR markers where a bond pad meets its I/O cell, which the command
  notes and does not count) and LVS (26 of 26) of the sealed GDS, levels and goals. Electrical: 16 of 28 items
  pass, the others are the pad rows'. Its figures are in runs/signoff.csv.
- Own checks of run `ao` (`make signoff` from the fix stage: 19 passed, 2 failed, 6 skipped: the slice's
  steps and sign-off, the top's base and ECO, all run `an`'s): flat timing (setup +0.196 ns, hold
  +0.273 ns in func at slow), the clock tree (test-mode skew 0.549 ns at slow, insertion
  2.808 ns; func 0.439 ns and 2.697 ns), flat utilization (52.91%), scan-sim on the final top
  (8 of 8 chains), reset, IRQ hold, the pin check (`irq` 168.658 ns at slow, 169.529 ns with
  `IRQ_LOW`; `pkt_det` 168.793 ns), the I/O budget (76 of 76 met), macro clock drivers,
  flat-compare (23 ps at most over 120 boundary paths), strap EM (none over), the IR sum (0.770% on VDD with the slice), core-electrical (0 pins over a
  limit), the stricter antenna deck (0 markers), the frame's DRC (5,923 markers, 0 counted),
  pad order and the slice's floorplan. The failed ones are the placed utilization below and
  the top's verdict (OPEN, which the step counts as a failure). The slice clock pins stand
  8 ps apart at slow, and the slice input edges are 0.045 to 0.067 ns at slow against the
  views' 0.060 ns.
- Misses, each with its cause in the run records:
  - `chip-check`: the placed top's utilization is 58.1% against 52% +- 5 (runs `ac` and
    `an`). Five placements were tried (trials `ad` to `ah`); the nearest, 57.7%, came
    with the slice's area mapping and missed setup by 0.573 ns at placement. Scan flops,
    buffers against the fanout and transition limits, ties and spare cells add 5.2 points
    to the flat figure on the fixed core.
  - The 13 bidirectional pad pins (`smp_q`, `gpio`) see the board's 1.0 ns edge as 1.33 ns
    against the pad Liberty's default limit of 1.2 ns; no cell on the chip can change it.
    It stands in the pad slew row of `signoff/pending`.

Run `am` (run `ac`'s routed top with the ECO of 5ac6b2d and the fix stage of 5ef0670) was the
layout quoted before: OPEN on the pad rows at +0.021 ns, with the TV2.b and TM2.bR faults
that its sign-off did not show. The fix stage's two-round variant of trial `al` is a patch in
`flow/peafowl_chip/trials`, outside the build and CI (flow notes).

Known issues (faults that break the kit's rules or the project's limits and that the sign-off
command does not show):

- None. No fault found in a clean build of ce0d7cf remains in run `ao`: TV2.b inside the
  west and east VDD pads (commit 0f681a5; `frame-drc` 0 markers counted) and TM2.bR between
  the TopMetal2 rings (commit 500c078; sign-off's DRC with the extra rules, 0 markers).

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
  under `[[timing.macro_pin]]`. Tried again with signoff 1.6d on 2026-12-30 on run `an`'s
  databases (`IO_BOND_u_pad_56_gpio2.u_pad/pad` added to `[[timing.macro_pin]]` in a scratch
  copy of the configuration, `--only electrical`): still refused, 'matches no macro or pad
  pin (INSTANCE/PIN)'. The row's own text names an earlier retry on run `q`'s databases; it
  was left unchanged so that the sign-off runs quoted here read the same row. The I/O budget
  sheet (`make io-budget`) stands in: it times every interface through the pads at the board
  load. The same row holds the bidirectional pads' input edge above.
- `gold_polynomials`: the Gold code pair is this design's own; the standard's subclause was
  not available to compare (integration notes, Gold code pair).
- `flat_utilization`: the own check's miss above, with its figure and attempts.

The pin misses of releases 1.1 and 1.2 (`irq` and `pkt_det` at 158.9 ns) stay in those
releases' own pending lists, in their commits.

CI (`scripts/ci.sh` in a fresh clone with an empty `HOME`, at a thread cap of 6 beside
`make frame-drc`) ran 23 steps at commit 3ffc553 in 1,572 s: 22 passed, and `model` stopped
because that machine's Python had no pytest, which `.ci/run` installs; with pytest installed,
`make model` passed in the same clone (50 tests). `chip-function` now plants the SF_LOG2
fault too (738 s). Later commits change documents, run records, the ECO scripts under
`flow/peafowl_chip` and `flow/flow.mk`'s ECO rules (which CI does not run) and add
`tests/eco_close` (not in CI); CI was not run again after them. At release 1.3 CI
took 41 minutes; the steps now run side by side under the
cap, and the two register-probe benches compile at -O0.

## Releases

| release | `ID` | commit | sign-off configurations | record | clean run | state |
|---|---|---|---|---|---|---|
| 1.0 | 0x50460100 | 29c1207 | `signoff/search_slice.toml`, `signoff/peafowl_chip.toml` | none | `r` | OPEN on the pad rows |
| 1.1 | 0x50460100 | 06195bc | `signoff/search_slice.toml`, `signoff/peafowl_chip.toml` | `releases/release_1.1.record` | `g` (rebuilt in `i` and `j`) | slice PASS, top OPEN on the pad rows |
| 1.2 | 0x50460101 | 87f7499 | the above and `signoff/peafowl_chip_eco1.toml` | `releases/release_1.2.record` | `i` (rebuilt in `j`) | slice PASS, tops OPEN on the pad rows |
| 1.3 | 0x50460102 | 9e9de5d | the above and `signoff/peafowl_chip_eco2.toml` | `releases/release_1.3.record` | `j`, rebuilt from its commit in `k` | slice PASS, tops OPEN on the pad rows |
| 2.0 base | 0x50460200 | head | `signoff/search_slice.toml`, `signoff/peafowl_chip.toml` | none (not a release) | `ao` | slice PASS, top OPEN on the pad rows; own checks miss the placed utilization |

The configurations of releases 1.2 and 1.3, their patches, change scripts and pending rows
are in those commits only. `releases/releases.tsv` gives each release's commit, thread count
and build command, and `make release-rebuild RELEASE=N` rebuilds it (Build). What each
release changed and why is in the specification (Revisions) and the release notes
(doc/release_notes.rst).

## Targets

Each target against the figure of the layout in run `ao` (run record Run ao), or of clean
run `m` where the run column says so. The
shipping release 1.3's figures are in run record Clean run j and in its commit's README.
Table of runs: runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| passes per fragment (bench) | 24 | 24 | ao, bench |
| sample overruns (bench) | 0 | 0 | ao, bench |
| pass turnaround (bench) | 80 cycles | 70 | ao, bench |
| swap to pass 0 (bench) | 80 cycles | 69 | ao, bench |
| bench on RTL and netlists | all pass | 17 of 17 items, gate simulation 24 of 24, the new cases included | ao |
| RTL coverage, top | 90% lines and branches | 99.61% lines, 97.47% branches | ao |
| RTL coverage, slice | 90% lines and branches | 100% lines, 100% branches | m |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20; survivors 26, 27, 91 and 107, with the reasons in doc/verification.rst | ao |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 17 of 20 | m |
| top's own cells (flow synthesis) | 24,000 planned | 26,204 without buffers and ties | ao, size |
| slice cells (flow synthesis, area mapping) | 22,000 planned | 10,049 | m, size |
| standard cells, all levels | about 30,000 (estimate); planned 41,463 | 46,290 without buffers and ties, spare cells not counted | ao, `all_levels_cells` |
| spare-cell clusters | one per 1,000 logic cells, every free point within 250 um | top 53 (farthest free point 226 um), slice 12 (229 um) | ao, floorplan checks, `scan-sim` |
| die outline | at most 7,260,000 um2 | 2,694 x 2,694 um, 7,257,636 um2 | ao |
| flat starting utilization | 52% | 52.91% (placed 58.1%, **missed** against its band of 47 to 57%; five placements tried) | ao, `make flat-utilization`, `make chip-check` |
| pad order against the pinout | 0 mismatches | 0 of 64 | ao |
| slice sign-off | SIGNOFF PASS | PASS: setup +0.309 ns, hold +0.069 ns; database and GDS byte-equal to release 1.1's (88 of 88 record lines) | an, `make slice-release-check` |
| top setup, slow corner | 0 ns | +0.196 ns (func) | ao |
| top hold, all modes and corners | 0 ns | +0.053 ns | ao |
| top static IR drop | 2.0% (3% with the slice) | VDD 0.69% (sum with the slice 0.770% on VDD, 0.563% on VSS) | ao, `ir-sum` |
| clock insertion, slow | 3.5 ns | 2.697 ns in func mode, 2.808 ns in shift and capture (flat over every sink) | ao, `clock-tree` |
| clock skew, every sink | 0.6 ns | 0.549 ns at slow and 0.353 ns at fast in shift and capture; func 0.439 ns (slow), 0.263 ns (fast) | ao, `clock-tree` |
| macro clock drivers | a buffer beside every macro clock pin | beside every pin | ao, `macro-clock-drivers` |
| slice clock pins | within 20 ps at slow and fast, at the views' edge | 8 ps (slow) | ao, `clock-tree` |
| slice data inputs | a buffer beside each, its edge within 20 ps of the views' | 0.045 to 0.067 ns at slow against 0.060 ns, all 66 | ao, `clock-tree` |
| clock pin slew, typical | 150 ps | within 150 ps at every clock pin (clocks 21 of 21) | ao, clocks |
| core pins' transition | Liberty's and 1.0 ns; input pad pins the pad Liberty's | no core or SRAM pin over; the 16 input pad pins at 1.33 ns against the pad Liberty's 3.5 ns pass | ao, `core-electrical` |
| core and SRAM pins' capacitance | Liberty's | no pin over | ao, electrical, `core-electrical` |
| pad pins at the board load | pad tables' range (10 pF for InOut16mA) | 13 InOut16mA pins at 10.29 pF (open); the Out16mA pads pass | ao, electrical |
| router DRC, antennas | 0 | 0 router violations; antenna 1 of 1 | ao |
| antennas in the sealed GDS, diode counted from the layer that joins it | 0 markers | 0 markers | ao, `strict-antenna` |
| DRC of the sealed GDS (density and the kit's extra rules included) | 0 | 0 (3 of 3 items); on the frame, inside the pads too, 0 of 5,923 markers counted | ao, drc, `frame-drc` |
| LVS of the sealed GDS | clean | 26 of 26 items pass | ao |
| scan chains through the final netlists | 8 | 8 of 8 shift, on the final top (`eco_fix`) | ao, `scan-sim` |
| IRQ and detect hold | 16 cycles, 160 ns at the pin | 17 cycles at both registers. At the pin, `irq` 168.658 ns at slow (169.529 with `IRQ_LOW` set), `pkt_det` 168.793 ns at slow, with no pending row | ao, `irq-pin` |
| no control output X after reset | none | none (Icarus, test_mode 0 and 1) | ao, `reset-x` |
| I/O budgets, slow and fast, 1.0 ns board edge | all met | 76 of 76 met; pad figures at 10 pF | ao, `io-budget` |
| strap electromigration | DC limits of the technology LEF | none over | ao, `strap-em` |
| flat timing against sign-off at the slice boundary | a few tens of ps | up to 23 ps, 0 of 120 paths over 50 ps | ao, `flat-compare` |
| power, func, typical, sustained workload | none yet (goals come with the second step) | 80.41 mW (73.15 mW in run `l` before the mends); about 60.1 mW estimated for the base after gating (Power baseline), not yet estimated with the mends | ao, power |
| top sign-off | SIGNOFF PASS | **OPEN**: 29 checks pass; electrical open at the two pad rows alone | ao |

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
from 44,997 to 41,463. The top kept the flow's mapping, since its own area
mapping would have taken the flat utilization to 50.90%, until the sign trial's
multiplier of release 2.0 led that mapping to buffer and size up the whole top
(54.59%). Since commit 48f2e04 the top keeps abc's delay mapping without abc's
buffering and sizing: 26,423 cells at synthesis and 52.94% (run record Top
synthesis, abc's buffering). Clock gates for registers that share an enable gave
32,122 cells in a plain flat synthesis; they were measured, not built (each gate's scan enable,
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
those of commit a1d78b2, which wrote releases 1.2 and 1.3 into the RTL; and the cases of the project's own checks (`tests/*/run.sh`: antenna
report reader, pin check, floorplan spare items, views' derate and corner order, release
record, core electrical items, fold check, power baseline).
At commit fc6a4fa it took 1,805 s (30 min) at a cap of 6, beside a sign-off and an ECO run.

    make signoff

rebuilds both levels from the sources to the sealed, filled GDS (the slice, its views and
fill, the top, its ECO and the setup fix stage), runs the sign-off command on both levels, the top's beside the
own checks, and closes with one line per step. The flow runs at eight threads
(`FLOW_THREADS`), the count that the slice's byte-equal rebuilds need; `SIGNOFF_THREADS`
sets the sign-off command's. The first run of a changed top netlist writes the top's figures
to runs/signoff.csv with `SIGNOFF_RECORD=1`, and later runs are compared with them.
`SIGNOFF_FROM=STEP` starts at a build step (`chip-finish`, `chip-eco`, `chip-eco-fix`, ...) after a run of
the same sources built the ones before it, and lists the skipped steps. Clean run `m` took
169 minutes on the 15-core machine; run `ac`'s top took 28 minutes from its clock tree to
the routed base, trial `ak`'s ECO 35 minutes; run `am`'s fix stage took 6 minutes, its
sealing 2 minutes, and its sign-off and own checks 61 minutes beside the stricter antenna
deck (62 minutes).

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
`make chip-eco`, `make chip-eco-fix`, `make chip-sealed`, `make handoff` (the hand-off views in `build/handoff`),
`make function`, `make model`, `make cases`, and each own check by name (`make flat-timing`,
`make clock-tree`, `make io-budget`, `make irq-pin`, `make scan-sim`, ...). The power
baseline is `scripts/power_baseline.py` on two sign-off run folders (run record Power
baseline, Commands).
