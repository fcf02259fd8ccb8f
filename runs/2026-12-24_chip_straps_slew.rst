Top closure, second pass: pad straps, clock leaves and slew on the extraction
=============================================================================

The final run of the first closure pass (``f``, run record Top closure) failed ir and drc
and was open on clocks and electrical. This pass fixed each at its cause in the flow's own
scripts and rebuilt the top from the floorplan. Every run here is ``peafowl_chip`` through
OpenROAD-flow-scripts at eight threads on the same synthesis and slice views as ``f``;
``g`` is the base run of this pass (``make chip-finish`` from the floorplan), and each ECO
variant is ``make chip-eco CHIP_ECO_VARIANT=NAME`` on that base, then ``make chip-sealed``.

Pad straps
----------

Cause of the drop. Sign-off fed ``VDD`` of ``f`` from one pin shape ("VDD over its 1 pin
shapes on TopMetal2, at pads"), against ten in ``s1``. The ECO's strap split had moved nine
of the ten ``VDD`` block pins onto a whole stripe, which reaches past the pad, and sign-off
counts only pin shapes on a pad. The drop of 2.10% at ``u_slice1`` followed; the split also
took arrays away, and this pass changed both at once, so it does not separate the two.

Cause of the two Slt.c.TM2 markers. At (323.20, 2191.50) and (2370.68, 1288.90) pdngen's
own pad connections (``-connect_to_pads``, 13.33 um wide and 44 um long on TopMetal2) lay in
the gap between two stripes of a split strap, and together they formed metal wider than
30 um over more than 30 um, which is what the deck's Slt.c test finds (a 15 um shrink).

``pad_straps.tcl`` now draws each pad's strap as stripes at the cause:

- pdngen's pad connections beside a strap (same supply, wholly between the pad and the
  core, running towards the core, under 100 um long) are removed with their TopVia2 arrays
  (5 on this floorplan);
- the stripes are 22 um wide (two 10 um arrays side by side), 2.5 um apart, the last up to
  28 um, none under 12 um, in every gap clear of the other supply's shapes and of this
  supply's shapes that run alongside for 25 um or more (the grid's stripes overlap a strap
  only across the rings, 24 um at most, which leaves no 30 um square);
- each stripe has its own arrays where it changes layer, clear of every array already
  drawn, and a block pin on its end over the pad; a stripe with no room for an array is
  left out (4 on this floorplan);
- the step stops on any supply shape outside the core wider than 30 um (seen failing with
  the limit set to 20 um: "VDD TopMetal2 shape 527000 2363600 548000 2412000 is wider than
  30 um") and on a grid that ``check_power_grid -floorplanning`` finds broken.

The first version of the removal also took the grid's via stacks under the removed shapes,
and the Metal1 rails' stacks onto the east VSS ring floated (PSM-0069 in the flow's final
report, 37 shapes). Only TopVia2 arrays go now, and the grid check at the floorplan stopped
that version (seen failing on it). The result: 20 pads, 45 stripes, block pins 24 on
``VDD`` and 21 on ``VSS``, all on pads. The ECO's strap split (``eco_straps.tcl``) finds
nothing to split any more ("0 shapes split, 0 TopVia2 arrays removed").

Clock leaves
------------

The ``spi_sclk`` leaf of ``f`` had its buffer 800 um south of its five registers, across the
slice row. ``post_cts_clock.tcl`` now moves every leaf buffer of the tree builder that
stands more than 150 um outside its loads' box onto the load nearest their centre::

    leaf buffer clkbuf_4_10_0_u_core.spi_sclk_mux moved from (1174.1, 1031.9) to (1136.6, 1829.5), 5 loads
    leaf buffer clkbuf_4_11_0_u_core.spi_sclk_mux moved from (1098.2, 1031.9) to (1239.8, 1001.7), 5 loads

Sign-off's clocks check passes on every variant below (21 of 21). The long wire now sits on
the leaf's input, and in test mode, where ``spi_sclk``'s registers run on ``core_clk``,
those five registers became the latest sinks: the flat check read 0.615 ns of skew in shift
and capture at slow (limit 0.6). The ECO's clock step balanced the SRAM clock pins against
the functional sinks only; it now takes the test-mode arrivals of every ``core_clk``
register into its window too.

Slew on the extraction
----------------------

After ``f``'s ECO about 150 core pins stayed over the 1.0 ns transition limit at maximum RC.
The resizer judged them on its own wire estimates, which read half the extracted load on
nets around the slice row. One of them, on ``f``'s database, read with the same cells::

    net10558 (place10559/X, buf_2, 900 um around a slice)
      placement estimate  0.18 pF, 0.657 ns at _37999_/A1
      global-route guides           0.881 ns
      sign-off SPEF, max  0.40 pF, 1.354 ns

``eco_slew.tcl`` judges every net on the SPEF that the ECO already reads: the driver of a
net whose worst pin is over 0.85 ns (0.5 ns at a macro pin, under the SRAMs' 0.5952 ns)
moves up to at least three times its drive, or gets a ``buf_8`` at its output where the
library has no larger size (a slice's output included). It runs ahead of the timing
repair. On ``f``'s database it took 104 nets over the aim to none (76 resized, 28 buffers).
A second pass runs after the reroute and the antenna repair, on an extraction made in the
ECO session as sign-off makes it (the kit's rules, capacitance 12% up at slow and down at
fast), and the nets that it changes are rerouted.

Board load at the pads
----------------------

``signoff help timing`` states that a board's load passes a pad's own limits once its
outside pin is listed under ``[[timing.macro_pin]]``. The 16 output and bidirectional pad
pins are listed there now (``signoff/peafowl_chip.toml``) and held to the pad tables'
range. Two items stay, each in ``signoff/pending``:

- the pad pins carry 10.28 pF, the SDC's 10 pF board load plus 0.28 pF of bond pad and
  wire, and the tables end at 10 pF;
- sign-off still judges the slew of the bond pad cells on the same nets
  (``IO_BOND_u_pad_*.u_pad/pad``, 2.89 ns at slow against 1.0 ns) and refuses them under
  ``[[timing.macro_pin]]`` ("matches no macro or pad pin"): a ``tool:`` row.

Flat timing against sign-off at the slice boundary
--------------------------------------------------

``scripts/flat_derate_probe.tcl`` times five boundary pins of ``f`` in flat timing three
ways (func, slow)::

    pin                              derated  slices not derated  no derate  sign-off
    u_slice0/seq_power_shift[4] setup  6.114        6.223            6.469     6.463
    u_slice1/code_in setup             6.286        6.511            6.646     6.395
    u_slice0/rst_n setup               3.056        3.286            3.560     3.306
    u_slice1/seq_pass_start hold       0.696        0.771            0.886     0.847
    u_slice1/pwr_value[0] hold         0.777        0.865            1.002     0.639

The SDC's 5% derate on the slices' own cells accounts for 110 to 230 ps of the setup
differences: sign-off takes the slice's Liberty arcs as written, and flat timing derates
every cell inside the slice. It does not account for the rest, nor for ``pwr_value``, where
sign-off is the more pessimistic. The difference stays open (``flat_compare`` in
``signoff/pending``).

ECO variants on ``g``
---------------------

Each variant is judged by ``signoff run --only electrical,slack,clocks`` and the flat
clock-tree check (``scripts/flat_run.sh scripts/clock_tree_report.tcl``) on its own
database.

==========================  ==========  =========  ====================  ==================
variant                     setup (ns)  hold (ns)  flat skew, slow (ns)  core pins over
                                                   func / shift          their slew limit
==========================  ==========  =========  ====================  ==================
eco (first slew pass)       pass        pass       0.524 / 0.615         9 (1.16 ns worst)
eco2 (second pass)          +0.302      +0.043     0.501 / 0.618         0
eco6 (test-mode window)     +0.310      -0.084     0.584 / 0.589         0
eco7, final (``h``)         +0.310      +0.052     0.586 / 0.590         0
==========================  ==========  =========  ====================  ==================

``eco`` is the first pass alone; its whole sign-off was stopped in the decks once ``eco7``
was ready (slack, clocks, ir, lvs and the rest had passed; electrical was left with the pad
pins and 9 core pins). In ``eco6`` the clock step moved all six SRAM clock pins to the new
window's lower edge, 2.231 ns; ``u_sym``'s new clock net carried 189 fF, its clock pin saw
0.29 ns of slew, the SRAM's library hold time at that slew read 0.845 ns, and ``A_DIN[19]``
missed hold by 0.084 ns at slow. ``eco7`` repairs hold once more on the in-session extraction after
the second slew pass, in functional and in test mode.

Final run ``h``
---------------

``eco7`` became ``eco``, the variant that sign-off reads. Whole sign-off, decks included
(``--record``)::

    SIGNOFF OPEN peafowl_chip (not signed off): 29 passed; open: electrical
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  ir           2 of 2 items passed   (VDD 0.67%, VSS 0.47%; VDD over its 24 pin
                                              shapes on TopMetal2, at pads; VSS over its 21)
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 4212 s
            note: not counted: 960 markers inside black boxes, where a bond pad meets its
            I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
    OPEN  electrical   16 of 28 items passed  (pad pins at 10.28 pF; bond pad cells' slew,
                                               both in signoff/pending)
    figures: ... setup_slack_ns=0.30959 hold_slack_ns=0.051588 ... power_mw=73.112

The electrical report of ``h`` also holds two core pins under the capacitance items at slow,
hidden by the pad row: ``u_sym``'s ``A_DOUT[18]`` and ``A_DOUT[21]`` at 69.6 and 65.3 fF
against the SRAM Liberty's 64 fF. They were over in ``f`` as well (74.2 fF on
``A_DOUT[21]``), when the pending row named the pads only. The row now names them; the
ECO judges slew on the extraction, and capacitance only on wire estimates, which is the next
step there.

Own checks on the same databases: flat timing meets every mode and corner (func slow setup
+0.310 ns, worst hold +0.052 ns at fast in shift and capture), the flat clock tree reads
2.594 ns of insertion and 0.586 ns of skew at slow in functional mode (0.590 ns in shift
and capture, 0.307 ns at fast), the I/O sheet meets 76 of 76 budgets, scan shift (8 of 8
chains), four-state reset, IRQ hold, pad order (0 mismatches), flat utilization (52.02%)
and the floorplan check (89 checks) pass, strap EM passes (581,727 segments, none over),
and the IR sum per rail is 0.75% on VDD and 0.56% on VSS against 3%. Flat timing and
sign-off differ at the slice boundary by up to 358 ps (41 of 120 paths over 50 ps, against
82 of 120 in ``f``), which stays open.

==========================  ==============  ==============  ==============
class                       f (eco4)        g, eco          h (eco7)
==========================  ==============  ==============  ==============
setup, func slow (ns)       +0.350          pass            +0.310
worst hold (ns)             +0.056          pass            +0.052
clock pin slew, typ (ps)    198 (5 pins)    pass            pass
flat clock skew, slow (ns)  0.533 / 0.578   0.524 / 0.615   0.586 / 0.590
core pins over slew limit   about 150       9               0
SRAM outputs over max cap   2 (74.2 fF)     1 (65.5 fF)     2 (69.6 fF)
IR drop, VDD / VSS          2.10% / 0.67%   pass            0.67% / 0.47%
deck markers                2 (eco3)        not finished    0
lvs                         pass            pass            pass
==========================  ==============  ==============  ==============
