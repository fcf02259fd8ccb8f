Antenna margin at standard-cell inputs
======================================

Finding
-------

In clean run ``f`` (commit af8b426, record Clean run f), ``make strict-antenna`` read the
sealed top with the kit's antenna deck, a diode counted only from the layer that joins it
(record Antenna rules of the sealed top, read strictly), and failed for the first time:

::

    marker Ant.b_Metal4: cumulative ratio 200.280356008 at polygon: (1639.905,758.45;1639.905,759.19;1640.035,759.19;1640.035,758.45)
    strict-antenna: FAIL: 12 markers

The 12 markers are the three input gates of ``place8285`` (``sg13g2_buf_4``, placement
repair, driving ``u_map2``'s ``A_ADDR[9]``) on Metal4 to TopMetal2. On run ``f``'s final
database, ``check_antennas -verbose`` reads that pin at 199.69 on Metal4 (partial 197.51)
against 200 and passes the net.

Cause
-----

The ECO gave diodes for the deck's stricter reading only to SRAM inputs, on the finding
that the deck reads standard cells' ratios at or under ``check_antennas``' own. Here it read
0.3% over it. On the same database, 17 pins read within 15% of the limit on some
layer and seven within 5% of it (199.69, 198.52, 194.37, 194.26, 193.58, 192.93 and
191.31), all on Metal3 or Metal4 with no diode yet. ``repair_antennas -ratio_margin 5`` on that routed database
found no violation, nor did ``-ratio_margin 50 -diode_only``: the margin did not reach the
routed nets there, so the ECO's own reader of the ratios takes the margin instead.

Fix
---

``flow/peafowl_chip/eco_timing.tcl``, at the step that reads ``check_antennas -verbose``
after the second reroute: besides every SRAM input at a cumulative ratio of 100 or more,
every other input pin at 190 or more (5% under the 200 that the check still holds it to,
about sixteen times the difference seen) gets an ``sg13g2_antennanp`` beside it
(``eco_margin_diode_N``), before the same detailed placement, reroute of the touched
nets and repair loop. Pins already over 200 at that point, which the loop would have
repaired after the reroute, get theirs at the same step.

Trial v
-------

The ECO of that commit on run ``f``'s routed top (a fresh clone, run ``f``'s ``build/``
copied, ``make chip-eco FLOW_THREADS=8`` with the base database held old, then ``make
chip-sealed``); 25 minutes for the ECO. Up to that step its log equals run ``f``'s (1,538
nets rerouted, then 321, 46 SRAM diodes). Then:

::

    antenna diodes at the SRAM inputs: 46
    antenna diodes at other pins within 5% of the limit: 12
    rerouting 255 nets after the SRAM diodes
    [INFO ANT-0002] Found 0 net violations.

Of the 12, three were already over 200 at that point (407.33, 393.24 and 359.22) and nine
lay between 191.31 and 199.96 (``place8285/A`` at 199.96). In run ``f`` the loop that
follows found five nets over the limit and repaired them in one round; here it found none.

Sign-off of trial ``v``'s databases (``--only slack,exceptions,placement,routing,power,size
--record``, four threads, 4 min; then ``--only electrical,clocks,antenna``): slack,
exceptions, placement, routing, power and size pass; clocks 21 of 21; antenna passes;
electrical open on the two pad rows only.

``make strict-antenna`` on trial ``v``'s sealed GDS (four threads, beside those runs):

::

    strict-antenna: deck ran 1836 s, exit 0
    strict-antenna: 31 antenna rules read
    strict-antenna: PASS, 0 markers

==============================  ===================  ===================
figure                          run f                trial v
==============================  ===================  ===================
strict deck: markers            12 (200.28)          0
margin diodes of the ECO        0                    12
SRAM input diodes of the ECO    46                   46
check_antennas after the ECO    0 nets               0 nets
top setup / hold                +1.103 / +0.073 ns   +1.098 / +0.073 ns
excepted endpoints              1,002                1,002
wire length                     2,197,190 um         2,197,050 um
cell area                       472,326 um2          472,343 um2
==============================  ===================  ===================

runs/signoff.csv holds trial ``v``'s figures of the top (the rows that the ``--record``
run above wrote): the ECO is the last stage that the change reaches, and runs repeat
exactly at a fixed thread count (run ``f`` equalled trial ``u``), so a clean run of this
commit should give them again.

After
-----

Clean run ``g`` of ``make signoff`` at commit 06195bc (record Clean run g) rebuilt the
ECO's final database byte for byte as trial ``v``'s. ``make strict-antenna`` on its sealed
GDS: **PASS, 0 markers** (2,135 s at four threads); sign-off's ``antenna`` and ``record``
pass, and the top is OPEN on the two pad rows alone.
