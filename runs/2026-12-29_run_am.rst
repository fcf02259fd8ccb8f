Run am: shared clock-leaf copies and the fix stage sized on the extraction
==========================================================================

Run ``am`` is the layout of the release 2.0 base that the README quotes. Its top is run
``ac``'s routed base (run record Run ac: synthesis in a fresh clone, placement at 977205e,
clock tree and routing at 8038df4), trial ``ak``'s ECO (commit 5ac6b2d, whose ECO scripts
are the head's: far clock-leaf groups share another leaf's copy; run record Run aj) and the
fix stage of commit 5ef0670. A fresh clone of 5ef0670 with run ``ak``'s base and ECO builds
and run ``ac``'s slice build and slice sign-off (SIGNOFF PASS on the head's RTL, record 19
of 19) copied in ran ``SIGNOFF_FROM=chip-eco-fix SIGNOFF_RECORD=1 FLOW_THREADS=8
SIGNOFF_THREADS=6 scripts/signoff_all.sh`` from 00:38 to about 01:55 UTC on 2026-12-29.

Fix stage
---------

Trial ``ak`` showed the resizer's ``repair_timing`` reading +0.109 ns for sizes that
sign-off then put at -0.016 ns, and trial ``al`` +0.160 ns for -0.064 ns, with the wire
capacitance of the path's nets changed by under 4 fF. The stage now tries each larger size
of each cell on the worst path, with the extracted parasitics kept on every net, and keeps
the one that gives the most worst setup slack without taking the worst hold slack below
0.05 ns. Trial ``fx`` ran it on run ``ak``'s ECO in a scratch clone (the flat check read
+0.021 ns and the test-mode skew 0.581 ns), and run ``am`` repeated it::

    eco_fix: place12248 sg13g2_buf_1 to sg13g2_buf_2, worst setup slack -0.132 to -0.048 ns
    eco_fix: rebuffer14834 sg13g2_buf_2 to sg13g2_buf_4, worst setup slack -0.048 to 0.006 ns
    eco_fix: _35586_ sg13g2_nand2_1 to sg13g2_nand2_2, worst setup slack 0.006 to 0.036 ns
    eco_fix: _35579_ sg13g2_nand2_1 to sg13g2_nand2_2, worst setup slack 0.036 to 0.051 ns
    eco_fix: _35685_ sg13g2_nand2_1 to sg13g2_nand2_2, worst setup slack 0.051 to 0.058 ns
    eco_fix: rebuffer14839 sg13g2_buf_1 to sg13g2_buf_4, worst setup slack 0.058 to 0.061 ns
    eco_fix: place10472 sg13g2_buf_1 to sg13g2_buf_4, worst setup slack 0.061 to 0.062 ns
    eco_fix: no size helps at 0.062 ns

The hold repair then added one buffer (``u_reg_file.sym_rd_addr[2]`` scan input, test mode)
and 45 nets were rerouted. Sign-off reads +0.021 ns: legalization and the reroute took
0.041 ns of the stage's 0.062 ns. The stage stopped short of its 0.1 ns margin because no
single larger size on the worst path helped further.

Sign-off
--------

``peafowl_chip``: **SIGNOFF OPEN** on the two pad rows of ``signoff/pending`` alone; 28
checks pass: slack (63 of 63 items: setup +0.021 ns, hold +0.055 ns), bench (17 of 17),
gatesim (24 of 24), equivalence (6 of 6, ``test_mode`` at 0), coverage (99.39% lines,
97.23% branches), mutants (survivors 26, 27, 91 and 107), clocks (21 of 21), IR (0.70%),
antenna, routing, DRC of the sealed GDS (3 of 3), LVS (26 of 26), levels and goals.
Electrical passes 16 of 28 items; the 12 that fail are the pad rows' items, as in run
``aj``. Recorded figures (runs/signoff.csv): cell area 566,956 um2, wire 2,652,537 um,
80.41 mW on the sustained workload.

Own checks: 18 of the 20 steps that ran pass (six skipped: the slice's three steps and its
sign-off, ``chip-finish`` and ``chip-eco``, built in runs ``ac`` and ``ak``)::

    pass  chip-eco-fix  335 s            pass  io-budget         76 of 76 met
    pass  chip-sealed   121 s            pass  scan-sim          8 of 8 chains, on eco_fix's top
    pass  slice-floorplan                pass  reset-x
    FAIL  floorplan     placed 58.1%     pass  irq-hold
    pass  pad-order     0 of 64          pass  irq-pin           irq 168.649 ns, pkt_det 168.840 ns
    pass  flat-utilization  52.91%       FAIL  signoff-chip      OPEN (pad rows)
    pass  flat-timing   setup +0.021     pass  flat-compare      23 ps over 120 boundary paths
    pass  clock-tree                     pass  strap-em          635,167 segments, none over
    pass  macro-clock-drivers            pass  ir-sum            VDD 0.771%, VSS 0.562%
                                         pass  core-electrical   0 pins over a limit
                                         pass  strict-antenna    0 markers

Clock tree (flat, over every core_clk sink): skew 0.581 ns at slow in shift and capture
(0.360 ns fast, 0.433 ns typical), insertion 2.833 ns at ``u_spi_slave.shift[28]``; func
mode 0.496 ns at slow (0.281 ns fast), insertion 2.747 ns; slice clock pins 2 ps apart at
slow and 3 ps at fast; slice input edges 0.045 to 0.064 ns at slow against the views'
0.060 ns. The test-mode skew of 0.6 ns is met for the first time on the release 2.0 base.

The remaining own-check miss is the placed utilization, 58.1% against 52% +- 5 (run
``ac``'s placement; five placements tried, run record Run ac).
