Macro clock drivers
===================

In clean run ``c`` (commit 50aa926) the clock-tree step hung each SRAM and ``u_slice1``
on a ``buf_8`` placed beside the tree net it tapped, so the long wire ran from that buffer
to the macro pin, and ``u_slice0`` sat at the end of a line of its own. The routed ECO then
moved pins by hanging them on other tree nets, again through a buffer at the far end. The
flat clock report (``make clock-tree``, driver distances from
``scripts/macro_clock_drivers.tcl``) read on run ``c``'s databases:

::

    MACRO func slow u_core.u_fragment_buffer.u_frag0.u_macro/A_CLK arrival 2.055 ns, slew 0.124 ns, driver clk_macro1 (sg13g2_buf_8)
    MACRO func slow u_core.u_slice1/clk                           arrival 1.358 ns, slew 0.206 ns, driver clk_macro3 (sg13g2_buf_8)
    SLICES func fast clock pins at 0.664 and 0.602 ns, 63 ps apart
    DRIVER u_core.u_fragment_buffer.u_frag0.u_macro/A_CLK clk_macro1   sg13g2_buf_8     639 um
    DRIVER u_core.u_slice1/clk                           clk_macro3   sg13g2_buf_8     502 um

The two slices were fed from different points of the tree, so their clock pins differed by
63 ps at fast and 59 ps at typical, while one Liberty view must stand for both.

Fix
---

``flow/peafowl_chip/clock_trunk.tcl`` now ends the slices' line in ``clk_slices``, midway
between the two clock pins, which drives a ``buf_16`` beside each pin over equal wires of
about 500 um. ``flow/peafowl_chip/post_cts_clock.tcl`` hangs each SRAM on the register tree
through two ``buf_8``: ``clk_macroN`` beside the chosen tree net's driver, which takes the
long wire, and ``clk_pinN`` just outside the SRAM's keep-out, which drives the pin.
``flow/peafowl_chip/clock_beside.tcl`` places both kinds by query, straight out from the
macro edge nearest the pin. The ECO (``eco_clock.tcl``) no longer moves a pin: it tries
each size from ``buf_2`` to ``buf_16`` on these drivers on the routed parasitics and keeps
the best, so no clock wire gets longer.

The first build put a ``buf_8`` beside each slice pin: the slice's clock pin carries
0.12 pF of its own tree's root wire, and the pin came 0.24 ns after the buffer's input at
placement. A ``buf_16`` there and one buffer fewer on the line (``clk_k4`` removed) took the
slices' pins from 1.785 to 1.700 ns at placement, against 1.636 ns in run ``c``.

The ECO of the working-tree run ``s`` (commit 3143bfa, the top built on an earlier slice
view) found the slices within 12 ps of each other and at their aim, and trimmed four SRAM
drivers:

::

    eco_clock: slices at 1.409 and 1.397 ns, aim 1.400 ns
    eco_clock: clk_pin1 sg13g2_buf_8 to sg13g2_buf_4
    eco_clock: clk_macro1 sg13g2_buf_8 to sg13g2_buf_4
    eco_clock: u_core.u_fragment_buffer.u_frag0.u_macro/A_CLK at 2.250 ns, aim 2.279 ns

Before and after
----------------

Flat clock report on the routed top, func mode, arrival as the midpoint of early and late.

========================================  ======================  =================================
figure                                    run c (50aa926)         run s (3143bfa, working tree)
========================================  ======================  =================================
driver distance, SRAM clock pins          260 to 639 um           45 to 50 um
driver distance, slice clock pins         179 and 502 um          52 and 55 um
SRAM pin slew, slow                       0.063 to 0.124 ns       0.041 to 0.068 ns
slice pin slew (first cell inside), slow  0.090 and 0.206 ns      0.071 and 0.070 ns
slice pins apart, slow / typ / fast       11 / 59 / 63 ps         11 / 11 / 9 ps
flat skew over every sink, slow           0.576 ns (func, shift)  0.449 ns (func), 0.468 ns (shift)
flat skew, fast                           0.338 ns                0.259 ns
insertion, slow                           2.631 ns (func)         2.595 ns (func), 2.619 ns (shift)
========================================  ======================  =================================

Run ``s`` is a working-tree build.

Clean run d and trial t
-----------------------

In clean run ``d`` (commit 2fa4e2d) the two routed branches from ``clk_slices`` came out
40 ps apart at slow, and the ECO evened them out by resizing ``clk_slice0`` to ``buf_8``,
which changed that slice's edge. Commit 5a3bf2d puts a ``buf_16`` halfway along each branch
for the ECO to resize and keeps the pin buffers at ``buf_16``; trial ``t`` rebuilt run
``d``'s placement from the clock tree on with it (working tree, six threads).

======================================  ================================  ==================
figure                                  run d (2fa4e2d)                   trial t (5a3bf2d)
======================================  ================================  ==================
driver distance, every macro clock pin  45 to 56 um                       45 to 56 um
SRAM pin slew, slow                     0.042 to 0.061 ns                 not read
slice edge at the pin buffer, slow      0.126 and 0.072 ns (views 0.069)  0.068 and 0.066 ns
slice edge, fast                        0.044 and 0.025 ns (views 0.023)  0.020 and 0.019 ns
slice pins apart, slow / typ / fast     3 / 18 / 28 ps                    7 / 6 / 4 ps
flat skew over every sink, slow         0.488 ns (every mode)             0.480 ns
flat skew, fast                         0.298 ns                          0.297 ns
insertion, slow                         2.723 ns (func)                   2.696 ns (func)
======================================  ================================  ==================

Run ``d``'s clock check fails on the slices (pending row ``clock_tree``); trial ``t``
passes it in every mode and corner, with sign-off's slack and clocks passing, but it is
not a clean run.
