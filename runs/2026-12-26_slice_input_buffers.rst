Slice input buffers
===================

The fifth attempt at ``make flat-compare``. Clean run ``d`` (commit 2fa4e2d) had left
207 ps between flat timing and the top's sign-off at the slice boundary, 28 of 120 paths
over 50 ps, flat timing the tighter for setup and the looser for hold:

::

    OVER setup u_core.u_slice1/seq_sample_i[2] in func at slow: flat 6.456 ns, sign-off 6.663 ns, -207 ps against 50
    OVER setup u_core.u_slice1/rst_n in func at slow: flat 2.233 ns, sign-off 2.357 ns, -124 ps against 50
    flat_compare: 120 boundary paths, largest difference 207 ps, 28 over 50 ps

Cause
-----

The top drove the slices' data inputs over long wires, and flat timing read edges of 0.10
to 0.50 ns at slow at the slices' first cells (``scripts/slice_pin_edges.tcl``, run record
Slice views against flat timing). The views were written with no input transition on the
data inputs, so each setup and hold value came from a sharp edge; a slow edge adds delay
in the slice's input buffer that the view's single number leaves out.

Fix
---

Commit af8b426 does for the data inputs what was done for the clock:

- ``flow/peafowl_chip/input_beside.tcl`` (sourced at the end of the top's
  ``POST_RESIZE_TCL``, after ``repair_design``) places a ``sg13g2_buf_4`` beside each of
  the 33 data inputs of each slice (66 in all), by the same rule as the clock buffers
  beside the macro pins: straight out from the nearest edge, just outside the keep-out.
  Inputs held by a tie cell would keep no buffer; there are none. Later repair may size
  the buffers and buffers the long wire ahead of them.
- ``make slice-abstract`` writes every data input of the views at that buffer's edge,
  ``SLICE_INPUT_SLEW_slow``, ``_typ`` and ``_fast`` = 0.060, 0.035 and 0.025 ns in
  ``flow/flow.mk``, beside the clock's edge. ``scripts/view_derate.tcl`` reads the same
  SDC, so the derate amounts are taken at that edge too.
- ``make clock-tree`` (``scripts/clock_tree_report.tcl``) checks that each slice data
  input is driven by such a buffer and sees the views' edge within 20 ps. On clean run
  ``d``'s databases, which have no such buffers, it fails as it should:

  ::

      OVER func slow u_core.u_slice0/rst_n driven by place9746 (sg13g2_buf_8), not by the buffer beside the pin
      OVER func slow u_core.u_slice0/seq_pass_start driven by place10980 (sg13g2_buf_4), not by the buffer beside the pin
      RESULT MISS

Two tries did not route. With the buffer and its short net marked dont_touch, later
global connections skipped the buffers' supplies (ODB-0383) and the antenna diodes that
``pre_global_route.tcl`` puts beside the slice's inputs could not join the short net
(ODB-0373). With the buffer alone dont_touch, repair at global routing stopped on the net
ahead of it (``RSZ-3006 Failed to insert buffer before loads``, a dont_touch load pin).
The buffers are now free; in trial ``u`` no repair resized one (66 of 66 ``buf_4`` in the
ECO's final database).

Trial u
-------

Working tree of commit af8b426 in a copy of clean run ``d``'s build: the slice's views
written again from run ``d``'s slice, the top from ``3_4_place_resized`` on (the first
try stopped at global routing, so the dont_touch marks were cleared on its ``4_cts.odb``
and the flow went on from there), its ECO, six flow threads; then ``signoff run --only
slack,clocks,electrical``, ``make flat-compare`` and ``make clock-tree``.

::

    flat_compare: 120 boundary paths, largest difference 17 ps, 0 over 50 ps
    INPUTS func slow u_core.u_slice0 33 data edges 0.045 to 0.076 ns (scan_in[0] to seq_sample_i[5]), view written at 0.060 ns, 0 constant
    INPUTS func typ u_core.u_slice0 33 data edges 0.028 to 0.046 ns (scan_in[0] to seq_sample_i[5]), view written at 0.035 ns, 0 constant
    INPUTS func fast u_core.u_slice0 33 data edges 0.019 to 0.029 ns (scan_in[0] to seq_sample_i[5]), view written at 0.025 ns, 0 constant
    PASS  slack        63 of 63 items passed, 74 s
    OPEN  electrical   16 of 28 items passed, 74 s
    PASS  clocks       21 of 21 items passed, 130 s
    figures: period_ns=10 setup_slack_ns=1.1032 hold_slack_ns=0.073316

The largest differences left are 17 ps, setup at slow on ``scan_en`` (shift and capture),
``pwr_valid`` and ``seq_pass_start``. ``make clock-tree`` first used a 15 ps bound on the
input edges, and three inputs at slow lay 15 to 17 ps from the views' 0.060 ns; the bound
is 20 ps, since with those edges flat timing agreed within 17 ps at every boundary path.
Electrical is open on the two pad rows of ``signoff/pending`` only.

=========================================  ===================  ===================
figure                                     clean run d          trial u
=========================================  ===================  ===================
largest difference                         207 ps               17 ps
paths over 50 ps (of 120)                  28                   0
data edges at the slices, slow             0.10 to 0.50 ns      0.045 to 0.077 ns
top setup / hold                           +1.151 / +0.054 ns   +1.103 / +0.073 ns
clock skew (slow / fast)                   0.488 / 0.298 ns     0.456 / 0.267 ns
insertion (func, slow)                     2.723 ns             2.695 ns
slices' clock pins apart (slow / fast)     3 / 28 ps            16 / 1 ps
=========================================  ===================  ===================

Trial ``u`` also carries commit 5a3bf2d's halfway buffers on the slices' clock branches,
which run ``d`` did not.

Clean run f
-----------

Clean run ``f`` at commit af8b426 (run record Clean run f) read the same figures as trial
``u``: flat comparison 17 ps with 0 of 120 paths over 50 ps, setup +1.103 ns and hold
+0.073 ns at sign-off, the same edges at the slice inputs, and ``make clock-tree`` passing.
``flat-compare`` passes there, and the pending row ``flat_compare`` is closed.
