Clean run e
===========

``make signoff`` from a fresh clone of commit 60456d8 with an empty ``build/``, at eight
flow threads and eight sign-off threads. It took 168 min 38 s; for its first two hours
trial ``u`` (run record Slice input buffers) ran beside it at six threads. The commit
adds, over clean run ``d``, the halfway ``buf_16`` on each slice clock branch (5a3bf2d)
and the scan shift simulation that leaves the spare flops off the chains (b689bb3).

::

    pass  slice-finish  860 s
    pass  slice-abstract  55 s
    pass  slice-filled  26 s
    pass  chip-finish  1981 s
    pass  chip-eco  1714 s
    pass  chip-sealed  124 s
    pass  signoff-slice  3819 s
    FAIL  signoff-chip  5039 s
    pass  strict-antenna  5039 s
    pass  slice-floorplan  1 s
    pass  floorplan  5 s
    pass  pad-order  8 s
    pass  flat-utilization  4 s
    pass  flat-timing  50 s
    FAIL  flat-compare  45 s
    pass  clock-tree  45 s
    pass  macro-clock-drivers  2 s
    pass  io-budget  32 s
    pass  strap-em  45 s
    pass  ir-sum  0 s
    pass  scan-sim  74 s
    pass  reset-x  2 s
    pass  irq-hold  6 s
    signoff: 21 passed, 2 failed

The slice passes as in run ``d`` (``SIGNOFF PASS search_slice: 29 passed``, ``record`` 19
of 19, setup +0.309 ns, hold +0.069 ns). The top fails on ``record`` alone, with
electrical open on the two pad rows:

::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 1012, recorded as 1008 (within 0.02)
    SIGNOFF FAIL peafowl_chip (not signed off): 28 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, faults

The figure counts the endpoints that the exceptions reach, and the check fails on any
that it covers more than recorded: 4 more than run ``d``'s 1,008 after the clock change.
Its setup slack (+1.241 ns) and hold slack (+0.046 ns) are trial ``t``'s to the
picosecond, so the clock change behaves in a clean run as in the trial.

``clock-tree`` passes, the pending row ``clock_tree`` of run ``d`` closed: the slices' pins
7, 6 and 4 ps apart at slow, typical and fast (limit 20), their edges 0.066 to 0.068 ns
at slow against the views' 0.069 ns (0.019 to 0.020 ns at fast against 0.023), skew
0.480 ns at slow and 0.297 ns at fast, insertion 2.696 ns (func) and 2.700 ns (shift).
``scan-sim`` passes, with 106 spare flops at the top and 24 in each slice left off the
chains. ``flat-compare`` still fails, as the pending row ``flat_compare`` states for this
commit: 216 ps, 30 of 120 paths over 50 ps, largest on setup at slow through
``u_core.u_slice0/seq_pass_start`` (flat 6.169 ns, sign-off 6.385 ns). The slice input
buffers of commit af8b426 are the fix; clean run ``f`` is its record.
