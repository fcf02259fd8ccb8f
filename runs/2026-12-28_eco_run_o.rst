ECO run o: the slew and clock-leaf repairs on clean run m's routed top
=====================================================================

Run ``o`` took clean run ``m``'s routed top (``base/6_final.odb``) and slice, and ran the
ECO of commit 8eafea4, the sealing, the top's sign-off with ``--record`` at six threads and
the own checks in a work tree of that commit, from 01:24 to 03:25 UTC on 2026-12-28. The
slice's sign-off is run ``m``'s (SIGNOFF PASS). The ECO differs from run ``m``'s in three
repairs:

- an input pad's core-side net over the slew aim gets a ``buf_8`` at the pad pin (run ``m``
  left ``smp_clk_in`` at 1.09 ns behind the smp_clk pad);
- a net over the aim whose driver is a buffer at its largest size gets a ``buf_8`` at the
  centre of its loads, once (run ``m`` left ``net10209`` at 1.10 ns behind a ``buf_16``);
- a clock leaf whose registers see more than 0.18 ns at slow hands the registers over
  200 um from its buffer to a copy of the buffer placed among them.

The ECO's log::

    eco_slew: smp_clk_in 1.092 ns, pad pin u_pad_08_smp_clk.u_pad/p2c gets eco_slew_buf0_63
    eco_slew: net10209 1.064 ns, its 1 loads get eco_slew_buf0_100 at their centre
    clock leaf clknet_4_9__leaf_u_core.spi_sclk_mux at 0.404 ns: 2 of its 5 registers go to clkbuf_4_9__f_u_core.spi_sclk_mux_far
    clock leaf clknet_4_15__leaf_u_core.smp_clk_mux at 0.278 ns: 5 of its 6 registers go to clkbuf_4_15__f_u_core.smp_clk_mux_far
    eco_slew: pass 0, 267 drivers resized, 101 buffers inserted, 0 nets left over their aim
    eco_slew: pass 1, 31 drivers resized, 18 buffers inserted, 0 nets left over their aim

Results
-------

``peafowl_chip``: **SIGNOFF FAIL** on ``clocks``, with electrical open on the two pad rows.
Every other check passes, among them ``bench`` 17 of 17 and ``gatesim`` 24 of 24 with the five
new cases, ``slack`` 63 of 63, ``drc``, ``lvs``, ``antenna``, ``routing``, ``ir`` and
``mutants`` (28 of 30, 17 of 20 control). The clock check fails on another spi_sclk leaf::

    fail slew/func/typ_1p20V_25C: 158.91 ps (at most 150), u_core.u_spi_slave.shift[30]$_DFF_PN0_/CLK; 5 of 3976 pins over

``clknet_4_11__leaf_u_core.spi_sclk_mux`` drives ``shift[25]`` to ``shift[28]`` and
``shift[30]``, all about 800 um north of its ``buf_16``, and the tree builder's dummy load
``clkload422`` beside the buffer. The ECO's split took the net for a branch because of that
load and left it alone. Commit 729fbcf passes over such loads and hands every far register
to the copy. A run of that ECO on the same base (run ``p``) had split this leaf as well
(``0.222 ns: 5 of its 5 registers``) when this record was written; its sign-off had not
ended.

=======================================  =================  =================
figure                                   run m              run o
=======================================  =================  =================
sign-off                                 FAIL, clocks       FAIL, clocks
worst clock pin slew, typical            302.4 ps           158.9 ps
setup, slow (ns)                         +0.109             +0.339
hold, every mode and corner (ns)         +0.053             +0.050
core pins over 1.0 ns (core-electrical)  4                  3
func skew at slow (ns)                   0.624              0.555
shift and capture skew at slow (ns)      0.690              0.714
slice clock pins apart, slow (ps)        38                 6
slice data input edges, slow (ns)        0.045 to 0.064     0.046 to 0.063
scan chains shifting (ECO's netlist)     8 of 8             8 of 8
stricter antenna deck markers            0                  0
power, sustained workload (mW)           81.41              81.40
=======================================  =================  =================

Own checks: 20 of 25 steps pass. Besides the utilization checks and ``clock-tree``, ``core-electrical`` misses three pins at 1.058 to 1.112 ns at slow: the inputs of ``eco_slew_buf1_13``, ``_5`` and ``_8``, which the second slew pass put at the loads of long nets behind a buffer at its largest size. Such a buffer takes the whole wire at its input; the repair has to go about halfway along the wire instead. The skew in shift and capture mode runs from the SRAM clock pin of
``u_soft_map.u_map0`` (2.394 ns) to ``u_spi_slave.shift[19]`` (3.108 ns), which the spi_sclk
clock mux puts on core_clk in test mode. The ECO's clock balance moves SRAM pins and slices
but leaves the test-mode path through the muxes alone. The utilization misses are those of
run ``m``.

Not run: ``make handoff``, ``signoff run --release``.

Run p (partial)
---------------

Run ``p`` repeated run ``o`` with the ECO of commit 729fbcf on the same routed base, from
02:25 UTC. Its ECO split three leaves, ``clknet_4_11`` among them (``0.222 ns: 5 of its 5
registers``), and left one slice input net at 0.326 ns over its 0.25 ns aim. By 03:28 its
sign-off had reached a verdict on clocks that still fails, on another leaf::

    fail slew/func/typ_1p20V_25C: 152.53 ps (at most 150), u_core.u_clock_reset.u_smp_sync.meta$_DFF_PN0_/CLK; 2 of 3976 pins over

The split of ``clknet_4_15__leaf_u_core.smp_clk_mux`` gathered two far groups into one copy:
three ``u_ingest.u_fifo.storage`` registers near (1,110, 940) um and the two ``u_smp_sync``
registers near (1,822, 1,830) um, and placed the copy between them at (1,364, 1,297) um. The
far registers have to be grouped by place, a copy for each group. The shift and capture skew
was 0.656 ns (``make clock-tree``). The rest of its sign-off and own checks had not ended at
the session's stop and are not reported.
