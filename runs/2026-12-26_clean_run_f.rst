Clean run f
===========

``make signoff`` from a fresh clone of commit af8b426 with an empty ``build/``, at eight
flow threads and eight sign-off threads. It took 165 min 53 s; during the top's sign-off,
CI ran beside it for 18 minutes and a four-thread partial sign-off of its own databases
for 5. The commit adds, over clean run ``e``, a ``buf_4`` beside each slice data input
and views written at that buffer's edge (run record Slice input buffers).

::

    pass  slice-finish  957 s
    pass  slice-abstract  67 s
    pass  slice-filled  30 s
    pass  chip-finish  2134 s
    pass  chip-eco  1837 s
    pass  chip-sealed  122 s
    pass  signoff-slice  4093 s
    FAIL  signoff-chip  4501 s
    FAIL  strict-antenna  4501 s
    pass  slice-floorplan  2 s
    pass  floorplan  5 s
    pass  pad-order  8 s
    pass  flat-utilization  4 s
    pass  flat-timing  56 s
    pass  flat-compare  52 s
    pass  clock-tree  47 s
    pass  macro-clock-drivers  3 s
    pass  io-budget  29 s
    pass  strap-em  37 s
    pass  ir-sum  0 s
    pass  scan-sim  56 s
    pass  reset-x  1 s
    pass  irq-hold  5 s
    signoff: 21 passed, 2 failed

Sign-off
--------

The slice passes as in runs ``d`` and ``e`` (``SIGNOFF PASS search_slice: 29 passed``,
``record`` 19 of 19). The top fails on ``record`` alone, with electrical open on the two
pad rows:

::

    OPEN  electrical   16 of 28 items passed, 142 s
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 1002, recorded as 1008 (within 0.02)
    SIGNOFF FAIL peafowl_chip (not signed off): 28 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, faults

The count of endpoints that the exceptions reach is compared exactly: run ``d`` read
1,008, run ``e`` 1,012 and run ``f`` 1,002, with the same 19 exceptions and the same
SDC; what moves the count from one layout to the next was not traced. Every other figure lay within its bound (setup
+1.103 ns against +1.151 ns recorded, 2% of the period allowed). The top's figures of
run ``f`` were taken by ``signoff run --only slack,exceptions,placement,routing,power,size
--record`` on run ``f``'s databases (a second clone, its own ``--out``) and are committed
in runs/signoff.csv; they equal the run's own to the last digit. ``timed_endpoints`` is
not among those checks' figures and keeps its recorded 38,363 (run ``f``: 38,359, within
2%). No clean run has been made with the renewed figures.

Own checks
----------

``flat-compare`` passes: 17 ps, 0 of 120 boundary paths over 50 ps (207 ps and 28 in run
``d``, 216 ps and 30 in run ``e``). ``clock-tree`` passes: skew 0.456 ns at slow in every
mode and 0.267 ns at fast, insertion 2.695 ns (func) and 2.699 ns (shift), the slices'
pins 16, 5 and 1 ps apart at slow, typical and fast on the views' edge within 1 ps, and
each slice's 33 data inputs driven by their ``buf_4`` with edges of 0.045 to 0.076 ns at
slow against the views' 0.060 ns.

``strict-antenna`` fails, for the first time since it was added:

::

    marker Ant.b_Metal4: cumulative ratio 200.280356008 at polygon: (1639.905,758.45;1639.905,759.19;1640.035,759.19;1640.035,758.45)
    strict-antenna: FAIL: 12 markers

The three polygons are the input gates of ``place8285``, a ``sg13g2_buf_4`` from placement
repair that drives ``u_map2``'s ``A_ADDR[9]``; its input net comes from ``wire12524``, a
``buf_8``, over a long wire. The same ratio, 200.28 against 200, shows on Metal4, Metal5,
TopMetal1 and TopMetal2. The flow's ``check_antennas`` passes the net, and the ECO adds
diodes for the deck's stricter reading only at SRAM inputs (run record Antenna rules of
the sealed top, read strictly), on the finding that the deck reads standard cells at or
under the flow's own ratio; this net is the first seen above it. On run ``f``'s final
database, ``check_antennas -verbose -net net12523`` reads that pin's cumulative ratio on
Metal4 as 199.69 against 200 (partial 197.51), so the flow's check and the deck differ by
0.3% here and the net passes the one and fails the other. It stands in
``signoff/pending`` as ``strict_antenna``. A repair with a ratio margin of a few percent on
every net (``repair_antennas -ratio_margin``) ahead of the ECO's final route is the next
step; it has not been tried.

===================  ==========================================================  ======
check                figure                                                      result
===================  ==========================================================  ======
slice floorplan      12 spare clusters, farthest free point 229 um                pass
floorplan (top)      53 spare clusters, farthest free point 224 um;              pass
                     flat utilization of the placed design 56.0%
pad order            0 of 64 mismatches                                          pass
flat utilization     51.52% (target 52% +- 1)                                    pass
flat timing          every mode and corner                                       pass
flat compare         17 ps, 0 of 120 over 50 ps                                  pass
clock tree           skew 0.456 ns (slow), 0.267 ns (fast); slices 16 and 1 ps   pass
                     apart (slow, fast); data edges within 17 ps of the views'
macro clock drivers  44 to 55 um from each pin                                   pass
I/O budget sheet     76 figures, 76 met                                          pass
strap EM             587,204 segments, none over                                 pass
IR sum               VDD 0.770%, VSS 0.559% (limit 3.0%)                         pass
scan shift           8 of 8 chains, 106 spare flops at the top and 24 in each    pass
                     slice left off
four-state reset     no control output unknown                                   pass
IRQ and detect hold  shortest pulse 16 cycles                                    pass
strict antenna       12 markers at 200.28 against 200                            fail
===================  ==========================================================  ======

After the run, in the same clone with a clean tree: ``make handoff`` built 26 files from
commit af8b426; ``scripts/timing_summary.py`` wrote runs/2026-12-26_timing_summary.rst;
the I/O budget sheet is runs/2026-12-26_io_budget.rst; ``make chip-image`` on the ECO's
final database and ``make slice-image`` drew runs/images/peafowl_chip_final.png and
search_slice_final.png.

Compared with runs d and e
--------------------------

==============================  ===================  ===================  ===================
figure                          run d (2fa4e2d)      run e (60456d8)      run f (af8b426)
==============================  ===================  ===================  ===================
slice setup / hold              +0.309 / +0.069 ns   +0.309 / +0.069 ns   +0.309 / +0.069 ns
top setup / hold                +1.151 / +0.054 ns   +1.241 / +0.046 ns   +1.103 / +0.073 ns
top verdict                     FAIL (record)        FAIL (record)        FAIL (record)
excepted endpoints              1,008                1,012                1,002
top cell area                   471,849 um2          471,936 um2          472,326 um2
clock skew (slow / fast)        0.488 / 0.298 ns     0.480 / 0.297 ns     0.456 / 0.267 ns
slice clock pins apart (fast)   28 ps                4 ps                 1 ps
flat compare                    207 ps, 28 of 120    216 ps, 30 of 120    17 ps, 0 of 120
strict antenna markers          0                    0                    12
wall time                       153 min 14 s         168 min 38 s         165 min 53 s
==============================  ===================  ===================  ===================

Not run: ``signoff run --release``, since the top does not pass.
