Clean run aa: the top from the new synthesis, and its ECO run ab
=================================================================

Run ``aa`` built the top from synthesis at commit 48f2e04, which keeps abc's delay mapping
without abc's buffering and sizing (run record Top synthesis, abc's buffering), in a fresh
clone, with clean run ``m``'s slice build copied in (byte-equal to release 1.1, which its
sign-off in run ``m`` passed), at eight flow threads, from 05:51 UTC on 2026-12-28
(``make chip-finish``, 35 minutes). The ECO, the sealing, the top's sign-off with
``--record`` at six threads and the own checks then ran at commit e586d79
(``SIGNOFF_FROM=chip-eco``); the commits between change only ECO scripts, documents and
open items. Run ``ab`` took run ``aa``'s routed base into a fresh clone of commit 1c6ce83
and ran the same steps with that commit's ECO. Commit messages of e586d79 and 1c6ce83 call
these two runs ``s`` and ``s2``; the letter ``s`` was already taken in the table of runs.

Base
----

The placement's repair met setup (+0.003 ns after it, +0.84 ns in its report), global
routing ended with no overflow on the first try, and detailed routing left no violation.
The routed base's own report reads +0.77 ns of setup, and the ECO began at +0.35 ns on
sign-off's RC corners. The aligner's path, which sank run ``q``, met.

Run ``aa``
---------

The clock-leaf split, the halfway buffer and the kept slice line all worked::

    eco_clock: u_core.u_slice0/clk at 1.567 ns, registers 2.629 to 2.776 ns, aim 1.759 ns, kept
    clock leaf clknet_4_10__leaf_u_core.spi_sclk_mux at 0.258 ns: 5 of its 5 registers go to 2 copies of clkbuf_4_10__f_u_core.spi_sclk_mux
    clock leaves split: 3

Sign-off (SIGNOFF FAIL, 27 checks passed) passed ``clocks`` (21 of 21), ``drc``, ``lvs``,
``bench`` and ``mutants`` (28 of 30, 18 of 20 control), and failed ``slack`` on one hold path
at every corner and mode; setup was +0.168 ns::

    fail hold/func/slow_1p08V_125C: -0.098398 ns (at least 0), u_core.u_despreader.u_symbols.sat_value[0]$_DFF_PN0_/Q to u_core.u_despreader.u_sym.u_macro/A_DIN[0]

The clock balance had made ``clk_macro0``, the feed of ``u_sym``'s clock pin, a
``dlygate4sd1_1`` and taken the pin from 2.409 to 2.928 ns against its aim of 2.788 ns. The
ECO's hold repair read +0.051 ns at that input, and after the last reroute sign-off read
-0.098 ns. The test-clock muxes had also taken their tap nets directly, but they stand 680
and 930 um from the tap buffers, and the unbuffered wire made the spi_sclk registers the
latest sinks in test mode at 3.349 ns (skew 0.943 ns against 0.6 ns). Commit 1c6ce83 keeps
the trims to buffer sizes and lets a mux take its tap only within 300 um.

Of the own checks after the ECO, 16 passed and 4 failed (5 steps before ``chip-eco`` were
skipped): the placed utilization (58.2% against 52% +- 5), flat timing (the same hold path),
the clock tree (the test-mode skew) and the sign-off verdict. ``core-electrical`` passed
with no core pin over its limit, so the halfway buffer cured run ``o``'s three pins; the
stricter antenna deck found 0 markers, flat-compare 22 ps at most over 120 boundary paths,
and the IR sum 0.774% on VDD with the slice.

Run ``ab``
----------

Run ``ab`` began the ECO at +0.35 ns of setup, like run ``aa``. The test-clock muxes kept
their feeds, and the SRAM trims stayed with buffer sizes::

    test clock: u_core.u_clock_reset.u_spi_sclk_mux.u_mux keeps clknet_1_0__leaf_clk_se_clk, 928 um from clk_se
    eco_clock: u_core.u_slice0/clk at 1.567 ns, registers 2.629 to 2.776 ns, aim 1.896 ns, kept
    eco_clock: other sinks 2.522 to 3.543 ns, SRAM window 3.063 to 3.002 ns
    eco_clock: u_core.u_despreader.u_sym.u_macro/A_CLK at 2.639 ns, aim 3.002 ns

The test-mode registers behind the spi_sclk mux (3.543 ns late at slow) leave no window for
the SRAMs, so each was moved as late as buffer sizes allow. Sign-off: **SIGNOFF OPEN**, 28 checks pass, and only the two pad rows of
signoff/pending stay open. ``slack`` passed 63 of 63 (setup +0.233 ns, hold +0.045 ns) and
``clocks`` 21 of 21. Of the own checks 15 of 20 passed; the misses are the placed
utilization, the test-mode clock skew and insertion, two core pins at 1.028 ns
(``_39931_/Y`` and ``place10655/A``, one net) and 12 markers of the stricter antenna deck at
the D input of ``u_soft_map.pwr1_lane_q[0]`` (ratio 202.24, with the ECO's diode beside it).
The fifth failed step is the verdict itself, OPEN and not PASS.

=========================================  ===============  ===============  ===============
figure                                     run o            run aa           run ab
=========================================  ===============  ===============  ===============
top synthesis, cells (um2)                 455,772          390,314          390,314
flat starting utilization                  54.59%           52.94%           52.94%
placed utilization (band 47 to 57%)        58.2%            58.2%            58.2%
sign-off                                   FAIL, clocks     FAIL, slack      OPEN
setup, slow (ns)                           +0.339           +0.168           +0.233
hold, every mode and corner (ns)           +0.050           -0.098           +0.045
clock pin slew, typical                    158.9 ps         within 150 ps    within 150 ps
func skew at slow (ns)                     0.555            0.435            0.413
shift and capture skew at slow (ns)        0.714            0.943            1.177
slice clock pins apart, slow (ps)          6                0                1
core pins over 1.0 ns (core-electrical)    3                0          2
scan chains shifting (ECO's netlist)       8 of 8           8 of 8           8 of 8
power, sustained workload (mW)             81.40            81.41            81.40
=========================================  ===============  ===============  ===============

The test-mode skew grew from run ``o`` to run ``ab`` with the new placement: the spi_sclk
mux now stands between the slices, 930 um from the tap that feeds it. It is listed as a miss
(``clock_tree`` in signoff/pending); the fix belongs to the clock tree step, which has to
feed each test-clock mux from a point of the core_clk tree balanced to the registers.
