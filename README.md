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

**Not signed off.** Three releases stand, none signed off, and `signoff run --release` was
not run for any. The shipping release is 1.3, commit 9e9de5d, built in clean run `j`.

Release 1.3 is a second change in the metal layers alone, made on release 1.2's top:
`pkt_det` is held one cycle past its count by a hold-tail register of its own, so that its
pulse at the pin reaches 160 ns, and `ID` reads 0x50460102 (specification, IRQ and packet
detect). It has its own sign-off configuration, `signoff/peafowl_chip_eco2.toml`, whose
`[frozen]` table holds Metal4 and Via3 with everything above them (run records Release 1.3
change and Clean run j). Clean run `j` is a fresh clone with an empty `build/`, started at
commit 7a9ec5e and fast-forwarded to 9e9de5d during release 1.1's ECO step, before any
release 1.3 step ran; the two commits differ in the three release 1.3 layout scripts alone
(`flow/peafowl_chip/eco2_*.tcl`), which no earlier step reads. `ECO2_RECORD=1 make signoff`
took 304 min:

- `peafowl_chip_eco2` (release 1.3): **SIGNOFF OPEN**, on electrical at the two pad rows of
  `signoff/pending` alone (16 of 28 items, as at releases 1.1 and 1.2, none of them a core
  pin); 29 checks pass, among them `[frozen]` (16 of 16: ports, pins, placement, base
  layers and clock tree unchanged with the spare cells excepted, and Metal4, Via3, Metal5,
  Via4, TopMetal1, TopVia1, TopMetal2 and TopVia2 unchanged), `goals` (8 of 8: no cell
  added, removed, moved or resized), equivalence with the patched RTL's synthesis, the 1.3
  bench on RTL and both netlists, coverage, mutants, slack (setup +1.098 ns, hold
  +0.073 ns, as at 1.2), clocks, routing, LVS and DRC of the sealed GDS. The run wrote the
  level's first figures to runs/signoff.csv.
- `pkt_det` pulses 168.9 ns at the pin at slow and 169.3 ns at fast, `irq` 168.4 ns (169.2
  with `IRQ_LOW` set), against 160 ns; both hold paths between the tail and the `pkt_det`
  register meet at fast (+0.310 and +0.373 ns); skew 0.497 ns and insertion 2.740 ns at
  slow, as at 1.2.
- The four tapped nets keep their released wiring and gain a branch on Metal2 and Metal3
  (4 of 4 with every released shape); 13 new or changed nets are routed in full and 28,149
  nets keep their wiring. Masks changed against release 1.2's sealed GDS: Metal1, Metal2,
  Metal3, Via1 and Via2.
- Own checks on the changed top (`scripts/eco2_checks.sh`): 16 of 16 pass, `tail-hold`
  and the pin check among them; strict antenna 0 markers, flat-compare 17 ps, IR 0.770% and
  0.559%, no core pin over a limit.
- `search_slice`: **SIGNOFF PASS** (29 checks pass, `record` 19 of 19), unchanged: its
  database is byte-equal to release 1.1's. Releases 1.1 and 1.2 were rebuilt byte for byte before the changes
  (`make eco1-check-release`, 206 of 206 lines; `make eco2-check-release`, 322 of 322), and
  their sign-offs gave the verdicts of clean run `i`: `peafowl_chip` and `peafowl_chip_eco1`
  SIGNOFF OPEN on the two pad rows alone (29 and 30 checks pass, `record` 21 of 21 each).
- The pin misses of the released levels stay in `signoff/pending` for good
  (`pin_pulse.peafowl_chip.irq`, `.pkt_det` and `pin_pulse.peafowl_chip_eco1.pkt_det`,
  158.9 ns at slow), and the pin check passes on release 1.3 with no row (`make irq-pin`,
  `make eco1-irq-pin`, the `irq-pin` step of `scripts/eco2_checks.sh`).
- Open: the two pad rows at every top level and `gold_polynomials`, as before.
- CI (`scripts/ci.sh` in a fresh clone with an empty `HOME`) passed 24 of 24 steps at commit
  9e9de5d, beside clean run `j`, and again at 24825e9, which adds run j's records.

Release 1.2 (commit 87f7499) is a change of release 1.1 in the metal layers alone: the
irq pin can be set active low (`IRQ_ENABLE` bit 8, `IRQ_LOW`), irq is held one cycle
longer so that its pulse at the pin reaches 16 cycles, and `ID` reads 0x50460101. It is
made from the spare cells on release 1.1's databases and has its own sign-off
configuration, `signoff/peafowl_chip_eco1.toml` (run records Release 1.2 change, Release
comparison and Clean run i). In clean run `i`, from an empty `build/`:

- `peafowl_chip_eco1`: **SIGNOFF OPEN**, on electrical at the two pad rows of
  `signoff/pending` alone (16 of 28 items, as at release 1.1, none of them a core pin);
  29 checks pass, DRC and LVS of the sealed GDS among them (the run took 91 minutes). The
  `[frozen]` check passes
  against release 1.1's final database: ports, pins, pin order, outline, placement, base
  layers and clock tree unchanged (the spare cells excepted), and Metal5, TopMetal1,
  TopMetal2, Via4, TopVia1 and TopVia2 unchanged; no cell added, removed, moved or resized
  (`goals`, 8 of 8). Equivalence with the patched RTL's synthesis, the RTL comparison, the patched
  bench on RTL and on the final netlist, coverage and mutants pass, as do slack in every
  mode and corner (worst setup +1.098 ns, hold +0.073 ns, as at release 1.1), clocks,
  antenna, routing, LVS of the sealed GDS, IR and power. The run
  wrote the level's first figures to runs/signoff.csv (`ECO1_RECORD=1`), so its `record`
  is not applicable and later runs are compared with them.
- `search_slice`: unchanged. Its database is byte-equal to release 1.1's and its GDS has the
  same layer digests (`make eco1-check-release`: 206 of 206 lines), so its SIGNOFF PASS of
  run `i` stands for both releases.
- Own checks on the changed top (`scripts/eco1_checks.sh`): the 11 that read the layout
  and the sources pass (pad order, flat timing, clock tree, macro clock drivers, I/O
  budget, irq at the pin, masks, scan shift on 8 chains, reset, strict antenna with 0
  markers); `core-electrical`, run by hand on the sign-off folder, passes; so do the three that
  read the sign-off run (flat-compare, strap-em, ir-sum: 0.770% and 0.559%). Flat timing meets
  every mode and corner; skew over every sink 0.497 ns at slow (0.454 in 1.1), insertion
  2.740 ns, worst clock pin slew 0.153 ns; `irq` pulses of 168.4 ns at the pin at slow
  (169.2 ns with `IRQ_LOW` set) against 160; no core pin over a slew or capacitance limit
  (`core-electrical`); masks changed: Metal1 to Metal4 and Via1 to Via3.
- Run after clean run `i` on its outputs, with no change to a database (run record Clean
  run i, After the run): the slice's three views are ordered fast < typ < slow in all 64
  delay tables (`scripts/view_corners.py`, now part of `make slice-abstract`);
  `make eco1-irq-probe` passes on the patched RTL and catches a faulty copy;
  `flat_compare.py`, now tied to the database that the sign-off configuration names,
  passes again (17 ps) and stops on a flat run of release 1.1's database.
- Open: the two pad rows of `signoff/pending` under `peafowl_chip_eco1`, with the same
  reasons as release 1.1's; `pkt_det`'s pulse at the pin, 158.9 ns at slow, unchanged from
  release 1.1 and a listed miss of the pin check (release 1.2 leaves `pkt_det` as it is).

Release 1.1 is commit 06195bc, on which the clean run `g` of `make signoff` was made
(a fresh clone with an empty `build/`, 150 min 9 s at eight flow threads; run record
Clean run g). Clean run `i` rebuilt it byte for byte at commit 8d19718 (153 min 45 s,
the same verdicts and 22 of 23 own-check steps) and its release record check passed. It
rebuilt both levels to the sealed, filled GDS, the ECO included, and ran the sign-off
command and the own checks:

- `search_slice`: **SIGNOFF PASS** (29 checks pass, `record` 19 of 19): setup
  +0.309 ns, hold +0.069 ns.
- `peafowl_chip`: **SIGNOFF OPEN**, on electrical at the two pad rows of
  `signoff/pending` only; 29 checks pass, `record` 21 of 21: setup +1.098 ns, hold
  +0.073 ns.
- Own checks: 22 of 23 steps pass; the step that fails is the top's sign-off, whose
  verdict is OPEN. `strict-antenna` reads 0 markers (12 in run `f`), `flat-compare`
  17 ps (0 of 120 paths over 50 ps) and `clock-tree` passes.

What run `g` measured for this release's changes (run records Macro clock drivers,
Slice views against flat timing, Slice input buffers, Spare cells, Antenna margin at
standard-cell inputs):

- Every macro clock pin is driven by a buffer 44 to 55 um away (was 179 to 639 um
  before release 1.1), placed in the clock-tree stage by query. Flat skew over every
  sink 0.454 ns at slow and 0.275 ns at fast (was 0.576 ns at slow), insertion
  2.695 ns (func).
- Both slices' clock pins arrive 15, 5 and 1 ps apart at slow, typical and fast
  (limit 20), on the views' clock edge within 1 ps; each branch has a `buf_16`
  halfway, which the ECO may resize, and one beside the pin.
- Each slice data input is driven by a `buf_4` beside its pin, and the views state
  its setup and hold at that buffer's edge (0.060 ns at slow) with the 5% derate
  inside the slice. Flat timing reads the same extraction as sign-off and agrees with
  it within 17 ps at all 120 boundary paths (was 349 ps at release 1.0's clean
  run `c`).
- Spare-cell clusters: 53 at the top and 12 in each slice, every free point of the
  cores within 224 um (top) and 229 um (slice) of one.

Every item that stays open stands in `signoff/pending` with its figure and cause:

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
    `[[timing.macro_pin]]` (tried again with signoff 1.6d on 2026-12-25, 2026-12-26 and 2026-12-27). That
    row is marked `tool:`, and the I/O budget sheet (`make io-budget`) stands
    in: it times every interface through the pads at the board load (76 of 76
    met).
  - No core or SRAM pin is over a limit.
- `gold_polynomials`: the Gold code pair is this design's own; the standard's
  subclause was not available to compare. The integration notes say what a
  different pair would change and how it would be checked.

Closed in the eighth pass (run record Antenna margin at standard-cell inputs): the
stricter antenna deck's 12 markers of run `f` at 200.28 against 200, on a `buf_4`'s
input that `check_antennas` read at 199.69. The ECO now puts a diode beside every
standard-cell input whose cumulative ratio reaches 190 (5% under the limit) as well as
beside the SRAM inputs; run `g`: 12 such diodes, 0 markers (`strict_antenna`).

Closed in the seventh pass: the slices' clock branches (`clock_tree`: a `buf_16`
halfway along each branch for the ECO to resize, clean runs `e` and `f`) and the
slice views against flat timing (`flat_compare`: a buffer beside each slice data
input and views written at its edge, the fifth attempt, clean run `f`).

Closed in the sixth pass: a buffer beside every macro clock pin, the spare cells,
the cell count (the planned size is the measured 41,463 logic cells, the
requirements' 30,000 an estimate), the extraction that flat timing reads, and the
derate and clock edge of the slice's views.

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

Each target against the shipping release's measured figure (release 1.3), with the run that
measured it. `j` is clean run `j` (run record Clean run j); `j, 1.3` marks the sign-off of
`peafowl_chip_eco2` and the own checks on the changed top (`scripts/eco2_checks.sh`); `g` is
the clean run of release 1.1, whose databases run `j` rebuilt byte for byte. Table of runs:
runs/README.rst.

| target | limit | measured | run |
|---|---|---|---|
| passes per fragment (bench) | 24 | 24 | j, 1.3 bench |
| sample overruns (bench) | 0 | 0 | j, 1.3 bench |
| pass turnaround (bench) | 80 cycles | 70 | j, 1.3 bench |
| swap to pass 0 (bench) | 80 cycles | 69 | j, 1.3 bench |
| bench on RTL and netlists | all pass | 17 of 17 items, gate simulation 24 of 24 | j, 1.3 |
| RTL coverage, top | 90% lines and branches | 99.18% lines, 96.65% branches (1.3 RTL) | j, 1.3 |
| RTL coverage, slice | 90% lines and branches | 100% lines, 100% branches | j |
| mutants caught, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 (1.3 RTL) | j, 1.3 |
| mutants caught, slice | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | j |
| top's own cells (flow synthesis) | 24,000 planned | 23,209 (21,377 without buffers and ties) in release 1.1's netlist, which 1.3 keeps cell for cell; 23,315 (21,391) in the 1.3 RTL's reference synthesis | g, j, 1.3 size |
| slice cells (flow synthesis, area mapping) | 22,000 planned | 10,049 (10,043 without buffers and ties) | j, size |
| standard cells, all levels | about 30,000 (estimate); planned 41,463 | 41,463 without buffers and ties in release 1.1's netlists (41,477 with the 1.3 reference), spare cells not counted | g, j, `all_levels_cells` |
| spare-cell clusters | one per 1,000 logic cells, every free point within 250 um | top 53 (24 needed), farthest point 224 um; slice 12 (11), 229 um; release 1.3 uses five spares of cluster 51 and no buffer | g, floorplan checks; j, 1.3 change |
| die outline | at most 7,260,000 um2 | 2,694 x 2,694 um, 7,257,636 um2 | j |
| flat starting utilization | 52% | 51.52% (placed, spare cells and input buffers included: 56.0%, band 47 to 57%) | g, j, `make flat-utilization`, `make chip-check` |
| pad order against the pinout | 0 mismatches | 0 of 64 | j, 1.3 final database |
| slice sign-off | SIGNOFF PASS | PASS: setup +0.309 ns, hold +0.069 ns, IR 0.08% | j |
| top setup, slow corner | 0 ns | +1.098 ns (func) | j, 1.3 |
| top hold, all modes and corners | 0 ns | +0.073 ns; the new tail's hold paths +0.310 and +0.373 ns at fast | j, 1.3 |
| top static IR drop | 2.0% (3% with the slice) | VDD 0.69%, VSS 0.48% (sum with the slice 0.77% on VDD, 0.56% on VSS) | j, 1.3, `ir-sum` |
| clock insertion, slow | 3.5 ns | 2.740 ns (func), 2.744 ns (shift) | j, 1.3, `clock-tree`, flat over every sink |
| clock skew, every sink | 0.6 ns | 0.497 ns (func, slow), 0.275 ns (fast) | j, 1.3, `clock-tree` |
| macro clock drivers | a buffer beside every macro clock pin | 44 to 55 um from the pin | j, 1.3, `macro-clock-drivers` |
| slice clock pins | within 20 ps at slow and fast, at the views' edge | 15 ps (slow), 1 ps (fast) | j, 1.3, `clock-tree` |
| slice data inputs | a buffer beside each, its edge within 20 ps of the views' | 66 of 66; 0.045 to 0.077 ns at slow against 0.060 ns | j, 1.3, `clock-tree` |
| clock pin slew, typical | 150 ps | 121.1 ps, at a release 1.2 spare flop (67.3 ps at release 1.1); clocks 21 of 21 | j, 1.3, clocks |
| port skew at the core_clk ports | 0.5 ns in func (1.2 ns in shift and capture, 40 ns period) | 0.164 ns in func, 0.166 ns in shift and capture | j, 1.3, clocks |
| core pins' transition | Liberty's and 1.0 ns | no core pin over | j, 1.3, electrical, `core-electrical` |
| core and SRAM pins' capacitance | Liberty's | no pin over | j, 1.3, electrical |
| pad pins at the board load | pad tables' range (10 pF for InOut16mA) | 13 InOut16mA pins at 10.29 pF (open); the Out16mA pads pass | j, 1.3, electrical |
| router DRC, antennas | 0 | 0 router violations and 0 antenna violations on the changed nets; antenna 1 of 1 | j, 1.3 |
| antennas in the sealed GDS, diode counted from the layer that joins it | 0 markers | 0 markers | j, 1.3, `strict-antenna` |
| DRC of the sealed GDS (density included) | 0 | 0 | j, 1.3 |
| LVS of the sealed GDS | clean | 26 of 26 items pass | j, 1.3 |
| scan chains through the final netlists | 8 | 8 of 8 shift, spare flops and the tail left off | j, 1.3, `scan-sim` |
| IRQ and detect hold | 16 cycles, 160 ns at the pin | 17 cycles at both registers. At the pin, `irq` 168.4 ns at slow (169.2 with `IRQ_LOW` set), `pkt_det` 168.9 ns at slow and 169.3 ns at fast. Releases 1.1 and 1.2 are listed misses of released silicon (158.9 ns) | j, 1.3, `irq-pin`; `make irq-pin`, `make eco1-irq-pin` |
| no control output X after reset | none | none (Icarus, test_mode 0 and 1) | j, 1.3, `reset-x` |
| I/O budgets, slow and fast | all met | 76 of 76 met; pad figures at 10 pF | j, 1.3, `io-budget` |
| strap electromigration | DC limits of the technology LEF | 587,205 segments, none over | j, 1.3, `strap-em` |
| flat timing against sign-off at the slice boundary | a few tens of ps | up to 17 ps, 0 of 120 paths over 50 ps | j, 1.3, `flat-compare` |
| masks changed by the metal revision | Metal1 to Metal3, Via1 and Via2 at most | Metal1, Metal2, Metal3, Via1, Via2 | j, 1.3, `masks` |
| top sign-off | SIGNOFF PASS | OPEN: electrical at the two pad rows only; 29 checks pass, `[frozen]` 16 of 16, `goals` 8 of 8 | j, 1.3 |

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
run c). It is **not signed off**.

### Release 1.3

Release 1.3 is commit 9e9de5d, a second change in the metal layers alone, made from the spare
cells on release 1.2's top as released (run records Release 1.3 change, Release comparison
and Clean run j). It is **not signed off**: `peafowl_chip_eco2` is SIGNOFF OPEN on the two pad
rows alone, and `signoff run --release` was not run.

What changes from 1.2, and why:

- The `pkt_det` register is held 17 cycles, one past its count, by a hold-tail register of
  its own, shared with nothing: with the pad's edges at 10 pF a 16-cycle high pulse is
  158.9 ns at the pin at slow (releases 1.1 and 1.2), and 168.9 ns now (169.3 ns at fast).
  The register still drives the pad's buffer with no gate after it, so its 12 ns valid path
  and its glitch-free pin stay as they were. After the tail it follows the detection flag,
  so two detections that meet give one longer pulse (specification, IRQ and packet detect).
- `ID` reads 0x50460102. Nothing else changes: registers, `irq` and its `IRQ_LOW`, the
  search and the despreader behave as in release 1.2.
- Capture responses in test mode differ from release 1.2 at the `pkt_det` register and at
  read data bits 0 and 1 at `ID`. The tail register is off the chains, and the faults on it
  and on the gates that feed only it are not covered by scan.
- The change taps two of release 1.2's nets by function, uses five spare cells of cluster
  51 (no spare buffer) and moves release 1.2's `ID` gate from read data bit 0 to bit 1. The
  tail joins the `pkt_det` register's own clock leaf (7 loads, driver 128.6 um away) and a
  core reset leaf with room. The four tapped nets (two logic nets, the clock leaf and the
  reset leaf) keep their released wiring and gain a branch on Metal2 and Metal3; 13 new or
  changed nets are routed in full on Metal2 and Metal3; every other net keeps its wiring.

Masks changed against release 1.2's sealed GDS: Metal1, Metal2, Metal3, Via1 and Via2 (the
fill of Metal2 and Metal3 with them). Metal4, Via3 and everything above them are unchanged,
as are every base layer and every cell (`[frozen]`: no cell added, removed, moved or
resized). `search_slice` is unchanged.

Closed in 1.3: the `pkt_det` pulse at the pin (17 cycles at the register, 168.9 ns at slow);
the release record of release 1.2 and its check; the change's `[frozen]` table with Metal4
and Via3 held, equivalence, bench, timing, clocks, antenna, routing, DRC and LVS; the own
checks on the changed top, the tail's hold paths among them. Open in 1.3: the two pad rows
under `peafowl_chip_eco2`, with the same reasons as at releases 1.1 and 1.2, and
`gold_polynomials`.

Hand-off: in clean run `j`'s clone, `make handoff RELEASE=1.3` built 26 files from commit
9e9de5d in `build/handoff_1.3`, the same set as release 1.2's, from the change's top, its
sign-off run and its own checks; its MANIFEST notes one file changed in the tree
(runs/signoff.csv, which that sign-off wrote). The timing summary (runs/2026-12-26_timing_summary_1_3.rst)
and the change's picture (runs/images/peafowl_chip_eco2_change.png) are taken from run `j`.
Later commits add records and documents only.

### Release 1.2

Release 1.2 is commit 87f7499, a change of release 1.1 in the metal layers alone, made
from the spare cells on release 1.1's databases (run record Release 1.2 change). It is
**not signed off**: `peafowl_chip_eco1` is SIGNOFF OPEN on the two pad rows alone, and `signoff run
--release` was not run.

What changed from 1.1, and why:

- `IRQ_ENABLE` bit 8 is `IRQ_LOW` (RW, reset 0): at 1 the `irq` pin is high while idle
  and low when it asserts, for hosts with an active-low interrupt input. The level is
  applied only while irq is idle, so a write never shortens an assertion; the pin is the
  XOR of the irq register and the applied level, which never change at one edge.
- The irq register is held 17 cycles, one past its count: with the pad's edges at 10 pF
  a 16-cycle high pulse is 158.9 ns at the pin at slow (release 1.1), and 168.4 ns now.
- `ID` reads 0x50460101 (the low byte is the metal revision; release 1.1 reads
  0x50460100). A host tells the releases apart by `ID`; a release 1.1 part reads bit 8
  of `IRQ_ENABLE` as 0 and drives the pin active high.
- `rst_n` clears `IRQ_LOW`, so an active-low host masks its input from before `rst_n`
  until it has written `IRQ_LOW` (interface specification, Registers).
- Capture responses in test mode differ from release 1.1 at the irq register, at read
  data bit 8 at `IRQ_ENABLE` and at bit 0 at `ID`. The three new registers are off the
  chains (chains and lengths as in 1.1), and the faults on them and on the gates that
  feed only them are not covered by scan.
- The change taps release 1.1's nets by function, uses 21 spare cells (3 flops, 2
  repeaters, 16 gates), joins three core_clk register leaves and three reset leaves with
  room, and routes 63 nets on Metal2 and Metal3 (58 changed, 5 neighbours); every other
  net keeps its wiring.

Masks changed against release 1.1's sealed GDS: Metal1, Metal2, Metal3 and Metal4 with Via1, Via2 and Via3 (the fill of Metal2 to Metal4 with them). Metal5, TopMetal1, TopMetal2,
Via4, TopVia1 and TopVia2 are unchanged, as are every base layer and every cell
(`[frozen]`: no cell added, removed, moved or resized). `search_slice` is unchanged: its
database is byte-equal and its GDS has the same layer digests as release 1.1's.

Closed in 1.2: the irq pulse at the pin (17 cycles at the register, 168.4 ns at the pin
at slow); the release record and its check; the change's `[frozen]` table, equivalence,
bench, timing, clocks, antenna, routing and LVS; the own checks on the changed top. Open in
1.2: the two pad rows under
`peafowl_chip_eco1`; `gold_polynomials`; `pkt_det`'s pulse at the pin (a listed miss, left
as released). Commit 1f67759 adds the own check `core-electrical` after the clean run's
change, and later commits add records and documents.

Hand-off: in clean run `i`'s clone, `make handoff RELEASE=1.2` built 26 files from commit
87f7499 in `build/handoff_1.2`, the same set as release 1.1's from the change's top, its
sign-off run and its own checks; its MANIFEST notes one file changed in the tree
(runs/signoff.csv, which that sign-off wrote). The timing summary
(runs/2026-12-26_timing_summary_1_2.rst), the I/O budget sheet
(runs/2026-12-26_io_budget_1_2.rst) and the picture (runs/images/peafowl_chip_eco1_final.png)
are taken from run `i`.

### Release 1.1

Release 1.1 is commit 06195bc, on which the clean run `g` of `make signoff` was made
(150 min 9 s; run record Clean run g). It is **not signed off**: `search_slice` is
SIGNOFF PASS and `peafowl_chip` SIGNOFF OPEN, on the two pad rows of the electrical
check alone, and `signoff run --release` was not run.

Before it, commit af8b426 and its clean run `f` (165 min 53 s; run record Clean run f)
had been recorded as release 1.1: the top failed `record` on one figure (1,002 excepted
endpoints against the 1,008 then recorded, a figure that the check takes exactly) and
the stricter antenna check found 12 markers. Commit 06195bc adds the margin diodes and
records the top's figures from trial `v`; run `g` passes both.

What changed since 1.0 (29c1207), and why:

- The slice maps for area and aims its slew repair 20% under each limit (run record
  Cell count), and the ECO puts antenna diodes at the SRAM inputs for the stricter
  reading of the kit's deck (run record Antenna rules of the sealed top, read
  strictly), and at every other input within 5% of the limit (run record Antenna
  margin at standard-cell inputs).
- Every macro clock pin is driven by a buffer beside it, built in the clock-tree
  stage. Both slices hang on one line that ends midway between them, with a `buf_16`
  halfway along each branch and one beside each pin, so that both see one clock edge
  and one view serves both; the ECO may only resize these drivers, and keeps the
  buffers beside the slices' pins at their size (run records Macro clock drivers and
  Clean run e).
- Each slice data input gets a `buf_4` beside its pin. The slice's views are written
  at the edges of these buffers and of the clock buffers, and carry the 5% derate at
  their setup and hold values; flat timing reads the same extraction as sign-off. The
  top's sign-off then sees the slice as flat timing does (run records Slice views
  against flat timing and Slice input buffers).
- Spare-cell clusters at both levels, for changes in the metal layers alone (run
  record Spare cells).
- The planned size of the chip is the measured 41,463 logic cells over all levels;
  the requirements' 30,000 is an estimate.

Hand-off: in run `g`'s clone, with a clean tree, `make handoff` built 26 files from
commit 06195bc in `build/handoff`: the sealed and filled chip GDS, the slice's filled
GDS, both levels' LEF, the slice's Liberty at slow, typical and fast (each written in
a session of its own from sign-off's RC corner, at the clock and input buffers' edges
and with the derate), the netlists with and without supply pins, SPEF of both levels
at three RC corners, the SDC of every mode, the pad order (checked, 0 mismatches),
the I/O budget sheet and the timing summary, with a MANIFEST of sources and checksums
(doc/integration.rst, Hand-off files). The I/O budget sheet
(runs/2026-12-26_io_budget.rst), the timing summary
(runs/2026-12-26_timing_summary.rst) and both layout pictures
(runs/images/peafowl_chip_final.png, search_slice_final.png) are taken from run `g`
by their committed scripts.

Closed in 1.1: function, bench, coverage and mutants at both levels; the slice's
sign-off; at the top, timing in every mode and corner, clocks, IR drop, the grid, DRC
and LVS of the sealed GDS, equivalence, crossings, antennas as sign-off reads them and
as the stricter deck reads them, routing, `record`; the macro clock drivers and the
slices' clock branches, the slice views against flat timing, the spare cells and the
cell count.

Open in 1.1, each in `signoff/pending`:

- the top's electrical item at the pads, `peafowl_chip:electrical:capacitance/*`:
  the 13 `InOut16mA` pad pins at 10.29 pF, past the kit's tables at 10 pF (the
  requirements' 10 pF board load plus the bond pad and its wire);
- `peafowl_chip:electrical:slew/*`: the bond pad cells' slew at the board load
  (2.89 ns at slow against 1.0 ns), a `tool:` row, since the command refuses the bond
  pad pin under `[[timing.macro_pin]]`; the I/O budget sheet stands in;
- `gold_polynomials`: the standard's subclause is not available.

Commits after 06195bc leave release 1.1's databases as they are: 8d19718 keeps the ECO's
verbose antenna report (clean run `i` rebuilt release 1.1 byte for byte at it), and the
rest add release 1.2 beside release 1.1.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (pins, SPI, registers, test mode), integration notes, review table, verification plan |
| `rtl/` | SystemVerilog, one module per file; `peafowl_pkg.sv` holds the shared sizes |
| `model/` | bit-accurate Python reference model and the generator of the bench cases |
| `tb/` | self-checking top-level testbench (pads only) |
| `eco/` | releases 1.2 and 1.3: patches to `rtl/` and `tb/` (1.3's, `*_1.3.patch`, go on top of 1.2's), and the records of releases 1.1 and 1.2 that the changes start from |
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
`signoff run --early` on each level; the slice's three timing views from its placed
database, which fail unless every delay table is ordered fast < typ < slow at each point
(`scripts/view_corners.py`, since a session with several corners loaded gives the fast
view the slow clock-to-output; the clock-tree path tables of a view written before the
tree are zero at every corner and counted apart); the floorplan and scan target check; the
four-state reset and IRQ hold checks; and the cases of the stricter antenna
check's report reader and deck writer (`tests/antenna/run.sh`), of the IRQ hold
check at the pins (`tests/irq/run.sh`), of the floorplan
check's spare-cell items (`tests/floorplan/run.sh`), of the views' derate and of
their corner order (`tests/views/run.sh`), of the release record (`tests/release_record/run.sh`), of
release 1.2's net finder on small netlists (`tests/eco1/run.sh`) and of
release 1.3's net finder on small netlists (`tests/eco2/run.sh`); and, for release
1.2, the patches in `eco/` applied to copies of `rtl/` and `tb/` and `signoff run
--only lock,design,bench` on `signoff/peafowl_chip_eco1.toml` (`make eco1-bench`), and
the irq pin rule on the register names, on the patched RTL and on a faulty copy that it
must catch (`make eco1-irq-probe`); and, for release 1.3, the same bench run on its own
copy (`make eco2-bench`, `signoff/peafowl_chip_eco2.toml`) and the bench's forced-flag run
of `pkt_det`'s hold, on the 1.3 RTL and on a copy without the tail that it must catch
(`make eco2-pkt-force`).
The closing line counts the steps that passed and failed.

    make signoff

rebuilds both levels from the sources to the sealed, filled GDS (the slice, its
views and fill, the top and its ECO), runs the sign-off command on both levels
and then the project's own checks, and closes with one line per step. It then builds
the two metal revisions on release 1.1, each on the previous one's final top: release 1.2
(`scripts/eco1_all.sh`) beside release 1.1's sign-off, and release 1.3
(`scripts/eco2_all.sh`) beside release 1.2's sign-off. Each change compares the rebuilt
releases with its record (`eco/release_1.1.record`, `eco/release_1.2.record`) and stops on
any difference, synthesizes its patched RTL as the reference netlist, makes the change from
the spare cells, seals and fills it, runs its sign-off (`signoff/peafowl_chip_eco1.toml`,
`signoff/peafowl_chip_eco2.toml`, at four threads each beside the other runs) with the own
checks on the changed top (`scripts/eco1_checks.sh`, `scripts/eco2_checks.sh`), and writes
its hand-off (`make handoff RELEASE=1.2` in `build/handoff_1.2`, `RELEASE=1.3` in
`build/handoff_1.3`). The first run of a change's sign-off writes its figures to
runs/signoff.csv (`ECO2_RECORD=1 make signoff` for release 1.3), and later runs are compared
with them. With both changes, clean run `j` took 304 minutes (run record Clean run j), most of
it in the three tops' sign-offs. Before the changes were added, it took 128 to 169 minutes on the machine of the
clean runs (15 cores, 48 GiB), at the flow's eight threads (clean runs `r` at commit 29c1207:
134 min, `b` at 3bddd94: 128 min 31 s, `c` at 50aa926: 152 min 16 s, `d` at 2fa4e2d:
153 min 14 s, with CI running beside it for 18 minutes, `e` at 60456d8: 168 min 38 s, with a
six-thread trial beside it for two hours, `f` at af8b426: 165 min 53 s, with CI and a
four-thread partial sign-off beside it for 18 and 5 minutes, `g` at 06195bc: 150 min 9 s,
with CI beside it for 18 minutes, `i` at 8d19718: 153 min 45 s, and then `make eco1` 91
minutes more). From a clean checkout of commit 78af951 on another 15-core machine it took
274 minutes, most of the difference in the top's DRC and sign-off (8,163 s) and the ECO
(2,705 s). `make handoff` collects the hand-off views of release 1.1 in `build/handoff`
(doc/integration.rst, Hand-off files).

    make eco1
    make eco2

build one change alone on the databases already in `build/`, with its sign-off, own checks
and hand-off (`ECO1_PART` or `ECO2_PART` set to `layout` stops after the sealed GDS, and to
`signoff` starts from there). `rtl/`, `tb/`, `model/` and release 1.2's patches stay as
released; `make eco1-sources` puts the 1.2 copies in `build/eco1/src` and
`make eco2-sources` the 1.3 copies, with `eco/*_1.3.patch` applied on top, in
`build/eco2/src`.

Other targets: `make slice-place`, `make chip-place` (any ORFS stage after the
prefix), `make chip-eco`, `make chip-sealed`, `make eco1-check-release`,
`make eco1-reference`, `make eco1-checks`, `make eco1-irq-pin`, `make eco2-check-release`,
`make eco2-reference`, `make eco2-layout`, `make eco2-sealed`, `make eco2-checks`,
`make eco2-bench`, `make eco2-function`, `make irq-pin`, `make eco2-irq-pin`, `make function`, `make model`,
`make cases`, and each own check by name (`make flat-timing`, `make clock-tree`,
`make io-budget`, `make scan-sim`, ...).
