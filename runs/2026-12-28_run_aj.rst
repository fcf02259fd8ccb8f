Run aj: the setup fix stage in make signoff, and two trials on the test-mode skew
==================================================================================

Run ``aj`` was the layout that the README quoted at commit 9505a12; run ``am`` replaced it
(run record Run am). It is run ``ac``'s routed top and
ECO (run record Run ac) with the setup fix stage, ``make chip-eco-fix``, as a step of
``make signoff`` (commit d8afac1): a fresh clone of d8afac1, run ``ac``'s top build (base
and ``eco`` variants) and its slice build and slice sign-off copied in, then
``SIGNOFF_FROM=chip-eco-fix SIGNOFF_RECORD=1 FLOW_THREADS=8 SIGNOFF_THREADS=6
scripts/signoff_all.sh``, from 21:42 to about 23:35 UTC on 2026-12-28. Run ``ac``'s ECO ran
at 67a4866; the ECO's scripts (``eco_timing.tcl``, ``eco_clock.tcl``, ``eco_slew.tcl``,
``eco_straps.tcl``) are the same at d8afac1 and at the head. The slice's sign-off is the one
run again on the head's RTL in run ``ac``'s folder (SIGNOFF PASS, record 19 of 19).

From d8afac1 on, the sealed GDS, sign-off, the flat checks, the scan shift check, the
stricter antenna deck, the macro clock drivers and the hand-off read the fix stage's result
(variant ``eco_fix``).

Setup fix
---------

The stage read run ``ac``'s ECO database at -0.062 ns (the aligner's path from
``u_aligner.state[16]`` to ``u_aligner.zq[35]``, func, slow), sized up two cells and swapped
pins on five, which its own view put at +0.108 ns against its 0.1 ns margin, found no hold
miss in either ``test_mode`` state, and rerouted 23 nets. Sign-off reads +0.029 ns. The
result matches trial ``ai`` (same cells, pins and nets), which ran the stage at four
threads.

Sign-off
--------

``peafowl_chip``: **SIGNOFF OPEN** on the two pad rows of ``signoff/pending`` alone; 28
checks pass, among them slack (63 of 63 items: setup +0.029 ns, hold +0.055 ns), bench (17
of 17), gatesim (24 of 24), equivalence (6 of 6, with ``test_mode`` at 0), coverage,
mutants (survivors 26, 27, 91 and 107, as in run ``ac``), clocks (21 of 21), IR, antenna,
routing, DRC of the sealed GDS (3 of 3), LVS (26 of 26), levels (1 of 1, the slice report of
run ``ac``'s folder) and goals. Electrical passes 16 of 28 items; the 12 that fail are the
pad rows' items (13 bidirectional pad pins at 10.29 pF; the bond pad cells' slew, 2.894 ns
at slow). The figures were written to runs/signoff.csv (``--record``): cell area
566,982 um2, wire 2,654,133 um, 80.41 mW on the sustained workload.

Own checks: 17 of the 20 steps that ran pass (six skipped: the slice's three steps and its
sign-off, and ``chip-finish`` and ``chip-eco``, kept from run ``ac``)::

    pass  chip-eco-fix  302 s            pass  io-budget         76 of 76 met
    pass  chip-sealed   114 s            pass  scan-sim          8 of 8 chains, on eco_fix's top
    pass  slice-floorplan                pass  reset-x
    FAIL  floorplan     placed 58.1%     pass  irq-hold
    pass  pad-order     0 of 64          pass  irq-pin           irq 168.644 ns, pkt_det 168.841 ns
    pass  flat-utilization  52.91%       FAIL  signoff-chip      OPEN (pad rows)
    pass  flat-timing   setup +0.029     pass  flat-compare      23 ps over 120 boundary paths
    FAIL  clock-tree    0.672 ns         pass  strap-em          635,144 segments, none over
    pass  macro-clock-drivers            pass  ir-sum            VDD 0.771%, VSS 0.562%
                                         pass  core-electrical   0 pins over a limit
                                         pass  strict-antenna    0 markers

The clock tree is run ``ac``'s, since the fix stage changes no clock net: skew 0.497 ns at
slow in func mode (0.281 ns fast), 0.672 ns at slow in shift and capture (0.410 ns fast),
insertion 2.740 ns (func) and 2.915 ns (test modes), slice pins 3 ps apart.

The bond pad slew row was tried again on run ``aj``'s databases with signoff 1.6d
(``IO_BOND_u_pad_56_gpio2.u_pad/pad`` under ``[[timing.macro_pin]]`` in a scratch copy of
the configuration, ``--only electrical``): still refused, 'matches no macro or pad pin
(INSTANCE/PIN)'.

The test-mode skew: cause
-------------------------

A flat session on run ``ac``'s views in capture mode at slow splits the test-mode sinks by
the mux they hang on: the smp_clk registers span 2.330 to 2.619 ns and the spi_sclk
registers 2.377 to 2.915 ns. Everything after 2.62 ns sits on the copies of leaf buffers
that the ECO's leaf split made (``_far``): part of the SPI shift register (bits 19 to 30)
stands about 900 um north of the rest of the SPI slave, across slice1, and each of four
leaves got a copy among them, fed from its level-2 net south of the slice. The latest sink,
``u_spi_slave.shift[25]``, was the only load of its copy. That copy's input net,
``clknet_2_2_0_u_core.spi_sclk_mux``, is routed with 2,325 um of wire (830 um of it on
Metal2) for 1,020 um between the buffer and the copy, and the copy's input sees 0.359 ns
of wire and a 0.691 ns edge at slow. The ECO sets the SRAM window before the leaf split, so
the window never sees that delay.

Trial ak: shared leaf copies
----------------------------

Commit 5ac6b2d lets a far group join a copy made for another leaf of the same tree when the
copy stands within 200 um of all its registers and keeps to eight loads. A clone of 5ac6b2d
with run ``ac``'s base build copied in ran ``SIGNOFF_FROM=chip-eco`` (ECO 2,099 s, fix 359 s,
sign-off, own checks). Two of the four spi_sclk far groups joined the copy of
``clkbuf_4_3_0``, which then drives 8 registers, and no copy serves a single register::

    clock leaf clknet_4_2_0_u_core.spi_sclk_mux at 0.364 ns: 4 of its 5 registers go to 0 new copies ... and 1 groups to copies of other leaves
    clock leaf clknet_4_8_0_u_core.spi_sclk_mux at 0.455 ns: 1 of its 5 registers go to 0 new copies ... and 1 groups to copies of other leaves

The test-mode skew met the requirement: 0.581 ns at slow in shift and capture (0.360 ns fast,
0.433 ns typical), insertion 2.833 ns, func skew 0.496 ns. But the ECO left the aligner's path
at -0.132 ns in the fix stage's view, the fix stage sized it to +0.109 ns in its own view,
and sign-off read -0.016 ns: **SIGNOFF FAIL** on slack alone (27 checks pass, DRC, LVS and
strict antenna among them). Own checks 18 of 21: clock-tree passes; floorplan (58.1%),
flat-timing (-0.016 ns) and the verdict fail.

Trial al: the fix stage in two rounds
-------------------------------------

Commit 043e687 runs the fix stage again on its first round's result, extracted as at
sign-off. A clone of 043e687 with run ``ak``'s base and ECO copied in: the second round
started at -0.016 ns, sized one cell and swapped pins on five to +0.160 ns in its view, and
the flat check read -0.064 ns, worse than before; the sign-off was stopped. Test-mode skew
0.571 ns at slow.

The wire capacitance of the path's nets in the three extractions (ECO, first round, second
round) changes by under 4 fF on every net, so the reroute is not what takes the margin: the
resizer's own estimate of the nets of the cells it changes is. Repeating the stage does not
converge, and neither trial was taken. Both changes were kept as patches in
``flow/peafowl_chip/trials`` at commit 988f49d, whose ECO scripts are run ``aj``'s. The
shared copies came back with the fix stage of run ``am``, and only the two-round patch stays
there.

A sizing loop on sign-off's extraction that judges each candidate by the timer's own slack,
instead of the resizer's estimate, was first tried in a flat ``sta`` session on trial
``al``'s views, where it stopped ``sta`` on an assertion: the loop read the worst path's pins
one by one while it changed cells, which left the path's objects stale. Reading the path's
cells before any change cured it; the loop became the fix stage of run ``am``.

Where the layout stands
-----------------------

Run ``aj`` meets setup and hold and leaves the test-mode skew at 0.672 ns; trial ``ak``
meets the skew and misses setup by 16 ps. The shared copies with a fix stage that judges on
the extraction would be the next attempt. The placed utilization, 58.1%, is run ``ac``'s
(five placements tried, run record Run ac).
