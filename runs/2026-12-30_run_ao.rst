Run ao: slew judged again after the ECO's last reroutes
======================================================

Run ``ao`` is run ``an``'s layout with the setup fix stage of commit 9528d0f, which ends with
the slew closing rounds of ``flow/peafowl_chip/eco_close.tcl``, then sealing, the top's
sign-off with ``--record`` and the own checks of ``make signoff``. It is ``SIGNOFF_FROM=chip-eco-fix
SIGNOFF_RECORD=1 FLOW_THREADS=8 SIGNOFF_THREADS=6 scripts/signoff_all.sh`` in a fresh clone of
9528d0f whose build folder is a copy of run ``an``'s, started at 01:04 UTC on 2026-12-30:

- the slice (its databases, views and sign-off), the top's base variant and its ECO variant
  are run ``an``'s, made at 500c078. The ECO variant was made by the ECO script before the
  closing rounds; a ``make signoff`` at 9528d0f would run them in the ECO too (its second
  slew pass is now their first round). That has not been run;
- the setup fix stage (``make chip-eco-fix``), the sealing and everything after it are new.

Cause of run an's miss
----------------------

``u_core.u_soft_map.u_map0.u_macro/A_DIN[46]`` is driven by ``_24391_`` (``sg13g2_a21oi_2``)
over net ``u_core.u_soft_map.bank_wr_data[174]``. In run ``an``'s records
the net keeps one wire from the routed base to sign-off: its resistance is 176.5 ohm in every
extraction. Its capacitance (typical) was:

====================================================  ========
extraction                                            C (fF)
====================================================  ========
ECO input (routed base)                               41.35
ECO, second slew pass (in the session)                41.41
setup fix input (the ECO's final top)                 57.23
final top, and sign-off's own extraction              57.23
====================================================  ========

The second slew pass judged the net under its 0.5 ns aim at macro pins and left it. The same
pass gave buffers to ``bank_wr_data[175]`` and ``[172]`` (0.579 and 0.523 ns), and the reroute
after it (616 nets, then antenna repair) laid new wires beside the net: 15.8 fF more coupling.
Nothing judged slew after that reroute, nor after the setup fix's, and the pin came out at
0.613 ns against the view's 0.5952 ns. The session's extraction and sign-off's agree: the
setup fix's input and sign-off's SPEF give the net the same 57.2336 fF, and the limit check
of ``tests/eco_close/run.sh`` reads 0.6126 ns on run ``an``'s final top, as sign-off's report
does. Between the second pass's extraction and the setup fix's input, 171 of the 26,057 nets
that both hold (over 1 fF) gained more than 20% capacitance; the median ratio is 1.00.

The session's extraction left the cut resistances at the technology LEF's, where Via3 has
none, while sign-off's extraction sets them (this net does not use Via3: its resistance is
the same in both). The closing rounds take sign-off's values.

Mend
----

``flow/peafowl_chip/eco_close.tcl`` (commits e8a3a22, 9528d0f), called at the end of the ECO
and of the setup fix: the design is written out and extracted in a process of its own
(``scripts/slice_extract.tcl``), the slew pass of ``eco_slew.tcl`` and the hold repair in both
modes run on that extraction, and what changed is rerouted; this repeats until a round
changes nothing, at most three rounds. Then every pin is checked against the timer's slew and
capacitance limits with ``test_mode`` free (pad pins and ports left to sign-off's pad rows).
In the setup fix, which writes the final top, a pin over its limit stops the stage before it
writes its database.

A first version extracted in the session. On run ``an``'s final top its first round stopped in
the detailed router with DRT-1010 (non-orthogonal wires on slice-input, pad and other nets),
with and without the cut resistances and on the database before and after the final report:
extracting in the session reorders the database's wires, and a session that has not routed
yet then reads them anew. The ECO's own in-session extraction had routed before it.

The check was seen to fail: ``tests/eco_close/run.sh`` on run ``an``'s final top lists
``A_DIN[46]`` at 0.6126 ns against 0.5952 ns and exits 1.

The setup fix stage in this run
-------------------------------

::

    setup fix        worst setup +0.20 ns at the start, over the 0.1 ns margin: no resize;
                     hold repair rerouted 3 nets
    closing round 0  bank_wr_data[174] 0.613 ns: buffer at the driver; _17716_ 0.854 ns:
                     buffer; net16044 (a slice input, aim 0.25 ns) 0.258 ns: its loads split;
                     no hold miss; 47 nets rerouted
    closing round 1  bank_wr_data[177] 0.541 ns: buffer; net16067 0.288 ns: buf_8 to buf_16;
                     no hold miss; 42 nets rerouted
    closing round 2  nothing over an aim, no hold miss
    limit check      0 pins over their limits

No DRT-1010 in the stage.

Sign-off
--------

- ``search_slice``: run ``an``'s sign-off, kept (**SIGNOFF PASS**, 29 checks pass).
- ``peafowl_chip``: **SIGNOFF OPEN** on the two pad rows of ``signoff/pending`` alone; 29
  checks pass: slack (63 of 63: setup +0.196 ns, hold +0.053 ns), bench (17 of 17), gatesim
  (24 of 24), coverage (99.61% lines, 97.47% branches), mutants (28 of 30, 18 of 20;
  survivors 26, 27, 91 and 107), faults
  (1 of 1), clocks (21 of 21), IR, DRC with the extra rules (3 of 3; 960 Pad.fR markers
  where a bond pad meets its I/O cell, noted by the command), LVS (26 of 26), levels and
  goals. Electrical: 16 of 28 items pass (14 in run ``an``), the others are the pad rows'.
  Recorded figures (runs/signoff.csv): cell area 566,926 um2, wire 2,650,650 um, 80.41 mW.
  The top's sign-off ran from 01:40 to 02:36 at six threads.

Own checks
----------

``make signoff`` from the fix stage (``SIGNOFF_FROM=chip-eco-fix``)::

    pass  chip-eco-fix                  pass  io-budget         76 of 76
    pass  chip-sealed                   pass  scan-sim          8 of 8 chains
    FAIL  floorplan       placed 58.1%  pass  reset-x, irq-hold
    pass  pad-order       0 of 64       pass  irq-pin           irq 168.658 ns, pkt_det 168.793 ns
    pass  flat-utilization 52.91%       FAIL  signoff-chip      OPEN (pad rows)
    pass  flat-timing     setup +0.196, hold +0.273 (func, slow)
    pass  clock-tree      skew 0.549 ns (shift and capture, slow), 0.439 ns (func, slow);
                          insertion 2.808 and 2.697 ns; slice clock pins 8 ps apart;
                          slice input edges 0.045 to 0.067 ns against 0.060 ns
    pass  core-electrical 0 pins over a limit
    pass  strict-antenna  0 markers
    pass  frame-drc       5,923 markers, 3,465 the cells', 2,458 the cut's, 0 counted
    pass  slice-floorplan, macro-clock-drivers
    pass  flat-compare    23 ps at most, 0 of 120 over 50 ps
    pass  strap-em        0 segments over the limit
    pass  ir-sum          VDD 0.770%, VSS 0.563% with the slice

It ended 19 passed, 2 failed, 6 skipped (slice-finish, slice-abstract, slice-filled,
chip-finish, chip-eco and the slice's sign-off, all run ``an``'s). The setup fix stage took
1,105 s, the sealing 129 s, the top's sign-off 4,282 s, strict-antenna and frame-drc ran
beside it.

The slice clock pins stand 8 ps apart at slow (3 ps in run ``an``), within the 20 ps that
the clock-tree check allows; the cause was not looked into.
