Release 1.3 change
==================

Release 1.3 holds ``pkt_det`` one cycle past its 16-cycle count by a hold-tail register of
its own, and ``ID`` reads 0x50460102. The RTL change is ``eco/rtl_1.3.patch``, applied on
top of release 1.2's patches. The layout change is made on release 1.2's final top from the
spare cells, by ``flow/peafowl_chip/eco2_change.tcl`` with ``eco2_route.tcl`` and
``eco2_check.tcl`` (``make eco2-layout``). The figures are from trial ``y``: the change's
scripts of commit 72aa3d0, run at eight threads on clean run ``i``'s databases of releases
1.1 and 1.2, which ``eco/release_1.2.record`` was written from. The clean run of release
1.3 is not in this record.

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
extraction, ``tail-hold`` in ``scripts/eco2_checks.sh``):

=====================================  ===========================  ===========
path                                   before routing (estimated)   after
=====================================  ===========================  ===========
tail to ``pkt_det`` register, fast     0.316 ns                     0.290 ns
``pkt_det`` register to tail, fast     0.381 ns                     0.344 ns
=====================================  ===========================  ===========

Routing
-------

Every net whose connections change is routed again in full on Metal2 and Metal3: the new
nets, the nets that lost a pin, and the four tapped nets, which only gained one. Every other
net is held as special wiring with its own shapes while the router runs and gets its own
wire back afterwards, as in release 1.2. A net is tapped, and a leaf is joined, only if its
released wiring lies below Metal4, so no held layer is touched. The register's own reset net
had no room, and the nearest reset leaf with room (``net9777``, driver 182 um away) has a
Metal4 run, so the tail joined the next one, 221 um from its driver. ``eco2_check.tcl`` checks the written database in a session of its own and
compares every other net's wiring with release 1.2's, shape for shape.

::

    changed and new nets: 17, 4 of them tapped
      _05163_: 6 loads, tapped for spare51_nor0/A
      _05166_: 2 loads, tapped for spare51_inv0/A
      clknet_leaf_93_clk_ne_clk: 8 loads, tapped for spare51_sdff0/CLK
      net9798: 7 loads, tapped for spare51_sdff0/RESET_B
    held as special wiring: 28149 nets, 447952 shapes
    attempt 1: violations with changed nets: 0
    separate check: 17 changed nets, violations with changed nets: 0,
               antenna violations on changed nets: 0
    wiring: 28149 nets unchanged, 17 routed in full, 0 faults

The 17 nets are the five new nets of the tail and the ``ID`` gate's new output, the four
tie nets of cluster 51, the three nets whose register or gate pin moved (``_00286_``,
``_02113_``, ``_02114_``) and the four tapped nets.

A tapped net was meant to keep its wiring and gain a branch from its existing pin nearest
the new one. Two ways of doing that were run on this database and both left violations at
that pin, so the tapped nets are routed in full instead, which this release's requirements
do not allow (see Open):

- Neither router sees a net's own special wiring (global routing skips such a net, and the
  detailed router reads the special wiring of special nets only), so the tapped net's
  wiring was held on a stand-in special net while only the nearest pin and the new pin stayed
  on the net. The router took the released via on that pin for another net's and put its
  own via beside it: four Via1 cut shorts at sign-off's routing check, one on each tapped
  net, which the separate check then missed because it counted violations between two nets
  only. It now counts one within a single changed net too, and finds the four on that
  database.
- With the released vias and patches on that pin kept on the net itself, the router used
  them, but the merged wire left four Metal2 shorts within the tapped nets at the separate
  check, also after the router's repeated vias were left out of the branch.

.. image:: images/peafowl_chip_eco2_change.png
   :width: 600

The picture (``scripts/change_image.py`` on the final DEF, window 2,050 to 2,450 um by
1,750 to 2,150 um) shows every shape of the 17 routed nets over the cell outlines, colored
by layer. Cluster 51 is the group at the top, about 130 um north of the ``pkt_det``
register.

Masks
-----

``scripts/mask_diff.py`` against release 1.2's sealed GDS, as rebuilt in clean run ``i``
(equal to it by ``eco/release_1.2.record``). Layers not listed are unchanged, Metal4,
Via3 and everything above them among them (``MASKS PASS: held masks unchanged``):

::

    Metal1.drawing       8/0     4416               4416              changed
    Metal2.drawing       10/0    222885             222925            changed
    Metal2.filler        10/22   6                  6                 changed
    Via1.drawing         19/0    14232              14232             changed
    Via2.drawing         29/0    35309              35309             changed
    Metal3.drawing       30/0    106097             106128            changed
    Metal3.filler        30/22   6                  6                 changed
    Via3.drawing         49/0    18545              18545             unchanged
    Metal4.drawing       50/0    15721              15721             unchanged

    masks changed: Metal1, Metal2, Metal3, Via1, Via2

Five masks change, the fewest that the change can cost. The sign-off's ``[frozen]`` table
holds the same eight layers and passes (16 of 16 items).

Sign-off
--------

``signoff run signoff/peafowl_chip_eco2.toml -j 8`` on trial ``y``'s databases, in the
working tree at commit 2747312 with the bench patch that commit ec63558 adds:

::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    OPEN  electrical   16 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL peafowl_chip_eco2 (not signed off): 30 passed; failed: record; open: electrical

The electrical items that stay open are the two pad rows of ``signoff/pending``, the same
as at release 1.2. ``record`` fails because runs/signoff.csv has no row for the level yet:
the level's first figures are to come from its clean run (``ECO2_RECORD=1``), as release
1.2's came from clean run ``i``, so the trial's verdict is FAIL on that item alone. Setup
slack is +1.098 ns and hold slack +0.073 ns, as at release 1.2. The routing check found the
four Via1 cut shorts of the branch method on its layout, and none on this one. The bench
and gate simulation ran with the bench patch as it stood during the run; with the
committed patch ``signoff run --only lock,design,bench,gatesim`` gives bench 17 of 17 and
gatesim 24 of 24 (the RTL and both netlists).

Own checks
----------

``scripts/eco2_checks.sh`` on trial ``y``'s top and sign-off run: 16 of 16 steps pass.

::

    pass  pad-order  12 s           pass  irq-pin  15 s
    pass  flat-timing  65 s         pass  masks  95 s
    pass  tail-hold  18 s           pass  scan-sim  71 s
    pass  clock-tree  58 s          pass  reset-x  1 s
    pass  macro-clock-drivers  3 s  pass  strict-antenna  2719 s (0 markers)
    pass  io-budget  41 s           pass  flat-compare  65 s (17 ps, 0 of 120 over 50 ps)
    pass  eco2-sources  0 s         pass  strap-em  47 s (587,205 segments, none over)
    pass  core-electrical  0 s      pass  ir-sum  1 s (0.770% and 0.559%)

Before and after
----------------

Release 1.2 from clean run ``i``; release 1.3 from trial ``y`` (``scripts/eco2_checks.sh``
and the change's sign-off).

==========================================  ===============  ===============
figure                                      release 1.2      release 1.3
==========================================  ===============  ===============
flat skew over every sink, slow / fast      0.497 / 0.275    0.497 / 0.275 ns
flat insertion, slow (func)                 2.740 ns         2.740 ns
worst clock pin slew at the top, slow       0.153 ns         0.153 ns
slices' clock pins apart, slow / fast       15 / 1 ps        15 / 1 ps
flat hold, worst (func and test modes)      +0.073 ns        +0.073 ns
tail hold paths at fast                     n/a              +0.290 / +0.344 ns
irq budget margin, slow (12 ns)             2.844 ns         2.829 ns
pkt_det rise at the pin, slow (max)         8.071 ns         8.082 ns
irq pulse at the pin, slow, IRQ_LOW = 0     168.4 ns         168.4 ns
irq pulse at the pin, slow, IRQ_LOW = 1     169.2 ns         169.2 ns
pkt_det pulse at the pin, slow / fast       158.9 / 159.3    168.9 / 169.3 ns
==========================================  ===============  ===============

The tail sits on the ``pkt_det`` register's own leaf, so neither skew nor insertion moves;
the leaf's added load makes the register's edge, and so ``pkt_det``'s pad edges, 11 ps
later at slow.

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

- The four tapped nets are routed again in full on Metal2 and Metal3, where the release's
  requirements ask for their wiring to be kept and a branch added. Their released wiring
  lay on Metal2 and Metal3 alone, so no held mask moves, but their Metal2 and Metal3 shapes
  and their parasitics are new. The two branch methods above are kept out of the scripts.

Hand-off
--------

``make handoff RELEASE=1.3`` wrote 26 files in ``build/handoff_1.3`` from trial ``y`` (the
same set as release 1.2's), with the timing summary
(runs/2026-12-26_timing_summary_1_3.rst). Its first invocation stopped: the timing summary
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
- The trial's sign-off figures stand in ``build/signoff/peafowl_chip_eco2`` of that tree;
  the release's figures come from its clean run.
