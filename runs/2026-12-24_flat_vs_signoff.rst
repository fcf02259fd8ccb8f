Flat timing against sign-off at the slice boundary
==================================================

Sign-off times the top with each ``search_slice`` instance as a macro, by the
Liberty view that ``make slice-abstract`` wrote. Our flat check
(``scripts/flat_run.sh`` with ``flat_timing.tcl``) links both levels' netlists
instead and reads each level's own SPEF, so it sees the slice's clock tree and
the logic behind every slice pin. The two must agree wherever the view stands
in for the slice, and ``scripts/flat_compare.py`` holds them to that. It takes
the worst boundary paths from a sign-off run's timing facts, finds the same
paths in the flat run and fails when a slack differs by more than 50 ps.

All figures here are from the present databases: the top's ``base`` run
(``6_final.odb``, sha256 ``7ce958b7...``), the routed slice as saved in
``build/flow/slice_snapshot`` (the database its present views were written
from) and the sign-off run ``build/signoff/chip_full1`` of that top.

Making both sides read the same inputs
--------------------------------------

The flat run used to read the flow's routed SPEF unchanged at both corners.
Sign-off extracts IHP with the flow's rules and takes the capacitance 12% up
for max RC (slow corner) and 12% down for min RC (fast corner), with the
resistance unchanged. ``flat_run.sh`` now writes the same three corners from the
routed SPEF by its ``*C_UNIT`` line (1.12, 0.88 and 1 for typical). Apart from
the date line, the top's slow and fast files and the slice's slow file are then
byte for byte the ones in the sign-off runs' ``parasitics/`` folders.

``flat_load.tcl`` now also sets what the sign-off sessions set: on-chip
variation, recovery and removal checks and clock gating checks, clocks
propagated except virtual ones, and the pad views from the kit's ``libs.ref``.

The constraints changed after ``chip_full1`` ran (the tester's 3 ns minimum
input delay and the capture-mode scan enable). The comparison therefore reads
the committed SDC files, which ``chip_full1`` read. ``flat_compare.py`` checks
this by sha256 against the run's ``report.json``, and also the top database
and the slice Liberty views beside the slice database. With today's working
SDC it stops::

    flat_compare: build/signoff/chip_full1 read another peafowl_chip_func.sdc than
      constraints/peafowl_chip_func.sdc; pass --constraints with the version it read

The committed SDC files were written out with ``git show`` to
``build/checks_c/constraints_chip_full1``. Commands, four sta sessions at a
time, 33 seconds for the comparison with its views::

    python3 scripts/flat_compare.py --signoff build/signoff/chip_full1 \
      --constraints build/checks_c/constraints_chip_full1 --count 5 \
      --slice build/flow/slice_snapshot/6_final.odb \
      --chip build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/base/6_final.odb
    scripts/flat_run.sh scripts/flat_timing.tcl --out build/checks_c/flat_head \
      --constraints build/checks_c/constraints_chip_full1 \
      --slice build/flow/slice_snapshot/6_final.odb \
      --chip build/flow/peafowl_chip/results/ihp-sg13g2/peafowl_chip/base/6_final.odb

Whole chip
----------

Away from the slices the two agree to the picosecond, which shows that the
parasitics, the SDC and the analysis settings now match. Worst slack in ns:

=======  ======  ==========  ===========  =========  ==========
mode     corner  setup flat  setup s.o.   hold flat  hold s.o.
=======  ======  ==========  ===========  =========  ==========
func     slow    -1.726      -1.726       -0.094     -0.094
func     fast    5.401       5.401        -0.059     -0.059
shift    slow    -118.651    -118.646     -2.001     -2.001
shift    fast    -51.180     -51.182      -0.986     -0.986
capture  slow    19.490      19.663       -2.001     -2.001
capture  fast    25.473      25.463       -0.986     -0.986
=======  ======  ==========  ===========  =========  ==========

The one row that differs, capture setup at slow, is a boundary path
(``u_core.u_slice1/code_line[10]`` to the ``smp_q[6]`` pad).

At the boundary
---------------

The check compared the five worst sign-off slacks of each kind (setup and
hold, into and out of a slice) in every mode and corner, 120 paths. It exits 1:
65 of them differ by more than 50 ps. The difference is flat minus sign-off,
in ps:

=======  ======  =====  =========  ==============  ============
mode     corner  check  direction  difference      over 50 ps
=======  ======  =====  =========  ==============  ============
func     slow    setup  in         -621 to -264    5 of 5
func     slow    setup  out        -116 to -45     4 of 5
func     slow    hold   in         -63 to +86      3 of 5
func     slow    hold   out        +97 to +101     5 of 5
func     fast    setup  in         -105 to -47     4 of 5
func     fast    setup  out        +4 to +26       0 of 5
func     fast    hold   in         -28 to +24      0 of 5
func     fast    hold   out        +5 to +13       0 of 5
=======  ======  =====  =========  ==============  ============

Shift and capture repeat the func figures on the paths they share. Their
outputs to the ``smp_q`` pads differ by -173 to -59 ps at slow and -17 to
+25 ps at fast. The scan enable (``scan_en`` of each slice) differs by 15 ns at slow, because
the unbuffered ``gpio[4]`` net reaches the slices with a slew of tens of ns,
far outside every table.

Some rows of the func slow run::

    check  slice pin                         sign-off  flat   diff ps
    setup  u_core.u_slice0/rst_n             3.085     2.464  -621
    setup  u_core.u_slice1/seq_sample_q[5]   6.596     6.332  -264
    setup  u_core.u_slice0/pwr_lane[2]       6.609     6.493  -116
    hold   u_core.u_slice0/seq_sample_q[0]   1.242     1.319  +77
    hold   u_core.u_slice1/pwr_value[2]      0.452     0.549  +97

Why they differ
---------------

The flat side is not at fault here: its slack is what the slice's own netlist
and wires give. The view leaves out three things.

First, the present views were written from the nominal SPEF at every corner.
The flat run's slice has 12% more capacitance at slow and 12% less at fast.
Reading the slice at nominal RC in the flat run (top still at sign-off's RC)
takes ``rst_n`` from -621 to -421 ps and the output setup paths to within
58 ps, and it brings the output hold paths from +97 to +67 ps.

Second, the view has an ideal edge at the slice's clock pin. In the chip the
pin is driven by ``clk_macro3`` (``buf_8``, 0.18 pF) with a 0.161 ns slew, and
the slice's tree arrives 60 to 90 ps later on that edge at slow. That is
nearly all of the remaining gap on the output paths. With nominal slice RC and
an ideal edge replayed at the root buffer, ``pwr_value[2]`` hold is 25 ps off
at slow and 16 ps at fast, and ``pwr_lane[2]`` setup 13 ps and 8 ps.

Third, every setup and hold arc at a slice input is a single number, taken
with a sharp edge at the pin. The top drives several slice inputs with
``buf_1`` cells over long wires. ``seq_sample_q[5]`` arrives with a 0.62 ns
slew from ``fanout3873`` and goes straight into a hold buffer
(``dlygate4sd3_1``) whose delay is 0.835 ns on that edge. Replaying the sharp
edge at that cell still leaves ``seq_sample_q[5]`` 112 ps apart at slow, which
we have not traced further. The reset input shows all of this at once:
``rst_n`` arrives with a 0.51 ns slew and runs through a chain of seven
``buf_1`` fanout buffers inside each slice, with slews up to 0.87 ns, so its
recovery slack is 0.5 to 0.6 ns smaller flat than by the view at slow.

The views are being rewritten per corner from sign-off's RC corners, which
removes the first cause. The other two need the views written with the top's
edges (``set_input_transition`` on ``clk`` and the inputs in the views' SDC,
about 0.16 ns and 0.6 ns) or stronger drivers at the top on the slice inputs.
Until then, sign-off reads setup into a slice up to 0.62 ns better than the
layout gives, at slow. Every such path still meets in func mode, by 2.26 ns
on ``rst_n`` and by 6.3 ns on data.

What was not checked
--------------------

- The comparison ran on the present databases only. It must run again on the
  rebuilt slice and top, against their own sign-off run.
- The typical corner was not compared. The flat run can time it, but sign-off
  uses typical only for clock slew and power.
- Sign-off's timing facts give one slack per endpoint and no arrival times.
  Arrivals are compared only through slack on the output paths, which end at
  the same top register on both sides.
- The last 112 ps on the input side at slow were not decomposed.
