Release notes
=============

These notes give each release of Peafowl-RX before release 2.0: what changed, why, and what
its clean run found. Scripts, configurations and patches named here are those of the
release's own commit, from which ``make release-rebuild RELEASE=N`` rebuilds it
(specification, Revisions). The head's README gives the current state.

Release 1.0 and the runs before release 1.1
-------------------------------------------

Release 1.0 is commit 29c1207, on which the clean run ``r`` of ``make signoff``
was made (run record Release run): slice SIGNOFF PASS, top SIGNOFF OPEN
(electrical at the pads), 18 of 20 steps passing. ``make handoff`` in the same
clone built 26 files from it. It is **not signed off**.

Commit 3bddd94 changes the slice's mapping and slew repair and the top's step
after the clock tree. Its clean run ``b``: 128 min 31 s; slice SIGNOFF PASS; top
SIGNOFF FAIL on ``record`` only, since that commit's runs/signoff.csv still held
run ``r``'s top row (run record Clean run b); own checks 12 of 13.

Commit 50aa926 adds the ECO's diodes at the SRAM inputs and the stricter
antenna check. Its clean run ``c``: 152 min 16 s; slice SIGNOFF PASS; top
SIGNOFF OPEN (electrical at the pads, both rows in ``signoff/pending``), ``record``
passing; own checks 12 of 13, with the flat comparison open (run record Clean
run c). It is **not signed off**.

Release 1.3
-----------

Release 1.3 is commit 9e9de5d, a second change in the metal layers alone, made from the spare
cells on release 1.2's top as released (run records Release 1.3 change, Release comparison
and Clean run j). It is **not signed off**: ``peafowl_chip_eco2`` is SIGNOFF OPEN on the two pad
rows alone, and ``signoff run --release`` was not run.

What changes from 1.2, and why:

- The ``pkt_det`` register is held 17 cycles, one past its count, by a hold-tail register of
  its own, shared with nothing: with the pad's edges at 10 pF a 16-cycle high pulse is
  158.9 ns at the pin at slow (releases 1.1 and 1.2), and 168.9 ns now (169.3 ns at fast).
  The register still drives the pad's buffer with no gate after it, so its 12 ns valid path
  and its glitch-free pin stay as they were. After the tail it follows the detection flag,
  so two detections that meet give one longer pulse (specification, IRQ and packet detect).
- ``ID`` reads 0x50460102. Nothing else changes: registers, ``irq`` and its ``IRQ_LOW``, the
  search and the despreader behave as in release 1.2.
- Capture responses in test mode differ from release 1.2 at the ``pkt_det`` register and at
  read data bits 0 and 1 at ``ID``. The tail register is off the chains, and the faults on it
  and on the gates that feed only it are not covered by scan.
- The change taps two of release 1.2's nets by function, uses five spare cells of cluster
  51 (no spare buffer) and moves release 1.2's ``ID`` gate from read data bit 0 to bit 1. The
  tail joins the ``pkt_det`` register's own clock leaf (7 loads, driver 128.6 um away) and a
  core reset leaf with room. The four tapped nets (two logic nets, the clock leaf and the
  reset leaf) keep their released wiring and gain a branch on Metal2 and Metal3; 13 new or
  changed nets are routed in full on Metal2 and Metal3; every other net keeps its wiring.

Masks changed against release 1.2's sealed GDS: Metal1, Metal2, Metal3, Via1 and Via2 (the
fill of Metal2 and Metal3 with them). Metal4, Via3 and everything above them are unchanged,
as are every base layer and every cell (``[frozen]``: no cell added, removed, moved or
resized). ``search_slice`` is unchanged.

Closed in 1.3: the ``pkt_det`` pulse at the pin (17 cycles at the register, 168.9 ns at slow);
the release record of release 1.2 and its check; the change's ``[frozen]`` table with Metal4
and Via3 held, equivalence, bench, timing, clocks, antenna, routing, DRC and LVS; the own
checks on the changed top, the tail's hold paths among them. Open in 1.3: the two pad rows
under ``peafowl_chip_eco2``, with the same reasons as at releases 1.1 and 1.2, and
``gold_polynomials``.

Hand-off: in clean run ``j``'s clone, ``make handoff RELEASE=1.3`` built 26 files from commit
9e9de5d in ``build/handoff_1.3``, the same set as release 1.2's, from the change's top, its
sign-off run and its own checks; its MANIFEST notes one file changed in the tree
(runs/signoff.csv, which that sign-off wrote). The timing summary (runs/2026-12-26_timing_summary_1_3.rst)
and the change's picture (runs/images/peafowl_chip_eco2_change.png) are taken from run ``j``.
Later commits add records and documents only.

Release 1.2
-----------

Release 1.2 is commit 87f7499, a change of release 1.1 in the metal layers alone, made
from the spare cells on release 1.1's databases (run record Release 1.2 change). It is
**not signed off**: ``peafowl_chip_eco1`` is SIGNOFF OPEN on the two pad rows alone, and `signoff run
--release` was not run.

What changed from 1.1, and why:

- ``IRQ_ENABLE`` bit 8 is ``IRQ_LOW`` (RW, reset 0): at 1 the ``irq`` pin is high while idle
  and low when it asserts, for hosts with an active-low interrupt input. The level is
  applied only while irq is idle, so a write never shortens an assertion; the pin is the
  XOR of the irq register and the applied level, which never change at one edge.
- The irq register is held 17 cycles, one past its count: with the pad's edges at 10 pF
  a 16-cycle high pulse is 158.9 ns at the pin at slow (release 1.1), and 168.4 ns now.
- ``ID`` reads 0x50460101 (the low byte is the metal revision; release 1.1 reads
  0x50460100). A host tells the releases apart by ``ID``; a release 1.1 part reads bit 8
  of ``IRQ_ENABLE`` as 0 and drives the pin active high.
- ``rst_n`` clears ``IRQ_LOW``, so an active-low host masks its input from before ``rst_n``
  until it has written ``IRQ_LOW`` (interface specification, Registers).
- Capture responses in test mode differ from release 1.1 at the irq register, at read
  data bit 8 at ``IRQ_ENABLE`` and at bit 0 at ``ID``. The three new registers are off the
  chains (chains and lengths as in 1.1), and the faults on them and on the gates that
  feed only them are not covered by scan.
- The change taps release 1.1's nets by function, uses 21 spare cells (3 flops, 2
  repeaters, 16 gates), joins three core_clk register leaves and three reset leaves with
  room, and routes 63 nets on Metal2 and Metal3 (58 changed, 5 neighbours); every other
  net keeps its wiring.

Masks changed against release 1.1's sealed GDS: Metal1, Metal2, Metal3 and Metal4 with Via1, Via2 and Via3 (the fill of Metal2 to Metal4 with them). Metal5, TopMetal1, TopMetal2,
Via4, TopVia1 and TopVia2 are unchanged, as are every base layer and every cell
(``[frozen]``: no cell added, removed, moved or resized). ``search_slice`` is unchanged: its
database is byte-equal and its GDS has the same layer digests as release 1.1's.

Closed in 1.2: the irq pulse at the pin (17 cycles at the register, 168.4 ns at the pin
at slow); the release record and its check; the change's ``[frozen]`` table, equivalence,
bench, timing, clocks, antenna, routing and LVS; the own checks on the changed top. Open in
1.2: the two pad rows under
``peafowl_chip_eco1``; ``gold_polynomials``; ``pkt_det``'s pulse at the pin (a listed miss, left
as released). Commit 1f67759 adds the own check ``core-electrical`` after the clean run's
change, and later commits add records and documents.

Hand-off: in clean run ``i``'s clone, ``make handoff RELEASE=1.2`` built 26 files from commit
87f7499 in ``build/handoff_1.2``, the same set as release 1.1's from the change's top, its
sign-off run and its own checks; its MANIFEST notes one file changed in the tree
(runs/signoff.csv, which that sign-off wrote). The timing summary
(runs/2026-12-26_timing_summary_1_2.rst), the I/O budget sheet
(runs/2026-12-26_io_budget_1_2.rst) and the picture (runs/images/peafowl_chip_eco1_final.png)
are taken from run ``i``.

Release 1.1
-----------

Release 1.1 is commit 06195bc, on which the clean run ``g`` of ``make signoff`` was made
(150 min 9 s; run record Clean run g). It is **not signed off**: ``search_slice`` is
SIGNOFF PASS and ``peafowl_chip`` SIGNOFF OPEN, on the two pad rows of the electrical
check alone, and ``signoff run --release`` was not run.

Before it, commit af8b426 and its clean run ``f`` (165 min 53 s; run record Clean run f)
had been recorded as release 1.1: the top failed ``record`` on one figure (1,002 excepted
endpoints against the 1,008 then recorded, a figure that the check takes exactly) and
the stricter antenna check found 12 markers. Commit 06195bc adds the margin diodes and
records the top's figures from trial ``v``; run ``g`` passes both.

What changed since 1.0 (29c1207), and why:

- The slice maps for area and aims its slew repair 20% under each limit (run record
  Cell count), and the ECO puts antenna diodes at the SRAM inputs for the stricter
  reading of the kit's deck (run record Antenna rules of the sealed top, read
  strictly), and at every other input within 5% of the limit (run record Antenna
  margin at standard-cell inputs).
- Every macro clock pin is driven by a buffer beside it, built in the clock-tree
  stage. Both slices hang on one line that ends midway between them, with a ``buf_16``
  halfway along each branch and one beside each pin, so that both see one clock edge
  and one view serves both; the ECO may only resize these drivers, and keeps the
  buffers beside the slices' pins at their size (run records Macro clock drivers and
  Clean run e).
- Each slice data input gets a ``buf_4`` beside its pin. The slice's views are written
  at the edges of these buffers and of the clock buffers, and carry the 5% derate at
  their setup and hold values; flat timing reads the same extraction as sign-off. The
  top's sign-off then sees the slice as flat timing does (run records Slice views
  against flat timing and Slice input buffers).
- Spare-cell clusters at both levels, for changes in the metal layers alone (run
  record Spare cells).
- The planned size of the chip is the measured 41,463 logic cells over all levels;
  the requirements' 30,000 is an estimate.

Hand-off: in run ``g``'s clone, with a clean tree, ``make handoff`` built 26 files from
commit 06195bc in ``build/handoff``: the sealed and filled chip GDS, the slice's filled
GDS, both levels' LEF, the slice's Liberty at slow, typical and fast (each written in
a session of its own from sign-off's RC corner, at the clock and input buffers' edges
and with the derate), the netlists with and without supply pins, SPEF of both levels
at three RC corners, the SDC of every mode, the pad order (checked, 0 mismatches),
the I/O budget sheet and the timing summary, with a MANIFEST of sources and checksums
(doc/integration.rst, Hand-off files). The I/O budget sheet
(runs/2026-12-26_io_budget.rst), the timing summary
(runs/2026-12-26_timing_summary.rst) and both layout pictures
(runs/images/peafowl_chip_final.png, search_slice_final.png) are taken from run ``g``
by their committed scripts.

Closed in 1.1: function, bench, coverage and mutants at both levels; the slice's
sign-off; at the top, timing in every mode and corner, clocks, IR drop, the grid, DRC
and LVS of the sealed GDS, equivalence, crossings, antennas as sign-off reads them and
as the stricter deck reads them, routing, ``record``; the macro clock drivers and the
slices' clock branches, the slice views against flat timing, the spare cells and the
cell count.

Open in 1.1, each in ``signoff/pending``:

- the top's electrical item at the pads, ``peafowl_chip:electrical:capacitance/*``:
  the 13 ``InOut16mA`` pad pins at 10.29 pF, past the kit's tables at 10 pF (the
  requirements' 10 pF board load plus the bond pad and its wire);
- ``peafowl_chip:electrical:slew/*``: the bond pad cells' slew at the board load
  (2.89 ns at slow against 1.0 ns), a ``tool:`` row, since the command refuses the bond
  pad pin under ``[[timing.macro_pin]]``; the I/O budget sheet stands in;
- ``gold_polynomials``: the standard's subclause is not available.

Commits after 06195bc leave release 1.1's databases as they are: 8d19718 keeps the ECO's
verbose antenna report (clean run ``i`` rebuilt release 1.1 byte for byte at it), and the
rest add release 1.2 beside release 1.1.

Closure passes of release 1.1
-----------------------------

Closed in the eighth pass (run record Antenna margin at standard-cell inputs): the
stricter antenna deck's 12 markers of run ``f`` at 200.28 against 200, on a ``buf_4``'s
input that ``check_antennas`` read at 199.69. The ECO now puts a diode beside every
standard-cell input whose cumulative ratio reaches 190 (5% under the limit) as well as
beside the SRAM inputs; run ``g``: 12 such diodes, 0 markers (``strict_antenna``).

Closed in the seventh pass: the slices' clock branches (``clock_tree``: a ``buf_16``
halfway along each branch for the ECO to resize, clean runs ``e`` and ``f``) and the
slice views against flat timing (``flat_compare``: a buffer beside each slice data
input and views written at its edge, the fifth attempt, clean run ``f``).

Closed in the sixth pass: a buffer beside every macro clock pin, the spare cells,
the cell count (the planned size is the measured 41,463 logic cells, the
requirements' 30,000 an estimate), the extraction that flat timing reads, and the
derate and clock edge of the slice's views.

Closed in the fifth pass (run record Antenna rules of the sealed top, read
strictly): the kit's antenna deck, with a diode counted only from the layer
that joins it (``make strict-antenna``, run in ``make signoff`` beside the top's
sign-off), found six gates inside one SRAM at ratios of 200.2 to 221.9 on the
databases of commit 3bddd94, which ``check_antennas`` passed because it reads
the SRAM's own wiring from the LEF's partial areas. The ECO now puts a diode
beside every SRAM input at a cumulative ratio of 100 or more on a layer that
no diffusion joins yet (51 diodes); the deck finds no marker in run ``c``,
setup and hold move by 2 ps, and ``record`` passes.

Closed in the fourth pass (run record Cell count): the slice maps for area
(``flow/common/synth_area_map.tcl``): 10,049 cells at synthesis for 12,619, setup
+0.431 ns at sign-off. Its flow aims repair 20% under each slew limit, since a
store address pin came out 4% over its limit at sign-off otherwise (clean run
``a``). After the clock tree, a register that the tree builder hangs on a branch
net far from its driver moves to a leaf below it (run ``a``: 718 um, 177 ps at
typical against 150). The top keeps the flow's mapping, because its own area
mapping would leave the core at 50.90% flat utilization.

Closed in the third pass (run record Top closure, third pass): the ECO buffers
every macro output whose load is over 85% of its Liberty limit on the
extraction, so the two SRAM output pins of run ``h`` (69.6 and 65.3 fF against
64 fF) are gone; and one ``make signoff`` from a clean checkout rebuilt both
levels to the sealed GDS, ran the sign-off command and the own checks in
134 minutes (run record Release run).

Closed in the second pass (run record Top closure, second pass): the pad
straps are drawn as stripes of at most 28 um with a block pin over the pad
each (ir passes: 0.67% on VDD, was 2.10% in run ``f``; drc passes with no marker
counted), the clock leaf buffers that the tree builder left far from their
registers move to them (clocks pass), and the ECO repairs slew on the
extraction, before the timing repair and again after the reroute (about 150
core pins over the transition limit in run ``f``, none since).

What the first pass closed (run record Top closure): the core grid is fed
from the supply pads, Metal5 is back over the rows at both levels, the scan
enable tree and the test-mode clock roots are built, the tester's timing is
stated and met, equivalence and the RTL comparison pass (scan input gates),
the map banks meet setup, the clock skew over every sink meets 0.6 ns, and
the density rules pass with the slices' own fill.
