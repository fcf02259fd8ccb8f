Clean run d
===========

``make signoff`` from a fresh clone of commit 2fa4e2d with an empty ``build/``, at eight
flow threads and eight sign-off threads, with CI running beside it for its first 18
minutes. It took 153 min 14 s. The commit carries release 1.1's changes: macro clock
drivers beside their pins, the slice's views at the clock buffers' edge with the derate,
flat timing on sign-off's extraction, and spare cells at both levels.

::

    pass  slice-finish  790 s
    pass  slice-abstract  55 s
    pass  slice-filled  23 s
    pass  chip-finish  1916 s
    pass  chip-eco  1570 s
    pass  chip-sealed  106 s
    pass  signoff-slice  3592 s
    FAIL  signoff-chip  4529 s
    pass  strict-antenna  4529 s
    pass  slice-floorplan  1 s
    pass  floorplan  5 s
    pass  pad-order  8 s
    pass  flat-utilization  3 s
    pass  flat-timing  45 s
    FAIL  flat-compare  40 s
    FAIL  clock-tree  37 s
    pass  macro-clock-drivers  1 s
    pass  io-budget  26 s
    pass  strap-em  30 s
    pass  ir-sum  1 s
    FAIL  scan-sim  3 s
    pass  reset-x  1 s
    pass  irq-hold  4 s
    signoff: 19 passed, 4 failed

The slice's build equals the working tree's of commit 8b67988 byte for byte (``6_final.odb``,
its DEF, netlist and views), and its sign-off passes with ``record`` 19 of 19:

::

    SIGNOFF PASS search_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The top's sign-off fails on ``record`` alone, with electrical open on the two pad rows of
the pending list:

::

    FAIL  record       19 of 21 items passed, 0 s
            fail excepted_endpoints: 1008, recorded as 976 (within 0.02)
            fail setup_slack_ns: 1.1513, recorded as 0.74216 (within 0.2)
    SIGNOFF FAIL peafowl_chip (not signed off): 28 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, faults

The top's row had been recorded from the working-tree build ``s``, whose top was placed
and repaired on a slice view from before the derate and the final clock edge; run ``d``'s
top, built on the final views, reads 0.41 ns more setup slack and 32 more excepted
endpoints. Commit b689bb3 records run ``d``'s figures, taken by ``signoff run --only
slack,exceptions --record`` and ``--only placement,routing,power,size --record`` on run
``d``'s databases. ``lock`` is N/A in the clone, which has no locked limits beside it; it
passes at both levels in the working tree.

Own checks
----------

``flat-compare`` failed at 207 ps, 28 of 120 paths over 50 ps, the pending row
``flat_compare`` (run record Slice views against flat timing):

::

    OVER setup u_core.u_slice1/seq_sample_i[2] in func at slow: flat 6.456 ns, sign-off 6.663 ns, -207 ps against 50
    OVER setup u_core.u_slice1/rst_n in func at slow: flat 2.233 ns, sign-off 2.357 ns, -124 ps against 50
    flat_compare: 120 boundary paths, largest difference 207 ps, 28 over 50 ps

``clock-tree`` failed on the slices' pins:

::

    EDGE func slow u_core.u_slice0 slew 0.126 ns, view written at 0.069 ns
    OVER func slow u_core.u_slice0 clock edge 0.126 ns against the view's 0.069 ns
    SLICES func fast clock pins at 0.643 and 0.671 ns, 28 ps apart
    OVER func fast slice clock pins 28 ps apart against 20

The two routed branches from ``clk_slices`` came out 40 ps apart at slow (``eco_clock:
u_core.u_slice0/clk at 1.405 ns``, ``u_core.u_slice1/clk at 1.445 ns``; 1 ps in the
trial below and 12 ps in run ``s``), and the ECO evened them out by resizing the buffer
beside ``u_slice0``'s pin to ``buf_8``. That held at slow (3 ps) but not at fast, and it
gave the slice a slower edge than its views state. Commit 5a3bf2d adds a ``buf_16``
halfway along each branch, which the ECO resizes instead, and keeps the buffers beside
the pins. Trial ``t`` (working tree, six threads, run ``d``'s placement from the clock
tree on): slices 7, 6 and 4 ps apart at slow, typical and fast, edges 0.068, 0.037 and
0.020 ns against 0.069, 0.039 and 0.023, skew 0.480 ns, insertion 2.696 ns; sign-off's
slack (setup +1.241 ns, hold +0.046 ns) and clocks pass, electrical only on the pad rows.
No clean run has been made of it.

``scan-sim`` failed because the script took the spare flops, whose scan inputs are tied
low, for flops missing from the chains:

::

    scan_shift_sim: peafowl_chip 6_final netlist: chains not stitched, 106 of 3474 scan flops have no scan data and 106 no scan enable

Commit b689bb3 leaves flops named ``spare*`` off the chains and fails when one of them is
joined to a chain (seen on a copy of run ``d``'s netlist with ``spare0_sdff0``'s scan
data moved to a clock net). On run ``d``'s netlists it shifts 8 of 8 chains (3,368 scan
flops at the top, 1,810 in each slice, 5,434 cycles).

===================  ==========================================================  ======
check                figure                                                      result
===================  ==========================================================  ======
slice floorplan      29 checks; 12 spare clusters, farthest free point 229 um    pass
floorplan (top)      91 checks; 53 spare clusters, farthest free point 222 um;   pass
                     flat utilization of the placed design 55.9%
pad order            0 of 64 mismatches                                          pass
flat utilization     51.52% (target 52% +- 1)                                    pass
flat timing          every mode and corner                                       pass
flat compare         207 ps, 28 of 120 over 50 ps                                fail
clock tree           skew 0.488 ns (slow, every mode), 0.298 ns (fast),          fail
                     insertion 2.723 ns (func) and 2.727 ns (shift);
                     slices 28 ps apart at fast, u_slice0 edge 0.126 ns at slow
macro clock drivers  45 to 56 um from each pin                                   pass
I/O budget sheet     76 figures, 76 met                                          pass
strap EM             586,878 segments, none over                                 pass
IR sum               VDD 0.770%, VSS 0.560% (limit 3.0%)                         pass
scan shift           failed on the spare flops; 8 of 8 with the script of        fail
                     commit b689bb3
four-state reset     no control output unknown                                   pass
IRQ and detect hold  733 irq and 713 pkt_det pulses, shortest 16 cycles          pass
strict antenna       0 markers, 31 rules, 2,093 s                                pass
===================  ==========================================================  ======

After the run, in the same clone with a clean tree: ``make handoff`` built 26 files from
commit 2fa4e2d; ``scripts/timing_summary.py`` wrote runs/2026-12-25_timing_summary.rst;
the I/O budget sheet is runs/2026-12-25_io_budget.rst; ``make chip-image`` on the ECO's
final database and ``make slice-image`` drew runs/images/peafowl_chip_final.png and
search_slice_final.png.

Compared with run c
-------------------

==============================  ===================  ===================
figure                          run c (50aa926)      run d (2fa4e2d)
==============================  ===================  ===================
slice setup / hold              +0.431 / +0.054 ns   +0.309 / +0.069 ns
top setup / hold                +0.863 / +0.073 ns   +1.151 / +0.054 ns
top verdict                     OPEN (electrical)    FAIL (record)
top cell area                   456,561 um2          471,849 um2
IR, top (VDD / VSS)             0.693% / 0.483%      0.694% / 0.484%
clock skew (slow / fast)        0.576 / 0.338 ns     0.488 / 0.298 ns
insertion (func, slow)          2.631 ns             2.723 ns
macro clock driver distance     179 to 639 um        45 to 56 um
flat compare                    349 ps, 71 of 120    207 ps, 28 of 120
spare clusters (top / slice)    none                 53 / 12
wall time                       152 min 16 s         153 min 14 s
==============================  ===================  ===================

Not run: ``signoff run --release``, since the top does not pass.
