Clean run g
===========

``make signoff`` from a fresh clone of commit 06195bc with an empty ``build/``, at eight
flow threads and eight sign-off threads. It took 150 min 9 s; CI (scripts/ci.sh in
another fresh clone, 18 minutes) ran beside it from its second to its 24th minute. The commit adds,
over clean run ``f``, an antenna diode beside every standard-cell input within 5% of the
limit in the ECO (run record Antenna margin at standard-cell inputs), and runs/signoff.csv
holds trial ``v``'s figures of the top.

::

    pass  slice-finish  792 s
    pass  slice-abstract  53 s
    pass  slice-filled  23 s
    pass  chip-finish  1626 s
    pass  chip-eco  1320 s
    pass  chip-sealed  114 s
    pass  signoff-slice  3060 s
    FAIL  signoff-chip  4782 s
    pass  strict-antenna  4782 s
    pass  slice-floorplan  2 s
    pass  floorplan  5 s
    pass  pad-order  12 s
    pass  flat-utilization  4 s
    pass  flat-timing  53 s
    pass  flat-compare  48 s
    pass  clock-tree  41 s
    pass  macro-clock-drivers  3 s
    pass  io-budget  28 s
    pass  strap-em  33 s
    pass  ir-sum  0 s
    pass  scan-sim  61 s
    pass  reset-x  2 s
    pass  irq-hold  7 s
    signoff: 22 passed, 1 failed

The step ``signoff-chip`` counts as failed because its verdict is not PASS; the verdict is
OPEN, below.

Determinism
-----------

Both levels' routed databases before the ECO (``base/6_final.odb``) are byte for byte those
of run ``f`` (sha1 2c7301d9... at the top, d4baa6af... for the slice), and the ECO's final
database is byte for byte trial ``v``'s (sha1 ef151d94...). The ECO's log reads as trial
``v``'s: 1,538 nets rerouted, then 321, 46 SRAM diodes and 12 margin diodes, 255 nets
rerouted after them, and ``check_antennas`` clean.

Sign-off
--------

::

    SIGNOFF PASS search_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    OPEN  electrical   16 of 28 items passed, 161 s
    PASS  drc          3 of 3 items passed, 4776 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN peafowl_chip (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

The top's 12 failing electrical items are each marked ``[open: ...]`` by one of the two pad
rows of ``signoff/pending`` (capacitance of the 13 ``InOut16mA`` pad pins at 10.29 pF, and
the bond pad cells' slew, the ``tool:`` row); no core or SRAM pin is over a limit. ``record``
passes 21 of 21 with the figures that trial ``v`` recorded: setup +1.098 ns, hold
+0.073 ns, 1,002 excepted endpoints, 38,359 timed endpoints (38,363 recorded, within 2%).
``lock`` is N/A in the clone, which has no locked limits beside it; ``signoff run --only
lock`` in the working tree at the next commit passes at both levels (2 of 2 items each).

Own checks
----------

``strict-antenna`` passes: the deck ran 2,135 s at four threads, 31 rules read, 0 markers
(12 at 200.28 in run ``f``).

===================  ==========================================================  ======
check                figure                                                      result
===================  ==========================================================  ======
slice floorplan      12 spare clusters, farthest free point 229 um                pass
floorplan (top)      53 spare clusters, farthest free point 224 um               pass
pad order            0 of 64 mismatches                                          pass
flat utilization     51.52% (target 52% +- 1)                                    pass
flat timing          every mode and corner                                       pass
flat compare         17 ps, 0 of 120 over 50 ps                                  pass
clock tree           skew 0.454 ns (slow), 0.275 ns (fast); insertion 2.695 ns   pass
                     (func), 2.699 ns (shift); slices 15, 5 and 1 ps apart
                     (slow, typical, fast); data edges 0.045 to 0.077 ns at
                     slow against the views' 0.060 ns
macro clock drivers  44 to 55 um from each pin                                   pass
I/O budget sheet     76 figures, 76 met                                          pass
strap EM             587,205 segments, none over                                 pass
IR sum               VDD 0.770%, VSS 0.559% (limit 3.0%)                         pass
scan shift           8 of 8 chains, 106 spare flops at the top and 24 in each    pass
                     slice left off
four-state reset     no control output unknown                                   pass
IRQ and detect hold  shortest pulse 16 cycles                                    pass
strict antenna       0 markers                                                   pass
===================  ==========================================================  ======

The floorplan figures are the placement's, which equals run ``f``'s. After the run, in the
same clone with a clean tree: ``make handoff`` built 26 files from commit 06195bc;
``scripts/timing_summary.py`` wrote runs/2026-12-26_timing_summary.rst; the I/O budget sheet
is runs/2026-12-26_io_budget.rst; ``make chip-image`` on the ECO's final database and
``make slice-image`` drew runs/images/peafowl_chip_final.png and search_slice_final.png
(the slice's picture is byte for byte run ``f``'s).

Compared with run f
-------------------

==============================  ===================  ===================
figure                          run f (af8b426)      run g (06195bc)
==============================  ===================  ===================
slice verdict                   PASS                 PASS
slice setup / hold              +0.309 / +0.069 ns   +0.309 / +0.069 ns
top verdict                     FAIL (record)        OPEN (pad rows)
top setup / hold                +1.103 / +0.073 ns   +1.098 / +0.073 ns
excepted endpoints              1,002 (1,008 rec.)   1,002 (1,002 rec.)
top cell area                   472,326 um2          472,343 um2
clock skew (slow / fast)        0.456 / 0.267 ns     0.454 / 0.275 ns
slice clock pins apart (slow)   16 ps                15 ps
clock pin slew, typical         67.3 ps              67.3 ps
flat compare                    17 ps, 0 of 120      17 ps, 0 of 120
strict antenna markers          12                   0
wall time                       165 min 53 s         150 min 9 s
==============================  ===================  ===================

Not run: ``signoff run --release``, since the top is OPEN and not PASS.

Noticed
-------

The ECO's reports ``5_eco_antenna_ratios.txt`` and ``5_eco_antennas.log`` are empty files
after the run, as in run ``f``, although the ECO read the ratios during the run (its log
lists every diode that it placed from them). On run ``f``'s final database, a
``check_antennas -report_file FILE`` followed by a plain ``check_antennas`` leaves FILE
empty (83,032,907 bytes, then 0): the report file stays set, and each later check writes
it again with its violations only, none here. The ECO's log keeps what the report gave;
the script was left as it is at the release commit.
