Release comparison
==================

Release 1.2 is made on the databases of release 1.1 as released, so before the change
we compare the rebuilt release 1.1 with a record of what was released. A ``[frozen]``
check against a rebuild alone would pass even where the rebuild differed from release
1.1 in one placement or buffer, and the new metal masks would then not fit the base
layers in the field.

Record
------

``eco/release_1.1.record`` is written by ``scripts/release_record.py write`` from
clean run ``g`` (commit 06195bc, record Clean run g). For each level it holds the
sha256 and size of each final database (the slice's ``6_final.odb``, the top's routed
``base/6_final.odb`` and its final ``eco/6_final.odb``) and, for each GDS, one line per
GDS layer and datatype with a shape count and a digest, plus a line for the cell
hierarchy and placements. A GDS header carries dates, so the file's own checksum would
differ at every rebuild. The layer digests are taken cell by cell over every shape in
a canonical order, and do not depend on dates or on the order of records. The record
also holds the versions of OpenROAD, Yosys, KLayout and its Python module, Icarus
Verilog, Verilator and the sign-off command, and the flow's thread count (eight) as
each level's logs give it.

``make eco1-check-release`` runs ``scripts/release_record.py check`` on ``build/``
ahead of the change (it is a prerequisite of ``make eco1-layout``): a line that differs
fails the build with exit 1 and names the line, and a missing or unreadable file fails
it with exit 2. ``search_slice`` counts as unchanged when its database is byte-equal and
its GDS layers have the same digests, which is the same comparison.

Stopping on a spoiled database
------------------------------

A copy of the released databases was spoiled by moving one instance by one database
unit and writing the database back (a plain read and write gives the same bytes):

::

    moved clk_macro1 (sg13g2_buf_4) from 853920 1024380 to 853921 1024380, status PLACED

    release_record: search_slice: 80 lines computed in 3.1 s
    release_record: peafowl_chip: 118 lines computed in 11.0 s
    differs: peafowl_chip eco/6_final.odb
      record:  100661647 bytes, sha256 4a50d1e8202966f0696eb2eb3f25d72ecadc5a5d975d2e35f76050e8e53db5f2
      rebuilt: 100661647 bytes, sha256 9c55a10dc501c774b5beea653cd7dd83f9e93cb4a606c5917d1b5d6b64f3afe3
    release_record: 206 lines compared, 1 differ, 0 cannot be checked
    release_record: CHECK FAILED

The same check on clean run ``g``'s own build passed all 206 lines (4 s for the slice,
15 s for the top). On a working build where the change had already been run at four
threads, it stopped on the thread count that the top's logs gave (``rebuilt: 4 8``):
since then it reads only the logs of the released variants. ``tests/release_record/run.sh``
(in CI) covers equal geometry in a different order with other dates, a moved box, a
flipped database byte, a changed tool version and thread count, missing and truncated
files and an unreadable record.

Clean run
---------

In clean run ``i`` (record Clean run i), ``make signoff`` rebuilt both levels from an
empty ``build/``, and ``make eco1-check-release`` then compared them with the record
before the change was made. Its output is in that record.

Not covered: the digests include the net and instance-name properties of shapes, and no
test spoils a property alone. The check must run with the Python that the record names
(``$PYTHON_EXE``); a KLayout module of another version gives the same digests but fails
the tool line.

Release 1.3
-----------

Release 1.3 is made on release 1.2's final top as released, so the record grows by
release 1.2. ``eco/release_1.2.record`` (``scripts/release_record.py write --release 1.2``,
from clean run ``i``'s databases, commit 52af0b6) holds release 1.1's 206 lines unchanged
and adds release 1.2's final top database (``eco1/6_final.odb``), its GDS and its sealed
GDS, layer by layer, with the thread count that the release 1.2 logs give (eight); 322
lines in all. A record names its release, and a check against the record of another
release stops. ``make eco2-check-release`` runs the check ahead of the change (a
prerequisite of ``make eco2-layout``).

Stopping on a spoiled release 1.2 database: on 2026-12-27 a copy of clean run ``i``'s build
(links to its files) was given a copy of ``eco1/6_final.odb`` with bit 0 of byte 48,429,431
of 96,858,862 flipped, and the check was run on it:

::

    release_record: eco/release_1.2.record is the record of release 1.2
    release_record: search_slice: 80 lines computed in 3.1 s
    release_record: peafowl_chip: 234 lines computed in 30.7 s
    differs: peafowl_chip eco1/6_final.odb
      record:  96858862 bytes, sha256 6050a27bed957842adc45cab0f8fe680d7dbd4c71461312924b4e46bbb330e54
      rebuilt: 96858862 bytes, sha256 3c0a63c8e5aced6827d1fc8218bc1e7451e27b60aabf65fa86d2f4bd5e553153
    release_record: 322 lines compared, 1 differ, 0 cannot be checked (search_slice peafowl_chip against eco/release_1.2.record)
    release_record: CHECK FAILED

with exit 1, which stops ``make eco2-layout``. ``tests/release_record/run.sh`` (in CI) covers
the release 1.2 record (release 1.1's lines with the eco1 files), a spoiled release 1.2
database, a changed release 1.2 thread count, missing release 1.2 results and a check
against the record of the wrong release, besides release 1.1's cases.
