Clean run l
===========

The first clean run of the release 2.0 base: ``SIGNOFF_RECORD=1 make signoff`` in a fresh
clone of commit a1d78b2 with an empty ``build/``, at eight flow threads and six sign-off
threads (``FLOW_THREADS=8 SIGNOFF_THREADS=6``), from 11:00:16 to 14:29:50 UTC on
2026-12-27, 210 min. It builds both levels from the new RTL (releases 1.2 and 1.3 written in,
``ID`` 0x50460200) to the sealed GDS, with the spare clusters at their full count, runs the
sign-off command on both and then the own checks.

Release 1.3's rebuild (run ``k``, record Release 1.3 rebuild) ran beside it for the whole
run, with its own eight flow threads and three top-level sign-offs, and the power baseline's
first run and CI for 15 minutes near its end. Peaks went past the machine's 15 cores (load
average up to 29), and the memory ran out twice: the kernel stopped two of run ``k``'s
sign-offs. Nothing of run ``l`` was stopped.

Steps
-----

::

    pass  slice-finish  1296 s
    pass  slice-abstract  86 s
    pass  slice-filled  37 s
    pass  chip-finish  2900 s
    pass  chip-eco  1891 s
    pass  chip-sealed  131 s
    pass  signoff-slice  4922 s
    pass  slice-floorplan  1 s
    pass  floorplan  7 s
    pass  pad-order  11 s
    pass  flat-utilization  4 s
    pass  flat-timing  55 s
    FAIL  clock-tree  51 s
    pass  macro-clock-drivers  3 s
    pass  io-budget  42 s
    pass  scan-sim  86 s
    pass  reset-x  3 s
    pass  irq-hold  8 s
    pass  irq-pin  16 s
    FAIL  signoff-chip  6136 s
    pass  flat-compare  55 s
    pass  strap-em  42 s
    pass  ir-sum  0 s
    FAIL  core-electrical  0 s
    FAIL  strict-antenna  6233 s
    signoff: 21 passed, 4 failed

``signoff-chip`` fails because the top's verdict is OPEN, not PASS. The other three are
misses of the own checks on the new layout, below.

Verdicts
--------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS search_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    OPEN  electrical   16 of 28 items passed, 384 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN peafowl_chip (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is N/A in the clone, which has no locked limits beside it. In the project's own
checkout ``signoff run --only lock`` passes at both levels with the same limits files. The
top's new figures went to the clone's runs/signoff.csv and were copied to the head:

==================  ===============  ===============
figure              release 1.1      release 2.0 base
==================  ===============  ===============
synth_cells         23,209           23,229
cell_area_um2       472,343          465,727
wire_length_um      2,197,050        2,036,910
setup_slack_ns      +1.098           +0.906
hold_slack_ns       +0.073           +0.055
timed_endpoints     38,363           38,403
excepted_endpoints  1,002            972
power_mw            74.74            73.15
==================  ===============  ===============

The slice's final database and GDS are byte-equal to release 1.1's: ``make
slice-release-check`` on the clone's build passed 88 of 88 record lines of
``releases/release_1.1.record``.

The pins
--------

Both registers are held 17 cycles, and the pin check passes with no pending row:

::

    irq IRQ_LOW=0 slow: 717 high pulses, shortest 17 cycles, 168.761 ns at the pin (fall min 7.150, rise max 8.389), 8.761 ns over 160 ns: met
    irq IRQ_LOW=0 fast: 717 high pulses, shortest 17 cycles, 169.269 ns at the pin (fall min 2.825, rise max 3.556), 9.269 ns over 160 ns: met
    irq IRQ_LOW=1 slow: 717 low pulses, shortest 17 cycles, 169.502 ns at the pin (rise min 7.505, fall max 8.003), 9.502 ns over 160 ns: met
    irq IRQ_LOW=1 fast: 717 low pulses, shortest 17 cycles, 170.011 ns at the pin (rise min 3.177, fall max 3.166), 10.011 ns over 160 ns: met
    pkt_det IRQ_LOW=0 slow: 698 high pulses, shortest 17 cycles, 168.876 ns at the pin (fall min 7.000, rise max 8.124), 8.876 ns over 160 ns: met
    pkt_det IRQ_LOW=0 fast: 698 high pulses, shortest 17 cycles, 169.314 ns at the pin (fall min 2.773, rise max 3.459), 9.314 ns over 160 ns: met
    IRQ PIN PASS peafowl_chip: irq met, pkt_det met (160 ns at the pin, IRQ_LOW 0,1, slow and fast)

Misses of the own checks
------------------------

Three own checks miss on this layout. Each comes from the new placement and the ECO, and
none was seen on the layouts of release 1.1. They stay open until the ECO is fixed and a new
clean run passes them.

Slice input edge (``clock-tree``). The buffer beside one slice data input gives it a slower
edge than the slice's views assume:

::

    OVER func slow u_core.u_slice1/seq_power_shift[2] data edge 0.082 ns against the view's 0.060 ns
    INPUTS func slow u_core.u_slice1 33 data edges 0.046 to 0.082 ns (seq_pass_start to seq_power_shift[2]), view written at 0.060 ns, 0 constant

The buffer (``slice_in_u_core_u_slice1_seq_power_shift_2_``, a ``buf_4``) is driven by
``u_core.u_search_seq.slice_power_shift[2]``, a ``sdfrbpq_2`` about 290 um away, whose net
also reaches a scan input beside the driver and a repair buffer (``place10571``, ``buf_2``)
420 um to its west, which in turn drives the other slice's buffer. A flat run at slow on
run ``l``'s views (a probe script through ``scripts/flat_run.sh``, not committed) read the
edges:

=================================================  =========  =========
pin                                                rise (ns)  fall (ns)
=================================================  =========  =========
``u_core.u_search_seq.slice_power_shift[2]`` Q     0.563      0.463
``slice_in_u_core_u_slice1_seq_power_shift_2_/A``  0.565      0.465
``slice_in_u_core_u_slice1_seq_power_shift_2_/X``  0.082      0.065
``place10571/X`` (``buf_2``, toward slice 0)       0.204      0.170
``slice_in_u_core_u_slice0_seq_power_shift_2_/X``  0.054      0.043
=================================================  =========  =========

The flop's own net is long, its Q edge is 0.56 ns, and the ``buf_4`` cannot sharpen that to
the view's edge. The fix is in the ECO: the driver of every slice input buffer must give it
an edge that the buffer turns into one within 20 ps of the view's (here about 0.2 ns at the
buffer's input, as the other slice's buffer gets), by sizing the driver or splitting its net. The other 65 inputs of both
slices, both slice clock pins (11 ps apart at slow, 5 ps at fast), skew over every sink
(0.435 ns at slow, 0.239 ns at fast) and insertion (2.722 ns) pass.

Core pin transition (``core-electrical``):

::

    miss: timing/func/slow_1p08V_125C/max_slew.rpt: _38304_/A2 1.003773 against 1.000000
    miss: timing/func/slow_1p08V_125C/max_slew.rpt: eco_margin_diode_3/A 1.003718 against 1.000000

Both pins are on ``net10631``, driven by the repair buffer ``place10632`` (``buf_2``). The ECO
placed ``eco_margin_diode_3`` on it after its last slew pass, and the diode's load took the
net 3.8 ps over the limit. Sign-off's ``electrical`` check counts these two items among its open
ones, with the pad items, because the pad slew row in ``signoff/pending`` covers every slew
item of a mode and corner, and the own check is there to catch such pins.

Stricter antenna deck (``strict-antenna``): 12 markers, two gate polygons of
``u_core.u_soft_map.pwr1_bin_q[2]`` (a ``sdfrbpq_1`` at 2146.6, 1833.3 um) at a cumulative
ratio of 203.04 on each layer from Metal2 to TopMetal2, against 200. ``check_antennas`` read
every pin of that flop at a cumulative ratio of 57.3 or less (its ``D`` pin: 54.46 on Metal2,
57.27 on Metal3), far under the 190 at which the ECO places a margin diode, so the ECO did
not see it. The markers lie over the gate polygons under the cell's ``D`` pin (2.12 to 2.54 um into
the cell in its LEF), so the deck's figure is that of the ``D`` input, whose net
``u_core.pwr1_bin[2]`` the check reads with diffusion joining from Metal3 (required ratio
40,308 there). Why the deck's figure is 3.7 times the check's on Metal2 was not found in
this session.

Everything else
---------------

Flat timing meets every mode and corner (func slow setup +0.309 ns at the slice boundary,
hold +0.121 ns); flat-compare 17 ps, 0 of 120 paths over 50 ps; macro clock drivers 44 to
55 um from their pins; I/O budget 76 of 76 met; strap EM 581,100 segments, none over; IR sum
0.769% (VDD) and 0.558% (VSS); scan shift 8 of 8 chains, with 106 top and 24 slice spare flops
off the chains; reset, no control output X in either test mode; IRQ hold 17 cycles at both
registers; pad order 0 of 64 mismatches; flat utilization 51.54%.

The bond pad ``tool:`` row was tried again on this run's databases with signoff 1.6d
(``IO_BOND_u_pad_56_gpio2.u_pad/pad`` under ``[[timing.macro_pin]]``, ``--only
electrical``): ``error run: [[timing.macro_pin]] IO_BOND_u_pad_56_gpio2.u_pad/pad matches no
macro or pad pin (INSTANCE/PIN)``.

Not done in this run: the hand-off views (``make handoff``), since the base is not a
release.
