Clean run m: the five function mends and the 1.0 ns board edge
==============================================================

Clean run ``m`` is ``SIGNOFF_RECORD=1 FLOW_THREADS=8 SIGNOFF_THREADS=6 make signoff`` in a
fresh clone of commit d9193c4 with an empty ``build/``, started at 23:06 UTC on 2026-12-27.
It carries the mends of the sign trial, the window queue, the fill that waits for its code,
the search epochs and the window taken whole at ``SOFT_SEARCH``, the func SDC at a 1.0 ns
board edge, and the ECO changes of trial run ``n``. Before each step read its inputs, the
clone was moved forward to later commits that changed only documents, the bench, the open
items and the ECO: the ECO ran at commit 15d5224 (the DPL window of 5ca4515 and a comment),
and the top's sign-off read the bench and open items of commit 9fdfd8b. The RTL,
constraints, flow settings and the slice are those of d9193c4. It ended at 01:55 UTC on
2026-12-28 (169 min).

Results
-------

``search_slice``: **SIGNOFF PASS** (29 checks pass), setup +0.309 ns, hold +0.069 ns, as in
every run since release 1.1. ``make slice-release-check`` on this session's slice build passes
88 of 88 lines of release 1.1's record.

``peafowl_chip``: **SIGNOFF FAIL** on ``clocks``, with ``electrical`` open on the pad rows.
27 checks pass, the bench with the five new cases on RTL and both netlists (``bench`` 17 of 17,
``gatesim`` 24 of 24), ``mutants``, ``coverage``, ``equiv``, ``slack`` (setup +0.109 ns, hold
+0.053 ns), ``lvs``, ``drc`` and ``antenna`` among them. Power on the sustained workload is
81.41 mW, against 73.15 mW in run ``l``. The clock check failed on one leaf::

    fail slew/func/typ_1p20V_25C: 302.42 ps (at most 150), u_core.u_spi_slave.shift[19]$_DFF_PN0_/CLK; 4 of 3976 pins over

The leaf ``clknet_4_9__leaf_u_core.spi_sclk_mux`` drives three ``u_spi_slave.addr`` registers
within 130 um of its ``buf_16`` and ``shift[19]`` and ``shift[29]`` about 800 um north of it.
The tree's step that moves a leaf buffer onto its loads does not act, since the buffer lies
inside the box of its loads. Commit 8eafea4 has the ECO hand such far registers to a copy of
the leaf buffer placed among them.

Own checks: 20 of 25 steps pass, among them scan-sim on the ECO's final top (8 of 8 chains),
reset, IRQ hold, the pin check (``irq`` and ``pkt_det`` at least 168.8 ns at the pin at slow
and fast), flat timing, flat-compare, IR, strap EM, the I/O budget and the stricter antenna
deck (0 markers, where run ``l`` had 12). The misses:

==================  ===============================================================================
step                miss
==================  ===============================================================================
signoff-chip        the clock leaf above
clock-tree          func skew 0.624 ns at slow against 0.6 (shift and capture 0.690 ns, the latest
                    sink ``u_clock_reset.u_smp_sync.meta`` behind the smp_clk mux at 3.084 ns); the
                    slices' clock pins 38 ps apart at slow and 26 ps at typical against 20
core-electrical     four core pins over 1.0 ns: ``u_pad_08_smp_clk.u_pad/p2c`` at 1.032 ns (the smp_clk
                    pad's own output into the core, 1.09 ns at its net in the ECO's view),
                    ``_54779_/B`` at 1.009 ns and ``_52113_/B1`` at 1.029 ns (typical) on nets that
                    the ECO's slew pass left behind repair buffers
flat-utilization    54.59% against the requirements' 52% (band 1 point)
floorplan           placed utilization 58.2% against 52% +- 5
==================  ===============================================================================

Causes
------

The mends add logic on the fixed die: the register file's window queue about 24,000 um2 (two
157-bit entries; reg_file alone from 32,702 to 56,833 um2 in a Yosys mapping) and the
despreader's trial metric about 42,500 um2. The flat starting utilization went from 51.54% in
run ``l`` to 54.59%, past the requirements' 52% for the floorplan, and the placed one from 55.9%
to 58.2%. The die and core cannot grow within release 2.0, so this stays a miss.

The slew misses come from two weaknesses of the ECO's slew pass, both mended in commit
033ace7: it left an input pad's core-side net alone (``driver not a core cell``), and when a
buffer at its largest size was still over the aim it only put another buffer beside it. The
trial of that pass on run ``m``'s routed base left no net over its aim.

The ECO's clock balance read the top's registers from 2.587 to 3.250 ns and moved every SRAM
clock pin to a window from 2.770 ns. The final layout has the SRAM pins at 2.394 to 2.639 ns,
so the balance's view of the moved pins was about 0.3 ns late, and the skew rests on the
smp_clk registers that the mux puts on core_clk in test mode. That is not mended here.

Not run in this run: ``signoff run --release`` (the pad rows stay open), and a second clean
run of the head.
