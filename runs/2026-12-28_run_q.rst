Run q: the area-mapped top, stopped after the ECO
=================================================

Run ``q`` built the top from the area-mapped synthesis of commit 08069fb (run record Top
synthesis, abc's buffering) in a fresh clone, with clean run ``m``'s slice build copied in
(byte-equal to release 1.1), at eight flow threads, from 04:16 UTC on 2026-12-28. It was
stopped after the ECO because the routed top could not meet setup. Nothing of it is
released; it is kept for what it showed.

Global routing
--------------

``make chip-finish`` stopped at global routing after 30 extra iterations::

    Metal2          264125         72718           27.53%             0 /  1 /  4
    Metal4          645206         85854           13.31%             0 /  1 /  2
    TopMetal2        79984           725            0.91%             1 /  0 / 37
    Total          2475514        377331           15.24%             1 /  2 / 43
    [ERROR GRT-0116] Global routing finished with congestion.

No vertical layer crosses a slice, so every net from south to north takes the channel west
of slice 0, the one between the slices or the one east of slice 1. At iteration 5 the
overflow (1,102 gcells) stood over slice 1 on nets from the south channel to the north
channel, among them the register file's read multiplexer, whose address decode comes from
the SPI registers in the south. By the end the east channel held 20 tracks where it had 19
at the slices' north edge, and one scan hop (``net13990``) had detoured through the west
pad ring, 37 of the 43 overflows. Metal2's adjustment of 0.65 leaves about 5 of a gcell's
19 vertical tracks to global routing.

Two attempts on the same placement, each in a scratch copy:

- 100 congestion iterations: the overflow swung between 4 and 43 and had not cleared by
  iteration 65, when it was stopped.
- ``set_global_routing_region_adjustment`` of 0.3 on Metal2 in the three channels: the
  router then counted 13,099,405 Metal2 resources and ended at 1,372 overflows, so the
  region command was set aside.

Commit e60c016 sets Metal2 to 0.5 for the top's global routing only (placement still reads
0.65). On the same placement, global routing ended with no overflow in 3.5 minutes, and the
run was resumed from global routing at that commit (``SIGNOFF_FROM=chip-finish``).

Setup
-----

The routed top reached the ECO 1.03 ns short of setup at ``u_aligner.zq[41]``, at sign-off's
RC corners. The repair after placement had already stopped at -0.961 ns there (RSZ-0062),
which this run should have been judged on before routing. The path runs from
``u_aligner.product[0]`` through 45 cells, placed south of slice 0 (y about 1,020 um),
north of it (y about 1,850 um) and west of it (x about 368 um), on wires of up to 0.35 pF.
The ECO's setup repair took it to -0.178 ns and stopped. The run was then stopped, and the
top went back to abc's delay mapping without its buffering and sizing (commit 48f2e04).

=========================================  ===========  ===========  ===========
figure                                     run m        run q        run aa
=========================================  ===========  ===========  ===========
top synthesis, cells (um2)                 455,772      377,954      390,314
flat starting utilization                  54.59%       52.63%       52.94%
worst slack after placement repair (ns)    +0.035       -0.961       +0.003
global routing overflow                    0            43, then 0   0
=========================================  ===========  ===========  ===========

Run ``q``'s ECO
---------------

The ECO of commit e60c016 ran to its end on run ``q``'s routed top and showed the head's
new steps at work::

    test clock: u_core.u_clock_reset.u_smp_clk_mux.u_mux from clknet_1_0__leaf_clk_nw_clk to clk_nw_clk, 2 buffers earlier
    test clock: u_core.u_clock_reset.u_spi_sclk_mux.u_mux from clknet_1_0__leaf_clk_se_clk to clk_se_clk, 2 buffers earlier
    eco_clock: other sinks 2.503 to 3.014 ns, SRAM window 2.534 to 2.983 ns
    clock leaf clknet_4_14__leaf_u_core.smp_clk_mux at 0.190 ns: 1 of its 6 registers go to 1 copies of clkbuf_4_14__f_u_core.smp_clk_mux

No sign-off was run on it.
