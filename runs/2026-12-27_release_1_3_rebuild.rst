Release 1.3 rebuild
===================

Release 1.3 is commit 9e9de5d. Its clean run ``j`` was a clone of 7a9ec5e that was moved to
9e9de5d while it ran (record Clean run j), so it was not a clean run of the release commit.
Run ``k`` is: ``make release-rebuild RELEASE=1.3`` checked 9e9de5d out into a new work
tree, ``build/release_1.3/src``, with no build folder and no locked limits beside it, ran
that commit's own ``ECO2_RECORD=1 make signoff`` there at its recorded eight flow threads
(``releases/releases.tsv``), and then checked the result against release 1.3's record.

A release that ``releases/releases.tsv`` does not list stops the target before any
checkout (``release_rebuild: release 9.9 is not in releases/releases.tsv``, exit 2), and so
does a missing record.

Record
------

``releases/release_1.3.record`` was written by ``scripts/release_record.py write --release
1.3`` from clean run ``j``'s own databases, which the run's clone still held, and its
header says so. It holds release 1.2's lines (release 1.1's final databases and GDS of
both levels and release 1.2's top) and release 1.3's final top database, GDS and sealed
GDS: 449 lines. Its release 1.1 and 1.2 lines are the same as those of release 1.2's
record. It also holds the sha256 of release 1.3's sign-off configurations, locked limits
and pending list, of the bench patches in ``eco/`` and a digest of ``tb/``, taken from
``git archive 9e9de5d``. The check reads the same files from the rebuild's work tree
(``--sources``), so a rebuild judged by other limits, another bench or another pending
list fails it.

The check on clean run ``j``'s own build passed all 448 compared lines. On a copy of that
build whose ``eco2/6_final.odb`` had one bit flipped (byte 48,352,869 of 96,705,739), it
stopped:

::

    differs: peafowl_chip eco2/6_final.odb
      record:  96705739 bytes, sha256 a21681a5c885d492beb2374fa7acaadecab926eebd89ac814de3dccf85a198d1
      rebuilt: 96705739 bytes, sha256 a526f235837dca80c1303b8190f2a61f2ef2b051fe5aeea79731f5117eceb1b5
    release_record: 448 lines compared, 1 differ, 0 cannot be checked (search_slice peafowl_chip against releases/release_1.3.record)
    release_record: CHECK FAILED
    exit 1

The rebuild
-----------

``make release-rebuild RELEASE=1.3`` ran from 10:54:59 to 15:09 UTC on 2026-12-27: the
release's own command took 253 min (10:54:59 to 15:08:19) and the record check under a
minute. Clean run ``l`` of the release 2.0 base ran beside it the whole time (record Clean
run l), so the machine's 15 cores were shared by two eight-thread flows and up to five
sign-offs, with load averages up to 29.

The record check passed:

::

    release_record: releases/release_1.3.record is the record of release 1.3
    release_record: search_slice: 80 lines computed in 1.9 s
    release_record: peafowl_chip: 350 lines computed in 20.1 s
    release_record: 448 lines compared, 0 differ, 0 cannot be checked (search_slice peafowl_chip against releases/release_1.3.record)
    release_record: CHECK PASSED

So every final database of both levels, the three top variants' GDS and sealed GDS and the
slice's GDS are those of run ``j``, at the same thread counts and tool versions, and the
work tree held release 1.3's own limits, sign-off configurations, pending list and bench.
The release's command itself checks releases 1.1 and 1.2 against their records before each
change, and both passed (``eco1-check-release``: 206 of 206 lines, ``eco2-check-release``:
322 of 322).

The memory ran out twice
------------------------

With run ``l``'s flows and sign-offs beside it, the machine's 47 GiB ran out twice, and the
kernel stopped the largest process each time:

::

    Out of memory: Killed process 10283 (python3) total-vm:14223412kB, anon-rss:10002080kB
    Out of memory: Killed process 3401 (python3) total-vm:17954848kB, anon-rss:12831204kB

The first was release 1.1's top sign-off (``signoff-chip``), at 13:24 after 47 min, with
its bench, coverage and mutants passed. Its DRC run was left without a parent and was
ended by hand. The second was release 1.3's sign-off (``signoff-eco2``), at 14:01 after
1,024 s. Each sign-off process holds 10 to 13 GB, and each DRC part about 3 GB. A release
rebuild therefore needs the machine to itself, or its sign-offs one at a time.

Steps
-----

The closing lines of the release's ``make signoff``:

::

    pass  slice-finish  1296 s
    pass  slice-abstract  71 s
    pass  slice-filled  35 s
    pass  chip-finish  3266 s
    pass  chip-eco  1981 s
    pass  chip-sealed  143 s
    pass  signoff-slice  5390 s
    pass  eco1-layout  1913 s
    pass  eco2-layout  911 s
    FAIL  signoff-chip  2824 s
    pass  strict-antenna  3370 s
    pass  slice-floorplan  2 s
    pass  floorplan  7 s
    pass  pad-order  12 s
    pass  flat-utilization  5 s
    pass  flat-timing  72 s
    FAIL  flat-compare  0 s
    pass  clock-tree  71 s
    pass  macro-clock-drivers  2 s
    pass  io-budget  52 s
    pass  strap-em  64 s
    FAIL  ir-sum  0 s
    pass  scan-sim  85 s
    pass  reset-x  3 s
    pass  irq-hold  9 s
    pass  irq-pin  6 s
    FAIL  eco1-signoff-checks  6495 s
    FAIL  eco2-signoff-checks  5038 s
    signoff: 23 passed, 5 failed

``signoff-chip`` and the sign-off inside ``eco2-signoff-checks`` were stopped, as above.
``flat-compare`` and ``ir-sum`` read release 1.1's sign-off report, which the stopped run
never wrote. ``eco1-signoff-checks`` fails on release 1.2's verdict, OPEN as in run ``j``
(its own checks 11 of 11 on the layout and 4 of 4 on the sign-off, and its hand-off, pass).
Release 1.3's own checks on the layout passed 12 of 12, among them ``tail-hold``,
``irq-pin``, ``masks`` and ``strict-antenna`` with 0 markers.

Verdicts beside run j
---------------------

=====================  ==============================================  ==============================================
level                  clean run ``j``                                 run ``k``
=====================  ==============================================  ==============================================
``search_slice``       PASS, 29 passed, ``record`` 19 of 19            PASS, 29 passed, ``record`` 19 of 19
``peafowl_chip``       OPEN on electrical, 29 passed, ``record`` 21    stopped by the kernel (out of memory), no
                       of 21                                           verdict; not run again in this session
``peafowl_chip_eco1``  OPEN on electrical (16 of 28), 30 passed,       OPEN on electrical (16 of 28), 30 passed,
                       ``record`` 21 of 21                             ``record`` 21 of 21
``peafowl_chip_eco2``  OPEN on electrical (16 of 28), 29 passed,       stopped by the kernel (out of memory); run
                       ``record`` N/A (figures written)                again: OPEN on electrical (16 of 28), 29
                                                                       passed, ``record`` N/A (figures written)
=====================  ==============================================  ==============================================

Release 1.3's sign-off run again
--------------------------------

After the release's command had ended, release 1.3's sign-off was run again in the same
work tree on the same databases, by the release's own step for it: ``ECO2_RECORD=1
ECO2_PART=signoff SIGNOFF_THREADS=4 bash scripts/eco2_all.sh``, from 14:39:36 to 15:54:40
UTC (75 min), with run ``l``'s last checks and CI beside it. It runs the
sign-off, release 1.3's own checks and its hand-off:

::

    PASS  frozen       16 of 16 items passed, 184 s
    OPEN  electrical   16 of 28 items passed, 622 s
    PASS  slack        63 of 63 items passed, 671 s
    PASS  lvs          26 of 26 items passed, 1490 s
    PASS  drc          3 of 3 items passed, 4400 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN peafowl_chip_eco2 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, faults, record

    eco2 checks (layout): 12 passed, 0 failed
    eco2 checks (signoff): 4 passed, 0 failed
    FAIL  signoff-eco2  4407 s
    pass  eco2-checks-layout  4407 s
    pass  eco2-checks-signoff  71 s
    pass  handoff  26 s

The 19 figures that it wrote to the work tree's runs/signoff.csv are those of release 1.3's
row, recorded from run ``j``, value for value (setup +1.098 ns, hold +0.073 ns, 74.798 mW).
The sign-off's instance power tables of release 1.3's top and of the slice are byte-equal to
run ``j``'s. ``signoff-eco2`` fails on the verdict, OPEN as at release.

Release 1.1's top sign-off was not run again in this session. Its databases are checked by
the record, and run ``j`` gave it SIGNOFF OPEN on the pad rows with ``record`` 21 of 21.

