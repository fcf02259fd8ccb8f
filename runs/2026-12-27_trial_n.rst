Trial run n: new constraints and ECO on the mended control logic
================================================================

Trial run ``n`` laid out the top from a working tree of commit e53fa01 (the window queue, the
fill that waits for its code and the search epochs) with the released despreader, the func
SDC at a 1.0 ns board edge and the ECO changes of commit 88e96ed (slice input nets aimed at
0.25 ns, the antenna diodes ahead of the last slew pass, diodes at slice-driven gates from a
ratio of 40). The slice came from the same session's build, byte-equal to release 1.1. It
ran beside the RTL work at eight threads, to find what the new constraints and the ECO do
before the clean run, and it is not a candidate.

What it found
-------------

The ECO stopped in its first detailed placement::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  wire13532
    [ERROR DPL-0036] Detailed placement failed.
    Error: eco_timing.tcl, 80 DPL-0036

``wire13532`` is a wire buffer of the repair with ``test_mode`` free, which put it on the
net's route where no site lies within the placer's default window. Commit 5ca4515 gives every
ECO legalization a window of 2,500 um by 500 um (5,208 sites and 132 rows), and the ECO then
ran through (``Total Placement Failures: 0``).

With the wider window the rest of the ECO worked as intended. It read the antenna ratios of
30,162 nets and matched 59 of them to a slice driver, placed 47 SRAM diodes and 7 margin
diodes before the second slew pass, and left no net over its slew aim in either pass.
``make clock-tree`` on the ECO's final top found every slice data input inside the views'
edge (slow: 0.045 to 0.064 ns against 0.060 ns, limit 20 ps), where clean run ``l`` had
one at 0.082 ns. ``make scan-sim``, now on the ECO's database, shifted all 8 chains.

=======================================  ==========  ==========
figure                                   run l       trial n
=======================================  ==========  ==========
flow setup slack after routing (ns)      n/a         +0.86
design area after routing (um2, util.)   n/a         2,854,884 (72%)
slice input edges at slow (ns)           to 0.082    0.045 to 0.064
ECO nets left over their slew aim        n/a         0 and 0
=======================================  ==========  ==========

Not run on this trial: the sign-off command, the stricter antenna deck, ``core-electrical``
and the other own checks. The clean run ``m`` carries the full RTL.
