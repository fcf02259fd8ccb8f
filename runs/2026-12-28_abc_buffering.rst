Top synthesis: abc's buffering after the sign trial's multiplier
================================================================

Clean run ``m`` (commit d9193c4) left the flat starting utilization at 54.59% against the
requirements' 52% (the project's check allows one point either way), on the die that
release 2.0 keeps. The top's synthesized cells had grown from about 334,700 um2 at the
release 2.0 base to 455,772 um2. We took the growth apart by synthesizing the top alone
(``make -C /opt/orfs/flow ... synth`` with the top's config.mk and run ``m``'s slice views,
a scratch work folder per variant) and reading each ``synth_stat.txt``.

Cause
-----

The flow's mapping (OpenROAD-flow-scripts' ``abc_area.script``: ``map -B 0.9``, then
``buffer -c``, ``upsize -c`` and ``dnsize -c``) reacted to the sign trial's 16 x 16
multiplier (``rtl/symbol_accumulator.sv``, ``product <= factor_x * factor_y``). Its path
became abc's longest, and abc then buffered and sized up logic all over the top, in units
that the mends did not touch (aligner, derotator, code generators, peak sorter). The
buffer count went from 1,891 at the release 2.0 base to 7,471. The same synthesis with the
product replaced by an XOR of the two factors, as a probe only, gave 2,218 buffers. The
abc delay target does not steer it: ``-D 30000`` gave a netlist identical to ``-D 10000``.

======================================================  =============  ======  =======  ==========
top synthesis (flat, slices as black boxes)             cells (um2)    cells   buffers  flat util.
======================================================  =============  ======  =======  ==========
release 2.0 base (149ca25), flow's mapping              about 334,700  23,197  1,891    51.54%
window queue, fill and restart mends only, flow's map.  360,500        24,900  1,992    52.19%
head (d9193c4 RTL), flow's mapping                      455,772        33,898  7,471    54.59%
head, flow's mapping, product as XOR (probe)            388,057        26,805  2,218    52.88%
head, flow's mapping, Yosys ``-booth``                  396,187        27,468  2,288    53.09%
head, area mapping (``common/synth_area_map.tcl``)      377,954        21,912  0        52.63%
head, area mapping and ``-booth``                       367,352        20,797  0        52.36%
head, delay mapping without abc's buffering and sizing  390,314        26,423  0        52.94%
======================================================  =============  ======  =======  ==========

Flat utilization is ``scripts/flat_utilization.py`` over each top synthesis with run
``m``'s slice synthesis and floorplan, except in the first row, whose area and
utilization are clean run ``l``'s. The second row is trial run ``n``'s synthesis.

Fixes
-----

The top first mapped for area, as the slice has since release 1.1 (commit 08069fb). abc's
own script for a Liberty maps without a delay target and adds no buffers; repair after
placement sizes and buffers the paths that need it. The earlier comparison of the two
mappings on the top (run record Cell count, attempt 2) had met sign-off setup with it.
Booth encoding was not taken: it saves another 0.27 point, but the equivalence check would
then have to prove a Booth multiplier against the RTL's product.

Run ``q`` built the top from that synthesis. Global routing first stopped at 43 overflows
in the channels beside the slices (commit e60c016 gives the top's global routing more of
Metal2), and the routed top then reached the ECO 1.03 ns short of setup at
``u_aligner.zq[41]``. The path runs from ``u_aligner.product[0]`` through 45 cells, and
placement had put its cells south of slice 0 (y about 1,020 um), north of it (y about
1,850 um) and west of it (x about 368 um), so it crossed the slice twice on wires of up to
0.35 pF. The ECO's setup repair brought it to -0.178 ns and stopped (RSZ-0062)::

        0* |  ...  |   -1.031 |  -7.2 |  -7.8 |  14 | u_core.u_despreader.u_aligner.zq\[41\]$_DFFE_PN0P_/D
     final |  ...  |   -0.178 |  -0.5 |  -0.7 |   6 | u_core.u_despreader.u_aligner.zi\[39\]$_DFFE_PN0P_/D

The top now keeps abc's delay mapping (``map -B 0.9``, as in the flow's script) and drops
only the buffering and sizing that follow it (commit 48f2e04, ``flow/peafowl_chip/synth_map.tcl``
and ``abc_map.script``). The flow removes abc's buffers at the floorplan anyway, and repair
after placement sizes on the routed wires. That gives 390,314 um2 and 52.94%, inside the
band by 0.06 point. Whether the aligner's adder now stays on one side of the slice is for
the run built from it (its run record).
