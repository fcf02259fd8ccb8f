Clean run j
===========

A fresh clone of commit 7a9ec5e with an empty ``build/``, at eight flow threads:
``ECO2_RECORD=1 make signoff`` (``scripts/signoff_all.sh``) from 03:54:47 to 08:58:52 UTC on
2026-12-27, 304 min in all. It builds release 1.1, then releases 1.2 and 1.3 on top of it,
and runs the sign-off command and the own checks on all four levels.

At 05:07:52, while the step ``chip-eco`` (release 1.1's ECO) ran, the clone was
fast-forwarded to commit 9e9de5d, which changes the release 1.3 routing method (a tapped
net keeps its wiring and gains a branch; run record Release 1.3 change). The two commits
differ in three files alone, ``flow/peafowl_chip/eco2_route.tcl``, ``eco2_change.tcl`` (comments)
and ``eco2_check.tcl``, which only the step ``eco2-layout`` reads; it started at 06:00. No
script that was running changed, and every step read its files at 9e9de5d or read files
that are the same at both commits, so the run is what a clean run of 9e9de5d gives. The
release record checks confirm it for releases 1.1 and 1.2 (below), and the release 1.3 top
equals trial ``z``'s of the same scripts byte for byte (``eco2/6_final.odb``, sha256
a21681a5...).

Beside it on the machine (15 cores): trial ``z`` (the branch method on clean run ``i``'s
databases, layout at four threads and sign-off at six, at a lower priority) from 04:23 to
06:13, and CI (``scripts/ci.sh`` in a fresh clone of 9e9de5d with an empty ``HOME``, at the
lowest priority) from 05:09 to 05:52, which passed 24 of 24 steps.

Steps
-----

The closing lines of ``scripts/signoff_all.sh``; a change's sign-off and its own checks ran
in the background step ``eco1-signoff-checks`` or ``eco2-signoff-checks``, listed below:

::

    pass  slice-finish  1055 s
    pass  slice-abstract  67 s
    pass  slice-filled  36 s
    pass  chip-finish  2508 s
    pass  chip-eco  1985 s
    pass  chip-sealed  148 s
    pass  signoff-slice  4641 s
    pass  eco1-layout  1730 s
    pass  eco2-layout  668 s
    FAIL  signoff-chip  6668 s
    pass  strict-antenna  6668 s
    pass  slice-floorplan  2 s
    pass  floorplan  6 s
    pass  pad-order  12 s
    pass  flat-utilization  4 s
    pass  flat-timing  68 s
    pass  flat-compare  64 s
    pass  clock-tree  58 s
    pass  macro-clock-drivers  3 s
    pass  io-budget  35 s
    pass  strap-em  50 s
    pass  ir-sum  0 s
    pass  scan-sim  77 s
    pass  reset-x  2 s
    pass  irq-hold  8 s
    pass  irq-pin  9 s
    FAIL  eco1-signoff-checks  7778 s
    FAIL  eco2-signoff-checks  5778 s
    signoff: 25 passed, 3 failed

The three failed steps are the three top-level verdicts, which are OPEN, not PASS: the step
``signoff-chip`` (release 1.1) and the sign-off inside ``eco1-signoff-checks`` and
``eco2-signoff-checks`` (each ``3 passed, 1 failed``: the verdict fails, its own checks and
its hand-off pass). ``make`` exits 2 on them. Every own check passes.

Verdicts
--------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS search_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN peafowl_chip (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN peafowl_chip_eco1 (not signed off): 30 passed; open: electrical; not applicable: lock, rebuilt, faults
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN peafowl_chip_eco2 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, faults, record

The lock check has nothing to compare in a clone; in the working tree it passes at all four
levels (``signoff run signoff/NAME.toml --only lock``). Electrical is open at the three tops
on the two pad rows of ``signoff/pending`` alone (16 of 28 items each), as in clean run ``i``.
The release 1.1 and 1.2 tops are compared with the figures that clean run ``i`` recorded and
pass ``record`` (21 of 21 each); release 1.3's first figures were written (19 of them).

Release record
--------------

Before each change the rebuilt releases were compared with their records:

::

    make eco1-check-release
    release_record: 206 lines compared, 0 differ, 0 cannot be checked (search_slice peafowl_chip against eco/release_1.1.record)
    release_record: CHECK PASSED
    make eco2-check-release
    release_record: 322 lines compared, 0 differ, 0 cannot be checked (search_slice peafowl_chip against eco/release_1.2.record)
    release_record: CHECK PASSED

So ``search_slice`` and the release 1.1 and 1.2 tops were rebuilt byte for byte (release
1.2's final top ``eco1/6_final.odb``, sha256 6050a27b...), and the sign-off verdicts of
clean run ``i`` stand for them.

Release 1.3
-----------

The change's layout (``make eco2-layout``, record Release 1.3 change) started at 06:00 and
took 454 s: one attempt, the router and the separate check clean, 0 antenna violations on
the changed nets, ``28149 nets unchanged, 4 of 4 tapped nets with every released shape, 13
routed in full, 0 faults``. Its sealed and filled GDS took 174 s, and the reference
synthesis of the 1.3 RTL 628 s beside them. The final database, ``eco2/6_final.odb``, is
sha256 a21681a5..., equal to trial ``z``'s.

The change's sign-off (``signoff run signoff/peafowl_chip_eco2.toml --record -j 4``) started
at 07:22, when release 1.1's had ended, and ran beside the own checks on the changed top
(``ECO2_CHECK_PART=layout``):

::

    PASS  frozen       16 of 16 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  bench        17 of 17 items passed, 855 s
    OPEN  electrical   16 of 28 items passed, 1036 s
    PASS  slack        63 of 63 items passed, 1143 s
    PASS  routing      6 of 6 items passed, 1236 s
    PASS  lvs          26 of 26 items passed, 2889 s
    PASS  drc          3 of 3 items passed, 5619 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN peafowl_chip_eco2 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, faults, record

29 checks pass (the full listing is in run record Release 1.3 change), ``record`` wrote the
level's 19 first figures to the clone's runs/signoff.csv, which was then copied to the
working tree. The own checks on the changed top passed 16 of 16: the 12 that read the layout
(``tail-hold``: +0.310 and +0.373 ns at fast; ``irq-pin``: ``irq`` 168.4 ns and ``pkt_det``
168.9 ns at slow; ``masks``: Metal1, Metal2, Metal3, Via1 and Via2; strict antenna 0 markers
in 2,560 s) and the 4 that read the sign-off run (flat-compare 17 ps, strap-em, core-electrical
and ir-sum 0.770% and 0.559%). ``make handoff RELEASE=1.3`` then wrote 26 files in 41 s; its
MANIFEST names commit 9e9de5d with one file changed in the tree, runs/signoff.csv, which the
sign-off had written.

The pin check on the released tops passed under their rows of ``signoff/pending`` alone:

::

    IRQ PIN PASS peafowl_chip: irq listed miss, pkt_det listed miss (160 ns at the pin, IRQ_LOW 0, slow and fast)
    IRQ PIN PASS peafowl_chip_eco1: irq met, pkt_det listed miss (160 ns at the pin, IRQ_LOW 0,1, slow and fast)

After the run
-------------

In the working tree, with no change to a database:

- runs/signoff.csv took the clone's 19 new rows of ``peafowl_chip_eco2``; the rows of the
  other levels are the same in both.
- The timing summary of hand-off 1.3 was copied to runs/2026-12-26_timing_summary_1_3.rst, and
  ``scripts/change_image.py`` drew runs/images/peafowl_chip_eco2_change.png from the run's
  final DEF (the same picture as trial ``z``'s).
- ``signoff run --only lock`` passes at all four levels.
- The bond pad row (``tool:``) was tried again with signoff 1.6d on 2026-12-27 on release 1.2's
  databases of clean run ``i``: the command still refuses the bond pad pin under
  ``[[timing.macro_pin]]`` ('matches no macro or pad pin (INSTANCE/PIN)').

Time: 304 min against 153 min 45 s for release 1.1 alone in clean run ``i``. The three
sign-offs of the tops are most of it (6,668 s for release 1.1 at eight threads, 7,624 s
and 5,631 s for releases 1.2 and 1.3 at four threads, each beside other steps), DRC the
largest part of each.
