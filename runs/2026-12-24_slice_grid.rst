Slice power grid with Metal5 in the rows, and views at sign-off's RC corners
============================================================================

``search_slice`` has its own grid up to TopMetal1, where its supply pins are. The rails
on Metal1 reach TopMetal1 straps of 2.2 um (75.6 um pitch for each net) through via
stacks, and the store has Metal5 stripes of its own across its Metal4 supply pins. The
signed-off slice had no Metal5 over the rows. We put Metal5 stripes back over the rows,
rebuilt the slice with ``make slice-finish FLOW_THREADS=4``, signed it off, and changed ``make slice-abstract`` so that each timing view reads a SPEF at its own
RC corner.

Metal5 over the rows
--------------------

The earlier grid joined the rails to Metal5 stripes (``add_pdn_connect -layers {Metal1
Metal5}``) and stopped in channel repair. We reproduced it on the slice's
``2_3_floorplan_tapcell.odb`` with stripes like the store's (2.2 um at a 20 um pitch)::

    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (849.6000, 533.2000) on Metal1 for nets: VSS, VDD
    [WARNING PDN-0178] Remaining channel (732.9600, 533.2000) - (849.6000, 684.4000) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

Every rail under the rows was left without a via, and the store's halo, the offsets and
the pitch had nothing to do with it. In SG13G2 Metal5 runs horizontally like Metal1, so a
Metal5 stripe never crosses a rail. A rail that no stripe covers gets no via, and the
repair only adds more straps on Metal5, the lowest layer that Metal1 connects to, which
are parallel again. With the stripes laid exactly on rails, pdngen did connect them, but
with one unbroken stack of Via1 to Via4 along the whole rail (arrays of 839.52 x 0.44 um
with 2,047 cuts). That walls off Metal2 to Metal4 across the slice at every stripe, and the
rails between the stripes still had no via.

The rails therefore keep their stacks where they cross TopMetal1, and the Metal5 stripes
(2.2 um, 37.8 um pitch for each net, so one stripe every 18.9 um) join every TopMetal1
strap they cross. Each stripe sits in the middle of a row (offset 1.89 um, half a row). A
stripe centred 0.79 um from a rail covered part of it, which blocked that rail's stack and
left 36 channels. The pitch is an odd number of row pairs, so VDD and VSS stripes both
land mid-row. The store's own grid is unchanged. Metal5 over the rows ties the TopMetal1
straps together across the rows, but it carries no rail current and does not lower the
static drop.

Results
-------

The flow ran from synthesis, because every source had a newer time stamp than the old
results. Cell count and cell area came out as before (14,396 cells, 249,143 um2).
Global routing lost 12% of its Metal5 resource to the stripes and still had no
overflow::

    Metal5          117254          5725            4.88%             0 /  0 /  0

The whole sign-off run (``build/signoff/slice_m5``) ended ``SIGNOFF PASS search_slice: 30
passed; not applicable: frozen, rebuilt, levels, faults``. Its parasitics are extracted
afresh, at 1.12 and 0.88 times the nominal capacitance for the slow and fast corners.

=================================  ========================  ========================
figure                             without Metal5 in rows    Metal5 in rows
                                   (search_slice_confirm)    (slice_m5)
=================================  ========================  ========================
PDN connects in the core grid      Metal1-TopMetal1          Metal1-TopMetal1,
                                                             Metal5-TopMetal1
Metal5-TopMetal1 arrays, VDD/VSS   63 / 70                   225 / 235
global-route Metal5 resource       133,402                   117,254
global-route Metal5 usage          3.93%                     4.88%
global-route overflow              0                         0
router violations                  0                         0
signal wire, all / Metal5          520,957 / 37,408 um       520,834 / 40,487 um
setup, slow                        +1.398 ns                 +1.337 ns
hold, slow / fast                  +0.235 / +0.071 ns        +0.235 / +0.076 ns
static drop, VDD / VSS             0.92 / 1.09 mV            0.92 / 1.09 mV
ir_drop_pct (limit 1.0%)           0.09%                     0.09%
power on the workload              20.86 mW                  20.88 mW
drc, lvs, antenna                  pass                      pass
=================================  ========================  ========================

The setup path is the same in both runs, from ``lane_clear`` through its fanout buffers to
``g_lane[1].u_lane.hold[10]``. Its first nets routed a little longer (64 against 60 fF on
``fanout1022``), and it lost 61 ps. The abstract LEF came out the same as before, byte
for byte, so the top's floorplan is unaffected.

Sign-off feeds each net over its 11 TopMetal1 pin shapes, so the drop it reports is the
drop along the rails between stacks, and the width and pitch of the Metal5 stripes do not
enter it. The figure stays at 0.09% against the 1.0% limit of the slice.

Views at sign-off's RC corners
------------------------------

``make slice-abstract`` runs ``scripts/slice_extract.tcl`` on the routed stage. It
extracts with the platform's rule file and writes the nominal SPEF, then two copies whose
``*C_UNIT`` is 1.12 and 0.88 pF. The slow view reads the first, the fast view the second
and the typical view the nominal one, each in its own session. The three SPEFs matched
sign-off's own ``parasitics/*.spef`` of ``slice_m5`` byte for byte, apart from the date
line. The views put the wire inside an output's net into the pin's capacitance, which
now follows the corner (0.0703, 0.0628 and 0.0552 pF on ``code_out`` at slow, typical and
fast). With 20 fF outside, the rising arc from ``clk`` to ``code_out`` reads 2.504, 1.562
and 1.028 ns. The old views, all from the nominal SPEF of the earlier layout, read 2.372,
1.525 and 1.036 ns.

To compare a view with sign-off, we timed the flat slice in a session with sign-off's
libraries, the same database and SPEF and the committed SDC. It gave sign-off's port
slacks to the fourth decimal (``code_out`` +4.2126 ns against sign-off's +4.212582 at
slow, +0.4007 against +0.400676 for hold at fast). From those paths we took out the clock
port's driver (0.178 ns at slow, 0.067 ns at fast) and the input delays, which gives each
figure at the slice's pin. Each view was then timed in a small wrapper, as the top times
it: propagated clock, the top's 5% derates, 0.3 and 0.05 ns uncertainty, 20 fF on the
outputs and the inputs arriving with the clock edge at the pin.

===========================================  ====================  ====================
figure at the slice's pin (ns)               before: sign-off /    after: sign-off /
                                             view, nominal RC      view, own RC corner
===========================================  ====================  ====================
slow, ``clk`` to ``code_out``                2.636 / 2.490         2.680 / 2.629
slow, ``clk`` to ``pwr_valid``               2.218 / 2.085         2.219 / 2.167
slow, ``clk`` to ``pwr_value[0]``            1.877 / 1.785         1.880 / 1.832
slow, setup slack of ``code_in``             9.703 / 9.741         9.703 / 9.767
slow, setup slack of ``seq_sample_i[0]``     9.529 / 9.590         9.518 / 9.587
fast, ``clk`` to ``code_out``                0.915 / 0.940         0.928 / 0.934
fast, ``clk`` to ``pwr_value[0]``            0.718 / 0.730         0.722 / 0.729
fast, hold slack of ``code_in``              -0.205 / -0.177       -0.208 / -0.181
fast, hold slack of ``seq_sample_i[0]``      -0.150 / -0.115       -0.149 / -0.121
===========================================  ====================  ====================

With its own RC corner, the slow view's clock-to-output arcs come within 48 to 52 ps of
sign-off's, against 92 to 146 ps before. That rest is about what the first clock buffer
loses in sign-off to the 0.21 ns edge of the port's ``sg13g2_buf_4`` driver, and a view
whose arcs don't depend on the clock's edge can't carry it. At the fast corner the outputs
agree within 7 ps and the input hold within 28 ps, the view being optimistic by that much.
The slow view's input setup is 64 to 69 ps optimistic.

What failed or went unchecked
-----------------------------

- The chain from Metal1 through Metal5 to TopMetal1 can't be built in this kit, as
  described above. Metal5 over the rows joins only TopMetal1, so the drop is the same as
  without it.
- Sign-off feeds the grid over all its TopMetal1 pins. The top reaches them only where
  its TopMetal2 straps cross, and that feed was not modelled.
- DRC ran without the density rules, and the slice's Metal5 lies far below the kit's
  minimum density of 35%.
- ``write_timing_model`` reads its own arcs low. Without derates, its ``clk`` to
  ``code_out`` arc at the slow corner gives 2.504 ns at the top, while the path in the
  session that wrote it arrives at 2.632 ns. The top's 5% derate makes up for most of it. We did not
  find the cause.
- The top was not rerun on the new views.
