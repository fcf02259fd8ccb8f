Release 1.3 change
==================

Release 1.3 holds ``pkt_det`` one cycle past its 16-cycle count by a hold-tail register of
its own, and ``ID`` reads 0x50460102. The RTL change is ``eco/rtl_1.3.patch``, applied on
top of release 1.2's patches. The layout change is made on release 1.2's final top from the
spare cells, by ``flow/peafowl_chip/eco2_change.tcl`` with ``eco2_route.tcl`` and
``eco2_check.tcl`` (``make eco2-layout``). The figures are from clean run ``j`` (record
Clean run j), whose release 1.3 steps ran at commit 9e9de5d at eight threads. Its final
database of the change equals that of trial ``z`` byte for byte (sha256 a21681a5...): the
scripts of 9e9de5d, run at four threads on clean run ``i``'s databases, in a working tree
whose scripts differ from that commit in comments and in one guard that did not fire.
Trial ``y`` (commit 2747312, on the same databases) routed the tapped nets in full; its
figures are given where they differ.

Logic
-----

The patched RTL, synthesized with the flow's settings (``make eco2-reference``), is the
reference for equivalence, which passes (``equiv`` 6 of 6). In the netlist the change is:

- Hold tail: a spare flop loaded with ``pkt_det & (pkt_hold == 0)``, from the released
  inverse of ``pkt_det`` (``_05163_``) and the released zero decode of the count
  (``_05166_``) through a spare ``inv`` and ``nor2``.
- ``pkt_det`` register: its released next state ``D`` goes through a spare ``a21o`` as
  ``D | (tail next & !tail)``, so the register stays high for the tail cycle. The register
  still drives the pad's released buffer, with no gate after it.
- ``ID``: release 1.2's gate that sets read data bit 0 at ``ID`` (``spare33_andor0``) moves
  to bit 1, and bit 0's register gets its released input back. The gate's other inputs
  (``ID`` selected, read load) keep their nets.

``scripts/eco2_nets.py`` finds the two tapped nets by function on release 1.2's final
netlist (4,096 random register states, three times). From ``5_eco2_change.txt``:

::

    free spare cells: 615
    spare cells whose output pin released Metal2 wiring covers: 156; usable: 459
    tap pkt_det_n: _05163_ (5 loads before, Metal2, Metal3)
    tap pkt_hold_zero: _05166_ (1 loads before, Metal2, Metal3)
    spare spare51_sdff0      sg13g2_sdfrbpq_1   cluster 51   132.4 um from its logic  hold tail (u_irq_ctrl.pkt_tail)
    spare spare51_inv0       sg13g2_inv_1       cluster 51   127.6 um from its logic  pkt_hold nonzero
    spare spare51_nor0       sg13g2_nor2_1      cluster 51   139.2 um from its logic  hold tail next
    spare spare51_inv1       sg13g2_inv_1       cluster 51   137.0 um from its logic  hold tail inverted
    spare spare51_andor0     sg13g2_a21o_1      cluster 51   142.8 um from its logic  pkt_det next
    ID gate spare33_andor0 moves from read data bit 0 to bit 1, 127.3 um from bit 1's register

No spare buffer is used, so all 53 stay free for hold repair.

Clock, reset and hold
---------------------

The ``pkt_det`` register's own leaf had room (7 loads, ``clkload25`` among them) and no
wiring on a held layer, so the tail joined it and no other leaf was considered. The reset
net of the register carried 8 loads, so the tail joined the nearest leaf of the core reset
tree with room and no wiring on a held layer.

::

    pkt_det register clock arrival 2.758 ns (slow)
    pkt_det register clock arrival 1.083 ns (fast)
    latest register clock arrival 2.834 ns (slow)
    clock spare51_sdff0      on clknet_leaf_93_clk_ne_clk  7 loads before, the pkt_det register's own leaf,
                             driver 128.6 um away, branch 4.8 ps estimated
    reset spare51_sdff0      on net9798      6 loads before, driver 221.0 um away

Both hold paths between the tail and the register, at the fast corner, before routing
(placement parasitics, in the change's session) and after (flat timing with sign-off's
extraction, ``tail-hold`` in ``scripts/eco2_checks.sh``; trial ``y`` in brackets):

=====================================  ===========================  ======================
path                                   before routing (estimated)   after
=====================================  ===========================  ======================
tail to ``pkt_det`` register, fast     0.316 ns                     0.310 ns (0.290 ns)
``pkt_det`` register to tail, fast     0.381 ns                     0.373 ns (0.344 ns)
=====================================  ===========================  ======================

Routing
-------

New nets and nets that lost a pin are routed again in full on Metal2 and Metal3. A tapped
net, one that only gained a pin, keeps its released wire and gains a branch on Metal2 and
Metal3 from its new pin to a piece of that wire. Every other net is held as special wiring
with its own shapes while the router runs and gets its own wire back afterwards, as in
release 1.2. A net is tapped, and a leaf is joined, only if its released wiring lies below
Metal4, as the earlier method of routing tapped nets in full needed (see Methods tried), so
no held layer is touched. The register's own reset net had no room, and the nearest reset
leaf with room (``net9777``, driver 182 um away) has a Metal4 run, so the tail joined the
next one, 221 um from its driver. ``eco2_check.tcl`` checks the written database in a
session of its own, compares every other net's wiring with release 1.2's, shape for shape,
and fails a tapped net that lost any released shape.

The branch (``eco2_route.tcl``, anchors):

- Its piece is up to 2 um of the tapped net's Metal2 or Metal3 segment nearest its new
  pin, at that segment's width, at the point nearest the pin.
- While the routers run, the released wire is held on a stand-in special net (neither
  router sees a net's own special wiring), the released pins are disconnected from the
  net, and the piece is a temporary port of it, so that the routers draw the branch alone.
- The stand-in leaves out the wiring on the piece's layer within 1.5 um of the piece, and
  of a via on the piece its shapes on that layer; the via's cut and its other layer stay
  held, so that the branch keeps its spacing to them.
- Afterwards the port goes, the released pins are connected again and the branch is
  appended to the released wire.

::

    changed and new nets: 17, 4 of them tapped
      _05163_: 6 loads, tapped for spare51_nor0/A
      _05166_: 2 loads, tapped for spare51_inv0/A
      clknet_leaf_93_clk_ne_clk: 8 loads, tapped for spare51_sdff0/CLK
      net9798: 7 loads, tapped for spare51_sdff0/RESET_B
      branch of clknet_leaf_93_clk_ne_clk to its Metal2 segment (2276.06 1915.10) to (2276.26 1922.44),
        117.8 um from its new pins, anchor 2.00 um long
      branch of _05166_ to its Metal3 segment (2260.22 1925.60) to (2261.86 1925.80),
        117.5 um from its new pins, anchor 1.64 um long
      branch of _05163_ to its Metal2 segment (2254.46 1925.60) to (2254.66 1930.00),
        116.7 um from its new pins, anchor 2.00 um long
      branch of net9798 to its Metal2 segment (2175.26 1974.32) to (2175.46 1975.36),
        102.1 um from its new pins, anchor 1.04 um long
      _05163_: 2 released shapes hidden or cut around its anchor while routing
      _05166_: 5 released shapes hidden or cut around its anchor while routing
      net9798: 3 released shapes hidden or cut around its anchor while routing
      clknet_leaf_93_clk_ne_clk: 2 released shapes hidden or cut around its anchor while routing
    held as special wiring: 28153 nets, 448057 shapes
    attempt 1: violations with changed nets: 0
    separate check: 17 changed nets, violations with changed nets: 0,
               antenna violations on changed nets: 0
    wiring: 28149 nets unchanged, 4 of 4 tapped nets with every released shape,
            13 routed in full, 0 faults

The 13 nets routed in full are the five new nets of the tail and the ``ID`` gate's new
output, the four tie nets of cluster 51 and the three nets whose register or gate pin moved
(``_00286_``, ``_02113_``, ``_02114_``). The 28,153 held nets are the 28,149 untouched ones
and the stand-ins of the four tapped nets. Each anchor lies 102 to 118 um from its new pin,
since cluster 51 stands about 130 um from the logic that it joins.

Methods tried
~~~~~~~~~~~~~

All on clean run ``i``'s databases; only the last is in the scripts.

- Trial ``y`` (commit 2747312) routed the four tapped nets again in full on Metal2 and
  Metal3, against this release's requirements: clean, but their released shapes were gone
  (``eco2_check.tcl`` of 9e9de5d, run on trial ``y``'s final database with the four nets
  reported as tapped, finds ``0 of 4 tapped nets with every released shape``, 17, 4, 28
  and 18 shapes lost, and exits 3).
- A branch from the net's released pin nearest the new one, with the wiring on a stand-in:
  the router took the released via on that pin for another net's and put its own via
  beside it, four Via1 cut shorts at sign-off's routing check.
- The same, with that pin's released vias and patches kept on the net: four Metal2 shorts
  within the tapped nets at the separate check.
- A branch to a piece of 1 um, then of up to 4 um, of a wire segment, with the rest of the
  segment held 0.25 um from the piece: the router left the piece along its track over the
  held wiring, six violations with the stand-ins at the end of routing each time. (A first
  form of it, which wanted a segment of 3 um, stopped at once on ``_05166_``, whose only
  segment is 1.64 um long.)
- The same with every released shape within 1.5 um of the piece left out of the stand-in,
  vias included: the router ended clean, but the separate check found one Metal2 spacing
  violation within ``_05166_``, between the branch and the released Via1 under the via
  stack at the piece's end, which the router had not seen.
- As that, with a via on the piece holding its cut and its other layer: clean in one
  attempt (trial ``z``, then clean run ``j``).

.. image:: images/peafowl_chip_eco2_change.png
   :width: 600

The picture (``scripts/change_image.py`` on clean run ``j``'s final DEF, window 2,050 to
2,450 um by 1,750 to 2,150 um) shows every shape of the 17 changed nets over the cell
outlines, colored by layer (Metal2 green, Metal3 red), the tapped nets' released wiring
with their branches. Cluster 51 is the group at the top, about 130 um north of the
``pkt_det`` register; the long Metal2 runs between them are the four branches and the
tail's new nets.

Masks
-----

``scripts/mask_diff.py`` against release 1.2's sealed GDS, as rebuilt in clean run ``j``
(equal to it by ``eco/release_1.2.record``). Layers not listed are unchanged, Metal4,
Via3 and everything above them among them (``MASKS PASS: held masks unchanged``):

::

    Metal1.drawing       8/0     4416               4416              changed
    Metal2.drawing       10/0    222885             222907            changed
    Metal2.filler        10/22   6                  6                 changed
    Via1.drawing         19/0    14232              14232             changed
    Via2.drawing         29/0    35309              35309             changed
    Metal3.drawing       30/0    106097             106131            changed
    Metal3.filler        30/22   6                  6                 changed
    Via3.drawing         49/0    18545              18545             unchanged
    Metal4.drawing       50/0    15721              15721             unchanged

    masks changed: Metal1, Metal2, Metal3, Via1, Via2

Five masks change, the fewest that the change can cost. The sign-off's ``[frozen]`` table
holds the same eight layers and passes (16 of 16 items).

Sign-off
--------

``signoff run signoff/peafowl_chip_eco2.toml --record -j 4`` in clean run ``j``, from 07:22 (5,631 s),
beside the own checks that read the layout:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  placement    3 of 3 items passed, 162 s
    PASS  crossings    16 of 16 items passed, 175 s
    PASS  frozen       16 of 16 items passed, 225 s
    PASS  grid         11 of 11 items passed, 553 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  bench        17 of 17 items passed, 855 s
    PASS  parasitics   3 of 3 items passed, 860 s
    OPEN  electrical   16 of 28 items passed, 1036 s
    PASS  power        5 of 5 items passed, 1136 s
    PASS  slack        63 of 63 items passed, 1143 s
    PASS  corners      15 of 15 items passed, 1209 s
    PASS  clocks       21 of 21 items passed, 1210 s
    PASS  constrained  26 of 26 items passed, 1210 s
    PASS  exceptions   3 of 3 items passed, 1211 s
    PASS  sdc          31 of 31 items passed, 1212 s
    PASS  routing      6 of 6 items passed, 1236 s
    PASS  coverage     3 of 3 items passed, 1256 s
    PASS  ir           2 of 2 items passed, 1276 s
    PASS  lvs          26 of 26 items passed, 2889 s
    PASS  macros       19 of 19 items passed, 2962 s
    PASS  gatesim      24 of 24 items passed, 4106 s
    PASS  rtl          6 of 6 items passed, 4218 s
    PASS  mutants      2 of 2 items passed, 4638 s
    PASS  drc          3 of 3 items passed, 5619 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN peafowl_chip_eco2 (not signed off): 29 passed; open: electrical; not applicable: lock, rebuilt, faults, record

The lock check had nothing to compare in the clone; in the working tree it passes
(``signoff run signoff/peafowl_chip_eco2.toml --only lock``, 1 of 1). The electrical items
that stay open are the two pad rows of ``signoff/pending``, as at release 1.2: the 12
failing items are the pad pins' capacitance and the bond pads' slew. Setup slack is
+1.098 ns and hold slack +0.073 ns, as at release 1.2. The run wrote the level's first
figures to runs/signoff.csv (``ECO2_RECORD=1``), so its ``record`` is not applicable and
later runs are compared with them. Trial ``z``'s sign-off of the same database, at six
threads without ``--record``, gave the same items, with ``record`` failing for want of that
row.

Own checks
----------

``scripts/eco2_checks.sh`` on clean run ``j``'s changed top and its sign-off run: 16 of 16
steps pass, 12 that read the layout beside the sign-off and 4 that read the sign-off run
after it.

::

    pass  eco2-sources  0 s
    pass  pad-order  14 s
    pass  flat-timing  69 s
    pass  tail-hold  18 s
    pass  clock-tree  58 s
    pass  macro-clock-drivers  3 s
    pass  io-budget  43 s
    pass  irq-pin  16 s
    pass  masks  96 s
    pass  scan-sim  68 s
    pass  reset-x  2 s
    pass  strict-antenna  2560 s (0 markers)
    pass  flat-compare  60 s (17 ps, 0 of 120 over 50 ps)
    pass  strap-em  45 s (587,205 segments, none over)
    pass  core-electrical  1 s
    pass  ir-sum  0 s (0.770% and 0.559%)

Before and after
----------------

Release 1.2 from clean run ``i`` (clean run ``j`` rebuilt its database byte for byte);
release 1.3 from clean run ``j`` (``scripts/eco2_checks.sh`` and the change's sign-off), with
trial ``y``'s figure in brackets where it differs.

==========================================  ===============  ===============
figure                                      release 1.2      release 1.3
==========================================  ===============  ===============
flat skew over every sink, slow / fast      0.497 / 0.275    0.497 / 0.275 ns
flat insertion, slow (func)                 2.740 ns         2.740 ns
worst clock pin slew at the top, slow       0.153 ns         0.153 ns
slices' clock pins apart, slow / fast       15 / 1 ps        15 / 1 ps
flat hold, worst (func and test modes)      +0.073 ns        +0.073 ns
tail hold paths at fast                     n/a              +0.310 / +0.373 ns
                                                             (+0.290 / +0.344)
irq budget margin, slow (12 ns)             2.844 ns         2.839 ns (2.829)
pkt_det rise at the pin, slow (max)         8.071 ns         8.091 ns (8.082)
irq pulse at the pin, slow, IRQ_LOW = 0     168.4 ns         168.4 ns
irq pulse at the pin, slow, IRQ_LOW = 1     169.2 ns         169.2 ns
pkt_det pulse at the pin, slow / fast       158.9 / 159.3    168.9 / 169.3 ns
==========================================  ===============  ===============

The tail sits on the ``pkt_det`` register's own leaf, so neither skew nor insertion moves;
the leaf's added load, its branch included, makes the register's edge, and so
``pkt_det``'s pad edges, 20 ps later at slow (11 ps in trial ``y``, whose leaf was routed
again in full).

Scan
----

The tail flop is off the chains (scan input and enable stay on their tie cells): in shift
it loads functional data, and it is neither controllable nor observable from the tester.
The chains and their lengths are as in release 1.2 (``scan-sim``: 8 of 8 shift). Capture
responses differ from release 1.2 at the ``pkt_det`` register, whose next state has the
tail term, and at read data bits 0 and 1 at ``ID``. The faults lost to scan test are those
on the tail flop and on the gates that feed only it (``spare51_inv0``, and ``spare51_nor0``
at its output to the tail); the tail's inverse and the ``a21o`` reach the ``pkt_det``
register, which is on a chain, but only with the tail's state that shift leaves behind.

Open
----

- The two pad rows of ``signoff/pending`` under ``peafowl_chip_eco2``, with the same
  reasons as at releases 1.1 and 1.2; ``gold_polynomials``.

Hand-off
--------

``make handoff RELEASE=1.3`` wrote 26 files in ``build/handoff_1.3`` of clean run ``j`` (the
same set as release 1.2's), with the timing summary
(runs/2026-12-26_timing_summary_1_3.rst, from clean run ``j``). In trial ``y`` its first
invocation stopped: the timing summary
took the judged top database by path (``base`` or ``eco``), so it found none among the
1.3 run's inputs. It now takes the database that the run's configuration names, as
``scripts/flat_compare.py`` does, and stops on a copy of the run's report without it. The
same path rule had named release 1.1's database (``eco/6_final.odb``, 4a50d1e8) as the one
judged in release 1.2's timing summary (runs/2026-12-26_timing_summary_1_2.rst, hand-off
1.2), where the run judged ``eco1/6_final.odb`` (6050a27b); its figures are the 1.2 run's,
and the file is left as it was written.

Unchecked
---------

- The clock leaf rule's second branch (another leaf within 50 ps and 300 um) was not used,
  so it has run only as code that found the own leaf first.
- A net is still tapped only if its released wiring lies below Metal4, the rule of the
  method that routed tapped nets in full. The branch method needs only a Metal2 or Metal3
  segment near the new pin, so the rule may keep out a nearer net (here the reset leaf
  ``net9777``, driver 182 um away); it was left as it was so that the tap choices stayed.
- The anchor's zone of 1.5 um and piece of up to 2 um are the first values that routed
  clean; no other values were tried.
