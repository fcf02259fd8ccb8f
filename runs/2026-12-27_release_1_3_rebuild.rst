Release 1.3 rebuild
===================

Release 1.3 is commit 9e9de5d. Its clean run ``j`` was a clone of 7a9ec5e that was moved to
9e9de5d while it ran (record Clean run j), so it was not a clean run of the release commit.
Run ``k`` is: ``make release-rebuild RELEASE=1.3`` checked 9e9de5d out into a new work
tree, ``build/release_1.3/src``, with no build folder and no locked limits beside it, ran
that commit's own ``ECO2_RECORD=1 make signoff`` there at its recorded eight flow threads
(``releases/releases.tsv``), and then checked the result against release 1.3's record.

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
