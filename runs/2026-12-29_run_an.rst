Run an: pad straps without arrays on the VDD bars, TopMetal2 rings 5 um apart
==============================================================================

Run ``an`` is the layout of the release 2.0 base that the README quotes. It is ``make
signoff`` (``SIGNOFF_RECORD=1 FLOW_THREADS=8 SIGNOFF_THREADS=6 scripts/signoff_all.sh``) in a
fresh clone with an empty build folder, from 14:30 to 18:27 UTC on 2026-12-29:

- The clone was made at ce0d7cf. While the slice's first step ran, it was moved to b892615
  (pad straps, rings 5 um apart on TopMetal2, the bench's SF_LOG2 case), then to 27f1708
  (the SF_LOG2 fault, the extra rules). None of these changes a file that the slice's steps
  read.
- The top's first flow went as far as detailed routing with the rings 6 um from the core,
  and was stopped when a floorplan of that version showed TopMetal1 stripes 1.4 um from the
  north pads (TM1.b). The clone moved to 500c078 (rings 5 um from the core), and the whole
  script ran again: make kept the slice's built steps, redid its views and sign-off, and
  built the top from synthesis.
- ``make frame-drc`` came after the script, in the same clone moved to commit aa54a14 (the
  check and its step; no built file changes), from 18:31 to 18:42.

Changes
-------

- ``pad_straps.tcl``: a VDD pad's strap, on TopMetal2 on every side, lands on the pad's
  TopMetal2 bar with no TopVia2 array of ours. The west and east VDD pads had 10 um arrays
  (cut pitch 1.96 um) over the pad's own TopVia2 cuts (a 2 um grid over the bar), which put
  cuts closer than TV2.b's 1.06 um inside the pads, where the sign-off command reads no
  marker.
- ``pdn.tcl``: the TopMetal2 rings (south and north) stand 5 um apart (TM2.bR: 5 um beside a
  line wider than 5 um over a run of more than 50 um); they stood 4 um apart. The rings start
  5 um from the core (was 6), which keeps their outer edge 30 um out. The TopMetal1 rings keep
  4 um.
- ``signoff/peafowl_chip.toml``: ``[decks] extra_rules = true`` (the kit's maximal deck on
  the whole top) and the ``[[fault]]`` ``tests/faults/sf_log2_clamp.patch``.
- ``scripts/frame_drc.py`` (``make frame-drc``, a step of ``make signoff`` from aa54a14).

Frame check
-----------

The kit's main deck and extra rules on the die less the core area, against the same frame
with only its placed cells::

    floorplan of ce0d7cf's pad straps:  4,489 markers, 2,844 the cells', 493 the cut's,
                                        1,152 counted: rule/TV2.b at (287.0, 2316.5) um and on
    run an, sealed GDS:                 5,938 markers, 3,465 the cells', 2,473 the cut's,
                                        0 counted

The floorplan of ce0d7cf showed no TM2.bR marker at the frame check, although the same rings
gave two in the sealed GDS of ce0d7cf's clean build; why was not found. Sign-off's DRC with
the extra rules covers TM2.bR over the whole die and passed in run ``an``. A floorplan with
the rings 6 um from the core and 5 um apart gave 40 TM1.b markers at the north pads, which
led to the 5 um offset.

Sign-off
--------

- ``search_slice``: **SIGNOFF PASS**, 29 checks pass.
- ``peafowl_chip``: **SIGNOFF OPEN** on the two pad rows of ``signoff/pending`` alone; 29
  checks pass: slack (63 of 63: setup +0.195 ns, hold +0.054 ns), bench (17 of 17),
  gatesim (24 of 24), coverage (99.61% lines, 97.47% branches), mutants (28 of 30, 18 of 20;
  survivors 26, 27, 91 and 107), faults (1 of 1), clocks (21 of 21), IR (0.69%), DRC with
  the extra rules (863 rules and density, 0 markers counted; 960 Pad.fR markers where a bond
  pad meets its I/O cell, noted by the command), LVS (26 of 26), levels and goals.
  Electrical: 14 of 28 items pass, the others are the pad rows'. Recorded figures
  (runs/signoff.csv): cell area 566,804 um2, wire 2,650,431 um, 80.41 mW.

Own checks
----------

``make signoff`` ended 23 passed, 3 failed::

    pass  chip-finish     2342 s        pass  io-budget
    pass  chip-eco        1881 s        pass  scan-sim          8 of 8 chains
    pass  chip-eco-fix     387 s        pass  reset-x, irq-hold
    pass  chip-sealed      121 s        pass  irq-pin           irq 168.659 ns, pkt_det 168.793 ns
    pass  signoff-slice                 FAIL  signoff-chip      OPEN (pad rows)
    FAIL  floorplan       placed 58.1%  pass  flat-compare      23 ps at most, 0 of 120 over 50 ps
    pass  pad-order       0 of 64       pass  strap-em, ir-sum  VDD 0.770% with the slice
    pass  flat-utilization 52.91%       FAIL  core-electrical   3 pins over a limit
    pass  flat-timing     setup +0.195, hold +0.273 (func, slow)
    pass  clock-tree      skew 0.553 ns (shift and capture, slow), 0.439 ns (func, slow);
                          insertion 2.811 and 2.697 ns; slice clock pins 3 ps apart
    pass  strict-antenna  0 markers
    pass  frame-drc       0 markers counted (make frame-drc after the script, see above)

The ``core-electrical`` miss is one pin read in three modes:
``u_core.u_soft_map.u_map0.u_macro/A_DIN[46]`` has a 0.613 ns edge at slow against the SRAM
view's 0.595 ns. The sign-off command does not show it, since the pad slew row holds every
slew item open. It was not mended in this run.

The fix stage rerouted three nets; the ECO's strap cleanup split nothing and removed no
array.
