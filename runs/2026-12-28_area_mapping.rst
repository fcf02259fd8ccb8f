Top synthesis: area mapping after the sign trial's multiplier
=============================================================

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
======================================================  =============  ======  =======  ==========

Flat utilization is ``scripts/flat_utilization.py`` over each top synthesis with run
``m``'s slice synthesis and floorplan, except in the first row, whose area and utilization are clean run ``l``'s.
The second row is trial run ``n``'s synthesis.

Fix
---

The top now maps for area, as the slice has since release 1.1 (commit 08069fb). abc's own
script for a Liberty maps without a delay target and adds no buffers; repair after
placement sizes and buffers the paths that need it. The earlier comparison of the two
mappings on the top (run record Cell count, attempt 2) met sign-off setup with the area
mapping and was set aside only because the smaller cells left the core at 50.90%. Booth
encoding was not taken: it saves another 0.27 point, but the equivalence check would then
have to prove a Booth multiplier against the RTL's product, which it has not been asked
to do so far.

Not checked here: timing, placement and routing of the area-mapped top, which clean run
``q`` covers (its run record).
