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

@@STATUS@@

## Targets

Each target against its measured figure, with the run and commit that measured
it. `f` is the final run: `make signoff` @@FINALRUN@@.

@@TARGETS@@

### Cell count

Two syntheses give two counts. The first synthesis (run record First synthesis
and lane count) read the whole chip flat with a plain Yosys script (`synth`,
`dfflibmap`, `abc` on the slow Liberty, no buffers) and counted 36,602 cells at
`N_LANES` 48, both slices included. The flow's synthesis, which the layout is
built from, maps each level with OpenROAD-flow-scripts' script (`ABC_AREA = 1`,
whose ABC script maps for delay, and ABC's buffers removed): 23,352 cells for
the top with the slices as black boxes, and 12,619 for each slice, 48,590 in
all. The flow's mapping for speed takes about 1.3 times the cells of the plain
one, and the sum counts the slice twice, as it is placed. The specification's
planned size of the top is corrected to 24,000 cells; the requirements' "about
30,000 standard cells" stays missed (listed in `signoff/pending`).

## RTL freeze

The RTL was frozen at commit 3b86fba (N_LANES 48). Two changes came after it,
each with its reason: the derived resets are gated by the core reset (from the
slice's gate simulation), and each slice's scan input passes a kit AND gate
with the scan enable (the equivalence check differed at those eight macro
inputs after the flow's scan stitching; review table row 25).

## Release 1.0

@@RELEASE@@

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
