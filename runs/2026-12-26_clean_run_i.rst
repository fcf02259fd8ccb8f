Clean run i
===========

A fresh clone with an empty ``build/``, at eight flow threads. ``make signoff`` ran at
commit 8d19718 (153 min 45 s), and ``make eco1`` (release 1.2) then ran in the same clone
at commit 87f7499 with ``ECO1_RECORD=1`` and ten sign-off threads. Between the two commits
no input of ``make signoff`` changed (``git diff 8d19718 87f7499`` touches none of
``rtl/``, ``constraints/``, ``designs/peafowl_chip.json``, the flow configurations, the
release 1.1 ECO scripts or the fill and seal scripts), so the release 1.1 half is what a
clean run at 87f7499 would build. CI ran beside it twice (scripts/ci.sh in fresh clones
of 6adb0f6 and 87f7499: 19 of 19 each).

The change was made four times in this clone. The first three invocations (commits
257b6f5, ad5b96f and 9357c5c) were stopped after faults of the routing method came out:
an antenna on a net taken up to Metal4, pin access patches missing from the held wiring,
and unit-drive spares left with long nets, which the third invocation's sign-off showed
as 28 core pins over the transition limit (run record Release 1.2 change). The layout
step starts from release 1.1's final database each time and removes what an earlier
attempt left, and the flow is deterministic at a fixed thread count (the change's final
database equals trial ``x``'s of the same commit byte for byte, sha256 6050a27b...), so
the fourth invocation is what a fresh run of the change at 87f7499 gives. The release
record check ran at the first invocation and its stamp stood for the later ones, since
no release 1.1 database changed. A stray copy of the first invocation's driver, which
went on to its later steps after its layout step was stopped, wrote failed step lines
into the log of the second; the fourth invocation's log and folders are its own.

Release 1.1
-----------

::

    pass  slice-finish  857 s
    pass  slice-abstract  61 s
    pass  slice-filled  30 s
    pass  chip-finish  1896 s
    pass  chip-eco  1586 s
    pass  chip-sealed  145 s
    pass  signoff-slice  3627 s
    FAIL  signoff-chip  4337 s
    pass  strict-antenna  4337 s
    pass  slice-floorplan  1 s
    pass  floorplan  5 s
    pass  pad-order  10 s
    pass  flat-utilization  3 s
    pass  flat-timing  55 s
    pass  flat-compare  44 s
    pass  clock-tree  39 s
    pass  macro-clock-drivers  3 s
    pass  io-budget  32 s
    pass  strap-em  38 s
    pass  ir-sum  0 s
    pass  scan-sim  71 s
    pass  reset-x  2 s
    pass  irq-hold  9 s
    signoff: 22 passed, 1 failed

    SIGNOFF PASS search_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN peafowl_chip (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

The step ``signoff-chip`` counts as failed because its verdict is OPEN, not PASS. The
rebuilt databases equal clean run ``g``'s byte for byte (``eco/6_final.odb`` sha256
4a50d1e8..., ``base/6_final.odb`` 4f62b907..., the slice's ec40664a...). The ECO's antenna
ratio report is now kept (83 MB) and its final antenna report holds the final check's
violations, none.

Release comparison
------------------

Before the change, ``make eco1-check-release`` compared the rebuilt release 1.1 with
``eco/release_1.1.record``:

::

    release_record: search_slice: 80 lines computed in 2.2 s
    release_record: peafowl_chip: 118 lines computed in 10.4 s
    release_record: 206 lines compared, 0 differ, 0 cannot be checked
    release_record: CHECK PASSED

Release 1.2
-----------

The fourth invocation started at 17:32. Its steps up to the sign-off:

::

    pass  eco1-check-release   (stamp of the first invocation, 206 of 206 lines)
    eco1-layout: attempt 1, 5 violations with held nets; attempt 2, 1; attempt 3 clean,
                 separate check clean, 0 antenna violations; 63 nets routed
    eco1-sealed: sealed and filled GDS written at 17:54
    eco1-reference: beside the layout

The sign-off (``signoff run signoff/peafowl_chip_eco1.toml --record -j 10``) ran beside the
own checks, from 17:52 to 19:23 (DRC 5,264 s):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  placement    3 of 3 items passed, 106 s
    PASS  grid         11 of 11 items passed, 137 s
    PASS  bench        17 of 17 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  crossings    16 of 16 items passed, 147 s
    PASS  parasitics   3 of 3 items passed, 156 s
    OPEN  electrical   16 of 28 items passed, 159 s
    PASS  slack        63 of 63 items passed, 163 s
    PASS  corners      15 of 15 items passed, 166 s
    PASS  constrained  26 of 26 items passed, 202 s
    PASS  clocks       21 of 21 items passed, 202 s
    PASS  exceptions   3 of 3 items passed, 203 s
    PASS  sdc          31 of 31 items passed, 204 s
    PASS  frozen       14 of 14 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 261 s
    PASS  gatesim      24 of 24 items passed, 730 s
    PASS  macros       19 of 19 items passed, 795 s
    PASS  power        5 of 5 items passed, 795 s
    PASS  routing      6 of 6 items passed, 1166 s
    PASS  ir           2 of 2 items passed, 1235 s
    PASS  rtl          6 of 6 items passed, 1308 s
    PASS  mutants      2 of 2 items passed, 1341 s
    PASS  lvs          26 of 26 items passed, 1716 s
    PASS  drc          3 of 3 items passed, 5264 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN peafowl_chip_eco1 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, faults, record

The lock check had nothing to compare in the clone and is left out of the listing; in the
working tree it passes. Electrical is open on the two pad rows alone: its 12 failing items are the pad pins'
capacitance and the bond pads' slew, as at release 1.1 (16 of 28 items pass at both
releases). ``scripts/core_electrical.py`` on this run's folder, run by hand: 18 reports
read, 0 core pins over a limit. Worst setup +1.098 ns and hold +0.073 ns, as at release
1.1. The run wrote the level's first 19 figures to runs/signoff.csv (``record`` not
applicable in it).

Own checks on the changed top
-----------------------------

Beside the sign-off, ``ECO1_CHECK_PART=layout bash scripts/eco1_checks.sh``:

::

    pass  eco1-sources  0 s
    pass  pad-order  12 s
    pass  flat-timing  63 s
    pass  clock-tree  50 s
    pass  macro-clock-drivers  2 s
    pass  io-budget  40 s
    pass  irq-pin  15 s
    pass  masks  103 s
    pass  scan-sim  72 s
    pass  reset-x  2 s
    pass  strict-antenna  2398 s
    eco1 checks (layout): 11 passed, 0 failed

The figures are in run record Release 1.2 change (before and after). After the sign-off, ``ECO1_CHECK_PART=signoff``: flat-compare (120 boundary paths, largest
difference 17 ps, 0 over 50 ps), strap-em and ir-sum (0.770% on VDD, 0.559% on VSS) pass,
3 of 3.

Hand-off
--------

``make handoff RELEASE=1.2``: 26 files in ``build/handoff_1.2`` from commit 87f7499, "tree
not clean" for runs/signoff.csv, which the sign-off had just written. ``make eco1`` closed
with:

::

    pass  eco1-check-release
    pass  eco1-layout  1197 s
    pass  eco1-sealed  135 s
    pass  eco1-reference  1332 s
    FAIL  signoff-eco1  5276 s
    pass  eco1-checks-layout  5276 s
    pass  eco1-checks-signoff  120 s
    pass  handoff  41 s
    eco1: 7 passed, 1 failed

The step ``signoff-eco1`` counts as failed because its verdict is OPEN, not PASS.

After the run
-------------

Two things were run later on this clone's databases, with no change to them:

- ``scripts/view_corners.py`` (added after the run, now the last step of ``make
  slice-abstract``) on the slice's three views in ``build/handoff_1.2/lib``: 64 delay
  tables, each ordered fast < typ < slow at every point, the largest fast-to-slow ratio
  0.459 (``clk``'s ``max_clock_tree_path``). The fast view's ``clk`` to ``code_out`` starts
  at 0.889 ns against 2.124 ns in the slow view, so the views were written one corner at a
  time as ``make slice-abstract`` intends.
- The bond pad pin ``IO_BOND_u_pad_56_gpio2.u_pad/pad`` (master ``bondpad_70x70``, class
  COVER) added to ``[[timing.macro_pin]]`` in a scratch copy of
  ``signoff/peafowl_chip_eco1.toml``: ``signoff run --only electrical`` (signoff 1.6d)
  again refused it with "matches no macro or pad pin (INSTANCE/PIN)", so the ``tool:``
  row of ``signoff/pending`` stays.
- ``scripts/flat_compare.py`` now takes the top database that a sign-off run judged from
  its configuration's ``[files]`` odb, since a run with a ``[frozen]`` table lists the
  start database among its inputs too and the old test accepted either. On this clone's
  ``peafowl_chip_eco1`` run: with the flat run on the release 1.2 database it passes as
  before (120 boundary paths, largest difference 17 ps); with the flat run on release
  1.1's database it now stops with exit 2 ("timed ... eco1/6_final.odb, another top
  database than the flat run's ... eco/6_final.odb").
- ``make eco1-irq-probe`` (added after the run) on this clone's patched sources: the
  patched RTL passes ``irq_low`` with ``PEAFOWL_IRQ_PROBE`` set, and the probe reports a
  copy whose applied ``IRQ_LOW`` waits only for ``irq`` to be low (5 min 11 s for both).
