Run ac: the search-restart mend, the test-clock feed and shared macro ties
=========================================================================

Run ``ac`` is the new layout of the release 2.0 base with the search-restart mend (commit
e9777fe: a flag per stage in place of the one-bit search epoch). It built the top from
synthesis in a fresh clone, with clean run ``m``'s slice build and slice sign-off copied in
(byte-equal to release 1.1), at eight flow threads, then the ECO, the sealing, the top's
sign-off with ``--record`` at six threads and the own checks
(``SIGNOFF_FROM=chip-finish scripts/signoff_all.sh``, then ``SIGNOFF_FROM=chip-eco`` after
the ECO fix below). The clone was made at commit
977205e and placed there. Its first clock-tree step fed the spi_sclk mux from the slices'
clock line (below), so the run was stopped in global routing, and the clone was
fast-forwarded to 8038df4, whose commits between change only ``post_cts_clock.tcl`` and the
flow notes. The clock-tree step and the base's routing ran at 8038df4 from 16:17 UTC, and
the ECO onwards at 67a4866 from 18:40 UTC (the commit between changes only the ECO's
antenna loop).

Test-mode clock skew
--------------------

In shift and capture mode the smp_clk and spi_sclk registers run on core_clk through their
clock muxes and then through their own clocks' trees. The tree builder hung each mux's test
input on a quadrant tap like a register, so those registers came a whole tree after the
rest: 3.519 ns at slow in run ``ab`` against an SRAM pin at 2.342 ns (skew 1.177 ns, limit
0.6 ns; insertion limit 3.5 ns). The ECO could only move the mux onto the tap net itself,
which made it later still in run ``aa``.

The clock-tree step now feeds each mux's test input like an SRAM clock pin: a ``buf_8`` on
the mux, fed by a ``buf_8`` beside the tree net whose arrival suits the target, which is the
register mean less the delay from the mux to its registers (the functional clock's tree
below the mux, which both inputs share). The first try chose ``clk_slice1_clk``, the net
from the buffer beside slice 1's clock pin, for the spi_sclk mux; that would have loaded one
slice's pin and not the other's, so the slices' line is now left out of the candidates::

    u_core.u_clock_reset.u_smp_clk_mux.u_mux: 93 registers, 0.945 ns below its inputs
    u_core.u_clock_reset.u_spi_sclk_mux.u_mux: 80 registers, 0.869 ns below its inputs
    macro clock u_core.u_clock_reset.u_smp_clk_mux.u_mux/A1: pin 1.997 ns (target 1.966), sinks 2.942 ns
    macro clock u_core.u_clock_reset.u_spi_sclk_mux.u_mux/A1: pin 1.986 ns (target 2.043), sinks 2.854 ns
    core_clk flat: register mean 2.911 ns, insertion 3.240 ns, skew 0.741 ns

These are the step's own estimates on placement parasitics, where the functional registers
also spread over 0.741 ns (0.621 ns in run ``aa``, whose routed result was 0.413 ns).

Placed utilization
------------------

``make chip-check`` holds the placed top to 52% +- 5. Run ``ab`` read 58.2%. The top's cells
grow from 390,314 um2 at synthesis to about 514,700 um2 at placement: 57,700 um2 from the
scan flops (``sdfrbpq_1`` at 63.5 um2 for ``dfrbpq_1`` at 49.0), 43,600 um2 of buffers,
8,500 um2 of tie cells and about 10,000 um2 of spare cells. Of the buffers, the timing-driven
global placement's repair kept about 4,150 on 1,700 nets, most against the Liberty's fanout
limit of 8 and the 1.0 ns transition limit on long nets (the three reset nets alone take
550), and the scan-enable repair adds 714. The core is fixed since RTL freeze and its
margin holds the core ring. Five placements of this RTL were tried, each from synthesis to
detailed placement in a clone of its own, four threads:

=====  ============================================  ===========  ===========  ============
trial  change                                        top cells    placed       setup after
                                                     (um2)        utilization  repair (ns)
=====  ============================================  ===========  ===========  ============
ad     none                                          514,694      58.2%        +0.009
ae     global placement keeps no repair buffers      528,961      58.6%        +0.002
       (``GPL_KEEP_OVERFLOW=0``); repair after it
       inserted 4,908 buffers on final wires
af     neighbouring tied SRAM pins share a tie        508,649      58.1%        +0.009
       cell, eight at most (833 of 959 ties go)
ag     placement density 0.70 in place of 0.60       511,957      58.1%        +0.004
ah     ``af`` with the slice's area mapping          495,099      57.7%        -0.573
=====  ============================================  ===========  ===========  ============

Trial ``ah`` comes nearest, still 0.7 point over the band, and its flat starting utilization
is 52.63%. Its repair stopped at -0.573 ns on
``u_aligner.borrow_free``, the aligner's path that sank run ``q`` with the same mapping, so
it was not taken. Trial ``ag`` saves 2,700 um2 at more local congestion in the channels
beside the slices, where run ``q`` already overflowed, and was not taken either. Run ``ac``
takes ``af``'s shared ties and stays at 58.1%, a miss by 1.1 points.

Base
----

Global routing ended with no overflow on the first try and detailed routing with no
violation. The base's own report read -0.19 ns of setup at ``u_aligner.zq[35]`` (run
``aa``: +0.77 ns), and the ECO began at -0.69 ns on sign-off's RC corners. The aligner's
path, which sank run ``q`` with the area mapping, is again the worst one. The ECO's setup
repair brought it to +0.139 ns on its own extraction, against its 0.2 ns aim::

     147* |  ...  |   -0.717 |  -2.8 | -11.2 |  39 | u_core.u_despreader.u_aligner.zq\[35\]$_DFFE_PN0P_/D
    final |  ...  |    0.139 |   0.0 |   0.0 |   4 | u_core.u_despreader.u_aligner.zq\[36\]$_DFFE_PN0P_/D

ECO
---

The first ECO stopped after its first antenna rounds::

    Error: eco_timing.tcl, 263 antenna violations left after 3 rounds of repair

One scan-enable net (``net15566``, from the ECO's repair with ``test_mode`` free) kept the
input of ``fanout14984`` at cumulative ratios of 206 on Metal2 and 827 on Metal4, and each
round added one diode that the router joined from above the long Metal2 run. Commit 67a4866
lets those rounds end with violations left: the diode step after them puts a diode beside
every pin over 190, and the checks after it still fail the ECO. The second ECO found the
net again, gave it its diode with ten other pins and 44 SRAM inputs, and ended with no
antenna violation. The test-clock muxes kept the tree step's feeds, and the window of the
clock balance now holds the test-mode registers within the functional ones::

    test clock: u_core.u_clock_reset.u_spi_sclk_mux.u_mux keeps clk_pin7_clk (clk_pin7_clk)
    eco_clock: 7777 top registers 2.458 to 2.892 ns (0 below detoured nets left out); slice registers 1.062 to 1.210 ns after its pin
    eco_clock: other sinks 2.458 to 2.892 ns, SRAM window 2.412 to 2.938 ns

Results
-------

======================================  ======================  =======================
figure                                  run ``ab``              run ``ac``
======================================  ======================  =======================
setup, func, slow (sign-off)            +0.233 ns               **-0.062 ns**
hold, every mode and corner             +0.045 ns               +0.055 ns
test-mode skew, slow (fast)             1.177 (0.605) ns        0.672 (0.410) ns
test-mode insertion, slow               3.519 ns                2.915 ns
func skew, slow; insertion              0.413 ns; 2.755 ns      0.497 ns; 2.740 ns
placed utilization                      58.2%                   58.1%
flat starting utilization               52.94%                  52.91%
core pins over 1.0 ns                   2 (1.028 ns)            0
strict antenna markers                  12                      0
scan chains shifting (final top)        8 of 8                  8 of 8
I/O budget, 1.0 ns board edge           76 of 76                76 of 76
irq, pkt_det at the pin (slow)          168.6, 168.8 ns         168.6, 168.8 ns
======================================  ======================  =======================

Sign-off's setup miss is the aligner's path, from ``u_aligner.state[16]`` to
``u_aligner.zq[35]``: -0.062 ns at slow in func mode, the only failing endpoint (flat timing
reads the same). The ECO's repair left it at +0.139 ns on its own extraction, short of its
0.2 ns aim (RSZ-0062), and the two reroutes after it (the second slew pass, the hold repair
in both modes and the antenna diodes) took the rest. A timing ECO on this routed database,
sizing on that path alone and rerouting only its nets, is the next step (below).

Sign-off (SIGNOFF FAIL, 26 checks passed, 4,072 s at six threads) failed ``slack`` on that
endpoint alone and ``levels``, and left ``electrical`` open on the two pad rows::

    fail search_slice: build/signoff/search_slice/report.json says PASS, but changed since: rtl/search_seq.sv

The slice's bench runs the whole chip, so the slice's sign-off from run ``m`` no longer
matches the sources. Its layout is unchanged. Its sign-off, run again in this run's folder
after the top's had ended, passed (29 checks, recorded figures 19 of 19), and ``signoff run
--only levels`` on the top then passed 1 of 1. The top's full sign-off was not run again.
Bench (17 of 17), gate simulation (24 of 24), coverage (99.39% lines, 97.23% branches),
mutants (28 of 30, 18 of 20 control; survivors 26, 27, 91 and 107), equivalence, clocks
(21 of 21), IR, antenna, routing, DRC (3 of 3) and LVS (26 of 26) passed. Power on the
sustained workload reads 80.41 mW (81.40 mW in run ``ab``).

The own checks after the ECO passed 16 of 20 steps. Core-electrical found no core pin over
its limit and the stricter antenna deck 0 markers, so run ``ab``'s two pins and twelve
markers are gone. Flat-compare read 23 ps at most over 120 boundary paths, the IR sum
0.771% on VDD with the slice, and strap EM 635,132 segments with none over. Flat timing
failed on the same setup path, the clock tree on the test-mode skew (0.672 ns at slow, from
``u_sym``'s SRAM clock pin at 2.243 ns to ``u_spi_slave.shift[25]`` at 2.915 ns), and the
floorplan check on the placed utilization (58.1%).

Trial ai: the setup fix stage
-----------------------------

``make chip-eco-fix`` (commit 11089db) reads the ECO's final database, extracts it as
sign-off does, sizes up and swaps pins on the failing paths to a 0.1 ns margin with no new
cell, repairs hold in both modes, and reroutes only the nets of the changed cells. In a
clone with run ``ac``'s build linked in, it read -0.06 ns as sign-off did, and then::

    final |  0 |  2 |  0 |  0 |  5 | +0.0% |  0.108 |  0.0 |  0.0 |  0 | u_core.u_despreader.u_aligner.zq\[35\]$_DFFE_PN0P_/D
    eco_fix: rerouting 23 nets

Detailed routing ended with no violation and no antenna violation. With its database in
place of the ECO's, ``signoff run --only slack`` passed 63 of 63 items: setup +0.029 ns at
slow in func mode, hold +0.055 ns. The sealed database's full sign-off in the same clone
(SIGNOFF FAIL, 27 checks passed) passed slack, DRC and LVS, left electrical open on the pad
rows, and failed ``levels`` (the slice's stale report, which was replaced by the new one
while it ran) and ``record`` (the clone's recorded figures were run ``ab``'s: setup
0.029 ns against 0.233 ns). The stage is not yet a step of ``make signoff``.
