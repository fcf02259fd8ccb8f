Top closure: supplies, test mode, map channels and clock
========================================================

The first whole sign-off of the top (run record of 2026-12-24, first sign-off of the
top) was open on slack, clocks, electrical, grid, ir, rtl, equiv, crossings and the decks.
This record takes the classes in turn. Every run here is ``peafowl_chip`` through
OpenROAD-flow-scripts at four threads, against the slice views that ``make
slice-abstract`` wrote from the re-signed slice (run record of 2026-12-24, slice power
grid), unless a line says otherwise. Three top runs decided something:

- ``fp2``, a trial variant on the earlier slice views, with the new floorplan, constraints
  and scan enable tree but without the pad straps;
- ``r1``, the first base run with everything below except the scan chain end rule, and
  its ECO (``eco_r1``), signed off without the decks in ``build/signoff/lead_eco1``;
- ``r2``, now ``base``, with the scan chain end rule and 0.8 ns pad edges, and its ECO
  (``eco``), which sign-off reads.

Supplies
--------

``connect_by_abutment`` leaves the pad ring on nets of its own, and the supply pads with
it::

    u_pad_01_vdd.u_pad sg13g2_IOPadVdd: iovdd=IO_CORNER_NORTH_WEST_INST.iovdd_RING ... vdd=IO_CORNER_NORTH_WEST_INST.vdd_RING

``pdn.tcl`` now moves every pin on those nets (pads, corners, fillers and the supply
pads' bond pads, 1,600 pins) to ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` and removes the
abutment nets. That alone did not feed the grid. The kit's pads carry their core supply
bars 2 to 40 um inside their core edge, and pdngen's ``-connect_to_pads`` reached only five
of them. ``pad_straps.tcl`` (after the grid) gives each of the 20 core supply pads a strap
from its bar to its ring: TopMetal2 for a VDD pad on the south and north sides, TopMetal1
for a VSS pad there (it crosses the VDD ring), TopMetal2 on the west and east sides, with
TopVia2 arrays where the strap changes layer, each strap in the widest gap between the
other supply's straps. One ring segment stopped short of ``u_pad_33_vdd`` and is extended.
Each strap ends in a block pin over its pad, and each I/O supply pad gets a block pin on
its TopMetal1 bar. On the trial database with straps the grid check went from four
``fed`` failures to 11 of 11 items.

Metal5 joins the core grid as in the slice, mid-row stripes tied to TopMetal1. In the top
this broke channel repair once more::

    [WARNING PDN-0178] Remaining channel (1336.8000, 1035.5000) - (1356.4800, 1822.1800) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

That channel is the 20 um of rows between the two slices' keep-outs, where no VDD
TopMetal1 strap crossed. Without Metal5 pdngen had repaired it with a TopMetal1 strap; with
Metal5 it reaches for the next layer up, which runs the wrong way. The slices now stand
140 um apart, which leaves 60 um of rows, and the TopMetal1 offset (67.4 um) puts one strap
of each supply across them.

The static drop on the workload at the top reads 0.70% (8.3 mV) on ``r1`` with the ECO,
against 2.0% for this level. With the slice's 0.09% the sum per rail stays far under 3%.

Test mode
---------

The scan enable from ``gpio[4]`` had 3,368 loads on one gate. ``post_resize.tcl`` now frees
``test_mode`` for one ``repair_design`` after the flow's own and holds it at 0 again::

    scan enable loads before: 3370
    [INFO RSZ-0038] Inserted 607 buffers in 3 nets.
    scan enable loads after: 2

The flow's later repairs see that tree as a constant, and routing stretched some of its
nets past the 1.0 ns transition limit (``fanout10840/A`` at 2.05 ns on ``r1``), so the ECO
repairs it once more with ``test_mode`` free.

The tester's timing is now stated (interface specification, Test mode): every input changes
3 to 10 ns after the ``core_clk`` edge at the pin, and outputs are strobed 10 ns before the
next edge. The scan-in hold miss of 1.9 ns and the ``rst_n`` removal miss of 1.28 ns came
from a minimum input delay of 0 against a 2.4 ns tree, and both meet now without hold
buffers. ``gpio[4]`` is a timed tester input in shift and capture, and the crossing entries
for the GPIO and chip select synchronizers apply in functional mode only, so the 3,365
unlisted shift-mode crossings are gone. The roots of the ``smp_clk`` and ``spi_sclk`` trees
had 16 loads; ``post_cts_clock.tcl`` splits every clock net over eight loads::

    clknet_0_u_core.smp_clk_mux: 16 loads split under 2 buffers
    clknet_0_u_core.spi_sclk_mux: 16 loads split under 2 buffers

On ``r1`` one chain ended on a sample-domain flop before ``u_slice0``, a crossing in
operation::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_ingest.capture_sample[11] (smp_clk) to u_core.u_slice0.scan_in[2] (core_clk)

The stitching now never ends a chain on a flop of the muxed clocks (``r2``).

Map channels and functional timing
-----------------------------------

The route record put the setup miss on the map's bank pipelines placed south of the
slice row. The cause was the floorplan script: it laid a soft blockage over every gap
of up to 200 um between facing macros, and the north channel (182 um) was one of them. The
blockages now stand only in the 40 um gaps inside the SRAM rows. The slices sit one 100 um
channel above the symbol store, which leaves 233 um to the north channel, and the gap
between the slices grows to 140 um for ``u_map2``'s words and their repeaters. The
specification's Floorplan gives the derivation. The SDC caps every transition at 1.0 ns,
a tenth of the period, so that a gate no longer drives 750 um unbuffered, and placement is
timing driven.

SRAM clock pins now lead the mean of their own fan-in registers by 0.3 ns, and the global
route repair uses the slice's correlation of the estimated capacitance to extraction
(0.64), with a 0.1 ns hold margin.

Clock tree
----------

The twelve output registers are no longer clocked early. GPIO outputs change only on a
register write, so their pads get two periods under a testbench assertion, and ``irq`` and
``pkt_det`` keep the 12 ns budget with the ordinary tree. Port skew went from 0.534 ns to
0.146 ns and the clock skew over sign-off's sinks to 0.29 ns on ``r1``.

ECO
---

``make chip-eco`` extracts the base run at sign-off's RC corners, repairs slew, setup and
hold on those parasitics, reroutes the changed nets and repeats antenna repair with an
incremental detailed route until the check is clean. On ``r1``::

    worst slack max -0.42            (max RC, before the repair)
    rerouting 104 nets
    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0002] Found 0 net violations.

Results
-------

Slow corner (1.08 V, 125 C, maximum RC) unless marked. The first row is the first sign-off
of the top; ``fp2`` and ``r1`` rows are sign-off runs without the decks.

==================  ========  ========  =========  =========  ==========  =========  =======
run                 WNS (ns)  hold      clock      port       IR drop     grid       router
                              (ns)      skew (ns)  skew (ns)              fed        DRC
==================  ========  ========  =========  =========  ==========  =========  =======
first sign-off      -1.726    -0.094    0.73       0.534      not fed     no         0
fp2 (flow final)    +1.077    +0.096    n/a        n/a        n/a         no         0
r1 with ECO         +0.109    +0.018    0.29       0.146      0.70%       yes        0
==================  ========  ========  =========  =========  ==========  =========  =======

What was still open on ``r1``: the electrical check at the output pad pins (10 pF against
the pad Liberty's 2.1 to 2.6 pF, with slews of 3.9 ns), the scan enable tree's slew (fixed
in the ECO of ``r2``), equiv and rtl at the slices' scan inputs, and the crossing above.

``r3``
------

``r3`` was the base run from the committed files with 0.7 ns pad input edges, and its ECO
was signed off with the decks. Sign-off was open on the pad pins and the two 'tool:' rows,
and failed on functional setup at the slow corner by 0.042 ns (``u_slice_map1.add_bin[0]``
to ``wr_data[4]``, 2 endpoints). The project's flat clock check read 0.814 ns of skew at
the slow corner: top SRAM clock pins at 1.745 to 2.086 ns, top registers at 2.056 to
2.428 ns and ``u_slice1``'s registers up to 2.559 ns. The SRAMs' 0.3 ns lead was aimed on
placement parasitics, and after routing the leads and the slice's lag together broke the
0.6 ns limit. That machine was replaced before the next step; none of its databases
survived, and every run below rebuilt from the committed files.

Equivalence at the slices' scan inputs
--------------------------------------

``[[inserted]]`` takes only ports of the final netlist, and the stitching rewired the
slices' ``scan_in`` pins, which are macro inputs, so equiv and rtl differed there at every
run. The RTL now takes each slice scan input through a kit AND gate with ``scan_en``
(``u_core.u_scan_gate0`` to ``7``), and the flow ends each chain on the gate's A pin. With
``test_mode`` held at 0 the slices' scan inputs are 0 in the RTL and in the final netlist
alike. On the next sign-off (``s1`` below)::

    PASS  equiv        6 of 6 items passed, 28 s
    PASS  rtl          6 of 6 items passed, 1155 s

Clean rebuild (``s1``)
----------------------

``make signoff`` ran from an empty ``build/`` on this machine. The slice's flow started by
hand at 14:36 (``make slice-finish``, 18 minutes), then ``make signoff`` took it from
there: slice views, the slice's own fill, the slice's sign-off beside the top's flow, and
the top through routing (45 minutes). The slice signed off again on its filled GDS::

    SIGNOFF PASS search_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's routed base read +0.68 ns (flow) and +0.16 ns at maximum RC before the ECO. The
first ECO's clock step read the top's registers from 2.253 to 3.134 ns (late arrivals at
the slow corner), so it pushed every SRAM 0.2 ns behind its own registers. We stopped it
and traced the late ones::

    clkbuf_leaf_8_clk_sw_clk_regs   sg13g2_buf_16  in 2.783  out 3.131  loads 8 at (1339.7, 1224.7)
    clkbuf_5_31__f_clk_sw_clk_regs  sg13g2_buf_16  in 2.177  out 2.324  sink slew 0.878 ns
    clknet_5_31__leaf_clk_sw_clk_regs  Metal2 453 um, Metal3 974 um, Metal4 879 um, Metal5 962 um,
                                       bounding box (417, 1030) to (1412, 1779)

Three clock leaves and their 22 registers (``reg_file`` GPIO, IRQ enable, detection ratio,
``search_seq`` counters) stood in the 60 um of rows between the slices. The gap's vertical
tracks carry ``u_map2``'s words, so their 400 um leaf net was routed 3.3 mm around
``u_slice0`` and down from the north end. The ECO's clock step now finds such nets,
drops their wires and their non-default rule, and leaves their registers out of the skew
window; rerouted, the net came back on the same path. Sign-off of that ECO::

    fail hold/shift/fast_1p32V_m40C: -0.092 ns, u_spi_slave.wr_data[6] to u_reg_file.det_ratio[6]; 11 endpoints
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.601 ns (at most 0.5), u_reg_file.gpio_oe[3] at 2.952, mean 2.351

and the flat clock check read 1.054 ns of skew at the slow corner, 0.639 ns at the fast one,
both from those registers (2.954 ns) and an SRAM at 1.901 ns. Everything else passed,
equiv, rtl, grid, ir, crossings and lvs included.

The fix is in the floorplan: a soft placement blockage over the gap between the slices,
so the placer keeps logic out of it while repair buffers on the words may still stand in
it. The top ran again from the floorplan on the same synthesis (variant ``gap``).

The variant ``gap`` ran from the floorplan in 37 minutes. Its routed base read +0.66 ns
(flow) and +0.19 ns at maximum RC before the ECO, and its ECO's clock step found no
detoured net::

    eco_clock: 3195 top registers 2.274 to 2.526 ns (0 below detoured nets left out)
    eco_clock: other sinks 2.274 to 2.526 ns, SRAM window 2.046 to 2.754 ns
    eco_clock: 2 clock pins moved

Pad straps and the decks
------------------------

The decks of ``s1`` took 70 minutes and had no density marker: the slices' own fill and
the top's fill together meet every density rule. Their other markers are all at the supply
straps of ``pad_straps.tcl``::

    fail rule/Slt.c.TM1: 5 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1265.10, 322.77) ...
    fail rule/Slt.c.TM2: 14 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1154.00, 306.52) ...
    fail rule/TV2.a: 120 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um' at (2350.44, 2330.19) ...
    fail rule/TV2.b: 920 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um' at (2356.32, 2329.21) ...

The whole sign-off of ``s1`` closed with::

    SIGNOFF FAIL peafowl_chip (not signed off): 26 passed; failed: slack, clocks, record; open: drc, electrical

A strap takes the widest free gap between the other supply's straps, up to 70 um, past the
30 um that the kit allows without a slit, and its TopVia2 arrays lie on a grid of their own,
so where two arrays meet their cuts overlap. Slits are drawn on a layer that the database
does not hold, so the ECO instead splits every supply shape outside the core that is wider
than 30 um into an odd number of stripes of at most 28 um, 3 um apart, and removes the
TopVia2 arrays that straddle a split or overlap another (``eco_straps.tcl``)::

    eco_straps: 19 shapes split, 188 TopVia2 arrays removed

The 19 shapes are the 19 Slt.c places. At the next rebuild the strap script itself should
draw straps of at most 28 um and keep its arrays clear of the grid's; it was left as it is,
so that the signed-off database rebuilds from the committed files.

ECO variants on ``gap``
-----------------------

Every variant below is ``make chip-eco CHIP_ECO_VARIANT=NAME`` on the same routed base
(``gap``, now ``base``) and ``make chip-sealed`` on its result.

- ``eco3``: the strap split, and the slew repair moved after the timing repair onto
  placement estimates (the resizer had no wire estimate, EST-0027, and used wire load
  models). Whole sign-off (``build/signoff/peafowl_chip`` of that run): hold missed by
  0.074 ns at the fast corner in shift and capture on three chain hops
  (``u_reg_file.rd_data[28]`` to ``u_spi_slave.shift[27]/SCD``), the drop on VDD rose to
  2.10% at ``u_slice1`` (limit 2.0), clock pins of one ``spi_sclk`` leaf read 198 ps at the
  typical corner (limit 150), and 198 pins stayed over the transition limit at the slow
  corner, more than with the old order.
- ``eco4``: ``eco3`` with hold repaired in test mode too. Sign-off's slack check passed
  (``--only slack,clocks``: setup +0.350 ns, hold +0.056 ns); the clock slew stayed.
- ``eco5``: the slew repair back in its old place, hold in test mode kept, and new TopVia2
  arrays on the split straps where they cross their ring or where the cleared arrays joined a
  pad's bar (9 added, against 38 cleared). Its sign-off found a VDD to VSS short on
  TopMetal1 at (2367.36, 1277.66): an array added in the area of the cleared ones stood on
  the other supply's ring. Setup also missed by 0.098 ns (``u_slice_map0.add_bin[0]`` to
  ``wr_data[0]``, 4 endpoints). The array step and this variant were dropped; the committed
  ECO scripts are those of ``eco4``.

The whole sign-off of ``eco3`` (deck run included, 70 minutes) closed with::

    SIGNOFF FAIL peafowl_chip (not signed off): 25 passed; failed: ir, drc, slack, clocks, record; open: electrical
    fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (323.20, 2191.50), (2370.68, 1288.90)
    fail drop/VDD: 2.1033 % (at most 2), 25.2 mV at u_core.u_slice1 (1855.96, 1426.74)

The strap split took the deck markers from 1,059 to 2: at those two places a stripe and
the shapes it abuts still form TopMetal2 wider than 30 um. ``eco4`` has the same straps,
so its decks were not run again; its sign-off without the decks is the final run ``f``.

The ``spi_sclk`` leaf is in the routed base: its buffer stands at (1179, 1034), south of the
slice row, and its five shift registers at y = 1,824 to 1,945 um, north of it, with 0.28 pF
of wire between. The tree step placed the buffer without regard to the slices. Moving such
a buffer to its loads belongs in the ECO's clock step; it was not done in this session.

Final run ``f``
---------------

``eco4`` became ``eco``, the variant that sign-off reads. Its sign-off ran without the
decks (``--record``, so runs/signoff.csv holds the top's figures; placement and goals in a
second short run)::

    PASS  slack        63 of 63 items passed
    PASS  lvs          26 of 26 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 2.1033 % (at most 2), 25.2 mV at u_core.u_slice1 (1855.96, 1426.74)
    OPEN  clocks       18 of 21 items passed   (spi_sclk leaf, 198.49 ps at typical)
    OPEN  electrical   10 of 28 items passed   (pad pins at 10 pF; core nets on test_mode and scan)

The own checks on the same databases: flat timing passes in every mode and corner (func
slow setup +0.350 ns, worst hold +0.056 ns at fast in shift and capture), the clock tree
reads 2.515 ns of insertion and 0.533 ns of skew at slow in functional mode (0.578 ns in
shift), the I/O sheet meets 76 of 76 budgets, scan shift, four-state reset, IRQ hold, pad
order (0 mismatches) and flat utilization (52.02%) pass, strap EM passes (578,942
segments), and the IR sum per rail is 2.18% on VDD and 0.76% on VSS against 3%. Flat
timing and sign-off differ at the slice boundary by up to 349 ps (82 of 120 paths over
50 ps, hold at fast in capture and shift), which stays open.

==========================  ==============  ==============  =============  ==============
class                       first sign-off  s1 (rebuild)    eco3           f (eco4)
==========================  ==============  ==============  =============  ==============
setup, func slow (ns)       -1.726          +1.491          +0.344         +0.350
worst hold (ns)             -0.094          -0.092          -0.074         +0.056
port skew (ns)              0.534           0.601           n/a            0.224
flat clock skew, slow (ns)  0.73            1.054           0.533          0.533
clock pin slew, typ (ps)    n/a             59.8            198            198
IR drop, VDD                not fed         0.69%           2.10%          2.10%
deck markers                782             1,059           2              not run
equiv, rtl                  differ          pass            pass           pass
lvs                         pass            pass            pass           pass
==========================  ==============  ==============  =============  ==============
