Slice views against flat timing
===============================

``make flat-compare`` times the chip flat (both netlists in one sta session) and compares
the worst boundary paths of each slice with the top's sign-off, which reads the slice's
Liberty views. In clean run ``c`` it failed at 349 ps, 71 of 120 paths over 50 ps, flat
timing always the more pessimistic:

::

    OVER setup u_core.u_slice0/rst_n in func at slow: flat 2.441 ns, sign-off 2.790 ns, -349 ps against 50
    OVER hold u_core.u_slice1/seq_power_shift[0] in capture at fast: flat 0.214 ns, sign-off 0.270 ns, -56 ps against 50

Three causes were known from the third attempt (run record Top closure, third pass). Flat
timing applies the SDC's 5% derate to the data path and the capture clock inside the
slice, which ``write_timing_model`` leaves out of the views. The views were written at a
sharp clock edge, while each slice's pin sees the edge of whatever drives it, and the two
slices saw different edges. Flat timing also read the flow's SPEF with its capacitance
scaled, while sign-off extracts afresh with the kit's cut resistances (the technology LEF
has none for Via3 and TopVia1).

Fix
---

Extraction first. ``scripts/slice_extract.tcl`` sets every cut layer's resistance as
sign-off does before it extracts, and ``scripts/flat_run.sh`` now extracts each routed
level with it instead of scaling the flow's SPEF. On run ``c``'s databases the comparison
did not move (349 ps, 71 over 50 ps), so the SPEF was not the cause.

With both slices on one clock edge (run record Macro clock drivers), ``make
slice-abstract`` writes each view at the routed edge of the ``buf_16`` beside the pins
(0.069 ns at slow, 0.039 ns at typical, 0.023 ns at fast, ``SLICE_CLOCK_SLEW_*`` in
``flow/flow.mk``), one corner a session. ``scripts/view_derate.tcl`` then times each input
of the slice alone at that corner, with the SDC's derate and with every derate at 1, from
an ideal input edge as the view is timed. ``scripts/view_derate.py`` adds the slack that
the derate takes to the pin's setup and hold values. Sign-off's own derate already scales
the view's clock-to-output arcs: on a small netlist, ``clk`` to ``code_out`` read
2.541949 ns without it and 2.669046 ns with ``-late -cell_delay 1.05``. The amounts on the
slice of commit 3143bfa at slow:

::

    view_derate.py: search_slice_slow.lib setup of 32 pins by 0.0746 to 0.2652 ns
    view_derate.py: search_slice_slow.lib hold of 32 pins by 0.0733 to 0.1408 ns

``rst_n`` and ``scan_en`` take the most, since they fan out through deep buffer trees. At
typical the amounts are about 0.6 and at fast 0.4 of these. ``tests/views/run.sh`` holds
the patch to a small view and sees it refuse a view patched twice, a table without the
view's pin and a negative amount.

Result and what is left
-----------------------

Working-tree run ``s`` (commit 3143bfa, the top built on an earlier view), sign-off's
timing groups with the new views and flat timing on the same extraction: largest
difference 182 ps, 33 of 120 paths over 50 ps. Slack, clocks and electrical (pad rows
aside) pass at the top with the derated views.

The rest follows the data inputs' own edges. The top drives the slices' inputs over long
wires, and flat timing reads edges of 0.10 to 0.50 ns at slow at their first cells (median
0.30 ns, ``scripts/slice_pin_edges.tcl``), while a view's setup and hold values are single
numbers taken from a sharp input edge. A slow edge adds delay inside the slice, so flat
timing is tighter for setup and looser for hold:

::

    OVER setup u_core.u_slice1/rst_n in func at slow: flat 2.961 ns, sign-off 3.100 ns, -139 ps against 50
    OVER setup u_core.u_slice1/scan_in[0] in shift at slow: flat 25.483 ns, sign-off 25.638 ns, -155 ps against 50
    OVER hold u_core.u_slice1/seq_power_shift[0] in func at slow: flat 0.995 ns, sign-off 0.860 ns, +136 ps against 50

Writing the views at each pin's measured edge would tie them to one top layout. The next
step is the one taken for the clock: a buffer beside each slice input in the top, so that
every input arrives with a sharp edge that the views can state, and then views written at
that edge.

=========================================  =================  =================  =================  =================
figure                                     run c              run c, sign-off's  run s              run d
                                                              extraction
=========================================  =================  =================  =================  =================
largest difference                         349 ps             349 ps             182 ps             207 ps
paths over 50 ps (of 120)                  71                 71                 33                 28
rst_n setup, func, slow (flat - sign-off)  -349 ps            -349 ps            -137 ps            -95 ps
=========================================  =================  =================  =================  =================

Clean run ``d`` (commit 2fa4e2d, the top built on the final views) reads 207 ps, 28 of
120 paths over 50 ps, the figure that the pending row ``flat_compare`` keeps as the fourth
attempt. Its largest differences are setup at slow on the sequencer's sample and pass
inputs and on ``rst_n``, flat timing the tighter:

::

    OVER setup u_core.u_slice1/seq_sample_i[2] in func at slow: flat 6.456 ns, sign-off 6.663 ns, -207 ps against 50
    OVER setup u_core.u_slice0/seq_pass_start in func at slow: flat 5.863 ns, sign-off 6.052 ns, -189 ps against 50
