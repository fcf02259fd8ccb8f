Release 1.2 change
==================

Release 1.2 adds ``IRQ_LOW`` (``IRQ_ENABLE`` bit 8), the irq pin level applied only while
irq is idle, one more cycle of irq hold, and the metal revision in ``ID`` (0x50460101).
The RTL and bench changes are patches in ``eco/``. The layout change is made on release
1.1's final top from the spare cells, by ``flow/peafowl_chip/eco1_change.tcl`` with
``eco1_route.tcl`` and ``eco1_check.tcl`` (``make eco1-layout``). The figures are from
clean run ``i`` (record Clean run i) unless a line names trial ``x``, the working-tree
runs of the same scripts on clean run ``g``'s databases at eight threads.

Logic
-----

The patched RTL, synthesized with the flow's settings (``make eco1-reference``), is the
reference for equivalence. In the netlist the change is:

- ``IRQ_LOW``: a spare flop loaded from ``wr_data[8]`` through a spare ``mux2`` whose
  select is the released write enable of ``IRQ_ENABLE`` (active low).
- Read data: ``rd_data[8]`` takes ``D | (IRQ_LOW & read of IRQ_ENABLE)`` and ``rd_data[0]``
  takes ``D | read of ID`` through spare ``a21o`` cells, where a read loads ``rd_data``
  when ``rd_req`` is set and no symbol word arrives (a spare ``nor2``).
- Hold tail: a spare flop set while irq is high with its count at 0, and the irq
  register's next state ``D | (irq & count zero & !tail)``, so irq stays one cycle longer.
- Pin: a spare flop takes ``IRQ_LOW`` while irq is low now and at the next edge (a spare
  ``nor2`` and ``mux2``), and a spare ``xor2`` between the irq register and the pad's
  released buffer gives the pin its level. The pad's own net keeps its wiring.
- ``IRQ_LOW`` reaches irq_ctrl, about 1.2 mm away, through two spare ``buf_2``.

``scripts/eco1_nets.py`` finds the nets that the change taps by function on release
1.1's final netlist: it simulates the netlist over all 65,536 SPI addresses, twice with
random register states and once with the SPI strobes set, and lists the nets that match
each function, logic roots first. The Tcl script takes the first with room under the
fanout limit of 8 and no wiring on Metal5 or above.

Spare cells
-----------

Of 636 free spare cells, 152 had an output pin that released Metal2 wiring covers (no
place for a via 0.21 um clear of other nets along the pin) and were passed over. A gate
is the free cell of its kind nearest the pins it joins; a flop is the one nearest its
logic, with a quarter of the distance to its clock leaf added. From ``5_eco1_change.txt``:

::

    tap write_irq_enable_n: _11263_ (1 loads, Metal2)
    spare spare40_mux0       sg13g2_mux2_1      cluster 40    97.2 um from its logic  IRQ_LOW load
    spare spare40_sdff1      sg13g2_sdfrbpq_1   cluster 40     8.3 um from its logic  IRQ_LOW (u_reg_file.irq_low)
    spare spare50_sdff1      sg13g2_sdfrbpq_1   cluster 50    80.3 um from its logic  applied IRQ_LOW (u_irq_ctrl.irq_low_applied)
    spare spare41_sdff0      sg13g2_sdfrbpq_1   cluster 41   281.3 um from its logic  hold tail (u_irq_ctrl.irq_tail)
    tap rd_req_n: _05412_ (3 loads, Metal2, Metal3, Metal4)
    tap sym_rd_valid: u_core.sym_rd_valid (7 loads, Metal2, Metal3)
    spare spare34_nor1       sg13g2_nor2_1      cluster 34    80.7 um from its logic  rd_req and no symbol word
    tap sel4: _14437_ (4 loads, Metal2, Metal3, Metal4)
    spare spare39_nand1      sg13g2_nand2_1     cluster 39    65.5 um from its logic  read of IRQ_ENABLE, inverted
    spare spare39_inv1       sg13g2_inv_1       cluster 39    23.5 um from its logic  read of IRQ_ENABLE
    spare spare39_andor0     sg13g2_a21o_1      cluster 39   105.5 um from its logic  read data bit 8
    tap addr_15_2_zero: _11312_ (2 loads, Metal2, Metal3)
    tap addr_1_0_zero: _11230_ (1 loads, Metal2, Metal3)
    spare spare40_nand1      sg13g2_nand2_1     cluster 40   152.8 um from its logic  address 0x0000, inverted
    spare spare40_inv1       sg13g2_inv_1       cluster 40    12.2 um from its logic  address 0x0000
    spare spare33_andor0     sg13g2_a21o_1      cluster 33   105.8 um from its logic  read data bit 0
    spare spare50_nor1       sg13g2_nor2_1      cluster 50    65.7 um from its logic  irq_hold[3:2] zero
    spare spare50_nand1      sg13g2_nand2_1     cluster 50    73.5 um from its logic  irq_hold nonzero
    tap hold_1_0_zero: _05157_ (1 loads, Metal2, Metal3)
    spare spare50_nor0       sg13g2_nor2_1      cluster 50    78.2 um from its logic  hold tail next
    tap irq_n: _13718_ (3 loads, Metal2, Metal3)
    spare spare50_inv0       sg13g2_inv_1       cluster 50    68.8 um from its logic  hold tail inverted
    spare spare50_andor0     sg13g2_a21o_1      cluster 50    68.7 um from its logic  irq next
    spare spare51_nor1       sg13g2_nor2_1      cluster 51   250.1 um from its logic  irq idle
    spare spare50_mux0       sg13g2_mux2_1      cluster 50    78.5 um from its logic  applied IRQ_LOW load
    spare spare50_xor0       sg13g2_xor2_1      cluster 50    66.6 um from its logic  irq pin
    spare spare40_buf0       sg13g2_buf_2       cluster 40   309.2 um from its logic  IRQ_LOW repeater 1 of 2
    spare spare49_buf0       sg13g2_buf_2       cluster 49   184.8 um from its logic  IRQ_LOW repeater 2 of 2

Clock and reset
---------------

Each new flop joins a core_clk leaf of registers alone (no SRAM or slice clock pin) with
room under the fanout limit of 8 and an arrival within 150 ps of the irq register's
(2.753 ns at slow). The leaves near the irq register carry eight registers already, so
the nearest with room are 185 to 893 um from their drivers. Resets join the nearest leaf
of the core reset tree with room. Scan input and scan enable of the new flops stay on
their tie cells, so the eight chains keep their lengths (``scan-sim``: 8 of 8).

::

    irq register clock arrival 2.753 ns (slow, max)
    clock spare40_sdff1      on clknet_leaf_149_clk_se_clk_regs  6 loads before, arrival 2.618 ns, driver 185.0 um away
    clock spare50_sdff1      on clknet_leaf_108_clk_ne_clk       7 loads before, arrival 2.789 ns, driver 523.4 um away
    clock spare41_sdff0      on clknet_leaf_51_clk_nw_clk        7 loads before, arrival 2.640 ns, driver 893.1 um away
    core reset tree from u_core.core_rst_n: 91 nets, 90 with registers
    reset spare40_sdff1      on net9833      7 loads before, driver 44.8 um away
    reset spare50_sdff1      on net9774      4 loads before, driver 47.3 um away
    reset spare41_sdff0      on net9782      7 loads before, driver 19.6 um away

Routing
-------

Only the changed and new nets are routed, on Metal2 and Metal3. Every other net is held
as special wiring with its own shapes while the router runs and gets its own wire back
afterwards. The router checks the held wiring with fewer rules than routed nets, and in
the session that routed the change it checks from its own copy of the design, so
``eco1_check.tcl`` runs its checker again in a session of its own on the written
database, over every changed net and 3 um around it, and runs ``check_antennas`` on each.
A violation names the held net for the next attempt, which routes it again too (below
Metal5). In clean run ``i``:

::

    changed and new nets: 58
    attempt 1: violations with changed nets: 5, neighbours in them: u_core.gpio_oe_reg\[0\],
               u_core.pwr1_value\[4\], _11301_, _11153_
    attempt 2: violations with changed nets: 1, neighbours in them: net8527
    attempt 3: pin access patches read: 50221 on 19434 nets
               held as special wiring: 28098 nets, 446394 shapes
               violations with changed nets: 0
    separate check: 63 changed nets, violations with changed nets: 0,
               antenna violations on changed nets: 0, clean

So 63 nets were routed: the 58 whose connections changed (new nets, tapped nets, the
three clock leaves and three reset leaves that gained a flop, the three flops' old input
nets, the pad buffer's input and the spare clusters' tie nets, which lost pins) and five
neighbours. Every other net keeps its wiring.

Four faults of the method came out on the way, each fixed before clean run ``i``'s last
invocation of the change:

- The router passed six Metal2 spacing violations against held nets that sign-off's
  routing check found (trial ``x``), hence the separate check. Routing the changed nets at
  twice the spacing left 94 violations that the router could not clear and was dropped.
- A net taken up to Metal4 and down again 1 mm from its driver left ``spare50_inv0/A`` at
  an antenna ratio of 216.9 on Metal3 (trial ``x``), hence Metal2 and Metal3 only.
- The rectangles that the router adds at pin access are part of a net's wire but not of
  its paths' shapes, so the held wiring first left them out and the router ran changed
  nets over them (16 violations at the separate check); they are read back from the
  block's DEF.
- Gates placed at one point per group left unit-drive spare cells with nets up to 1 mm
  long: 28 core pins over the 1.0 ns transition limit at slow (up to 2.68 ns at
  ``spare26_sdff0/D``) in the third invocation's layout in run ``i``. Sign-off held them open under the
  pad rows of ``signoff/pending``, which cover each electrical item of a mode and corner
  as a whole. Gates now stand nearest the pins they join, the XOR went ahead of the pad's
  buffer and ``IRQ_LOW`` got two repeaters; the own check ``core-electrical`` now fails on
  any such pin (32 on that layout's trial, 0 now).

Masks
-----

``scripts/mask_diff.py`` against release 1.1's sealed GDS, as rebuilt in run ``i`` (equal
to clean run ``g``'s by the release record). Layers not listed are unchanged (48 layer and
datatype pairs, Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 among them):

::

    ===================  ======  =================  ================  =========
    layer                GDS     own shapes before  own shapes after  state
    ===================  ======  =================  ================  =========
    Metal1.drawing       8/0     4416               4416              changed
    Metal2.drawing       10/0    222541             222885            changed
    Metal2.filler        10/22   6                  6                 changed
    Via1.drawing         19/0    14232              14232             changed
    Via2.drawing         29/0    35309              35309             changed
    Metal3.drawing       30/0    105866             106097            changed
    Metal3.filler        30/22   6                  6                 changed
    Via3.drawing         49/0    18545              18545             changed
    Metal4.drawing       50/0    15733              15721             changed
    Metal4.filler        50/22   6                  6                 changed
    ===================  ======  =================  ================  =========
    
    masks changed: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
    

Fill is drawn again by the same script on the sealed GDS. On every layer whose wiring did
not change it comes out identical, so only the fill of Metal2 to Metal4 differs.

Before and after
----------------

Release 1.1 from clean run ``g``; release 1.2 from clean run ``i`` (sign-off, and the own
checks in ``scripts/eco1_checks.sh``).

==========================================  ===============  ===============
figure                                      release 1.1      release 1.2
==========================================  ===============  ===============
setup slack, sign-off (slow)                +1.098 ns        +1.098 ns
hold slack, sign-off (worst)                +0.073 ns        +0.073 ns
flat skew over every sink, slow / fast      0.454 / 0.275    0.497 / 0.275 ns
flat insertion, slow (func)                 2.695 ns         2.740 ns
worst clock pin slew at the top, slow       n/a              0.153 ns
slices' clock pins apart, slow / fast       15 / 1 ps        15 / 1 ps
irq valid after core_clk pin, slow (max)    8.195 ns         8.856 ns
irq budget margin, slow (12 ns)             3.505 ns         2.844 ns
irq pulse at the pin, slow, IRQ_LOW = 0     158.9 ns         168.4 ns
irq pulse at the pin, slow, IRQ_LOW = 1     n/a              169.2 ns
pkt_det pulse at the pin, slow              158.9 ns         158.9 ns
==========================================  ===============  ===============

The skew grows by the new flops on leaves away from their drivers (the applied level's
flop is the latest sink at 2.740 ns, the hold tail's has the slowest clock edge). The irq
pin's path gains the XOR, so it is 0.66 ns later at slow and still 2.8 ns inside its
budget. ``pkt_det`` is unchanged by release 1.2 and stays 1.1 ns short of 160 ns at the
pin at slow and 0.7 ns at fast; ``make eco1-irq-pin`` lists that as a miss and does not
judge it.

Scan
----

The new flops are off the chains: in shift they load functional data, and they are not
controllable or observable from the tester. Capture responses differ from release 1.1 at
the irq register (its next state has the hold tail), at read data bit 8 at
``IRQ_ENABLE`` and at bit 0 at ``ID``. The faults lost to scan test are those on the three
new flops and on the gates that feed only them (the ``IRQ_LOW`` load mux, the applied
level's mux and idle gate, the repeaters and the tail's gates); the rest of the change's
gates reach flops on the chains.

Unchecked
---------

- The bench checks at the pin that the irq register and the applied level never change
  at one edge; the same rule on the register names stands behind ``PEAFOWL_IRQ_PROBE``
  and was run only in a local build, before the patch's last edits. After this record,
  ``make eco1-irq-probe`` (``scripts/irq_probe.sh``, in CI) runs it on the released
  patch: on clean run i's sources it passed (``irq_low done at 14949.8 us``) and caught a
  copy with a weaker idle condition ("irq and irq_low_applied changed on one core edge",
  beside the pin check's own miss).
- The choice of spare cells and leaves was not tried against other weightings; the
  clock leaves of two new flops are 523 and 893 um from their drivers.
