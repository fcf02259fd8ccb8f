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

Run ``ab``
----------

RESULTS
