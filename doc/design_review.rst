Design review
=============

The plan was reviewed against the requirements before the RTL was written,
and a second set of cases was worked through later. A third set came from the
first routed top and its sign-off. Each row gives the case that fails, its
severity, the fix now in the specification and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``) and are described in
the verification plan, Runs. A cover marked *open* has no passing test or run
yet, and stands in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - A residual offset of 488 Hz after derotation turns each 512 us fragment
       by 90 degrees, so four fragments added as they come sum to zero.
     - high
     - Two store halves (current fragment, running sum). Each fragment is
       rotated by the conjugate of its quantized inner product with the sum
       before it is added. 16-bit host frequency word.
     - ``test=residual``
   * - 2
     - A transmitter 40 ppm off walks the code 0.08 samples per fragment,
       half a chip in 25 fragments.
     - high
     - Early and late correlators one sample either side. The phase moves one
       sample after a fragment in which one beats the prompt. Tolerated offsets
       are stated in the specification (Clock offsets tolerated).
     - ``test=tracking`` (150 ppm, one step within the run)
   * - 3
     - The core needs 21 to 31 ns to take a written word, and a host may raise
       ``spi_cs_n`` 25 ns after the last edge. A toggle reset by ``spi_cs_n``
       loses the write or makes a second one.
     - high
     - Held words and toggles are reset by ``rst_n`` only.
     - ``test=spi`` (writes at several core phases)
   * - 4
     - After ``rst_n`` the SPI clock is idle, so a synchronized reset release
       eats the first two edges of a frame.
     - high
     - Asynchronous reset by ``rst_n`` or ``spi_cs_n`` high, released by
       ``spi_cs_n`` falling, with a minimum lead timed as recovery.
     - ``test=spi`` (first frame after ``rst_n`` and after ``spi_cs_n``);
       recovery timing *open*
   * - 5
     - A registered ``scan_en`` puts the slice two cycles out of step with the
       chains, and a registered reset asserts late or not at all.
     - high
     - ``scan_en``, ``test_mode`` and ``rst_n`` cross the slice boundary
       unregistered. ``scan_en`` is timed as a port in shift mode.
     - scan shift simulation and capture timing *open*
   * - 6
     - The gap from pass 23 to the next fragment's pass 0 is 208 cycles or
       more, so a turnaround counted across fragments fails 80. At 80 cycles a
       radio 2,500 ppm fast leaves almost no margin.
     - high
     - Turnaround counted from buffer read to lane inside a fragment, designed
       at 70. Swap-to-pass-0 bounded at 80 separately. RTL assertions and
       status registers.
     - ``test=workload`` (FIGURE pass_turnaround_cycles), ``test=fastclock``
   * - 7
     - A symbol can reach 718 x SF, so 16 bits overflow above SF 45.
     - medium
     - SF is a power of two from 2 to 512, with a host shift and saturation
       ahead of the store.
     - ``test=fullscale`` (SF 512, saturated)
   * - 8
     - At SF 1 the host needs 819 us to read 512 words, longer than a
       fragment.
     - medium
     - Combining over R_d fragments, result held until re-armed.
     - ``test=workload`` (burst read of the symbol window while the search
       runs)
   * - 9
     - SRAM inputs need about 1.0 ns of hold at the slow corner, plus skew:
       some 1,400 delay cells.
     - medium
     - SRAM clock pins tapped 0.3 to 0.5 ns ahead of the registers that feed
       them.
     - hold at both corners in the first routed run *open*
   * - 10
     - At 780 x 640 um the slice would start near 65% density and route badly
       up to Metal5 only.
     - medium
     - About 900 x 720 um, set from trial synthesis.
     - slice placement run (``runs/``)
   * - 11
     - InOut and TriOut tables end at 10 pF, and an InOut pad adds 0.27 pF of
       its own.
     - medium
     - MISO, IRQ and detect use Out16mA (tables to 15 pF). The InOut pad nets'
       load is read in the first placed run.
     - electrical check on every pad net: the Out16mA pads pass, the 13
       InOut pad pins read 10.28 pF against their tables' 10 pF (clean run r)
       *open*
   * - 12
     - The locked cell ceilings would pass a design twice the planned size.
     - medium
     - No change. The flat utilization script and the die outline at RTL
       freeze hold the size.
     - cell count at first synthesis (``runs/``)
   * - 13
     - A despreader that takes bin 5 as +9.8 kHz despreads 15.6 kHz off.
     - low
     - Bins are signed, -4 to 3.
     - ``test=workload`` (bin -3 despread), ``test=bins``
   * - 14
     - At R = 16 the power reaches 2^34, beyond a 4-bit shift.
     - low
     - 5-bit shift.
     - ``test=fullscale`` (R = 16, shift 17)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 15
     - With c0 = 0, SF = 16 and h = 32 the fragment starts halfway through a
       symbol. Counting symbols from the fragment's first sample mixes two
       symbols in every result, and alternating data give zero.
     - high
     - Symbols start where the code position, counted from c0, is a multiple
       of SF. The partial symbol and the derotation phase carry into the next
       fragment, and the first incomplete symbol of a window is zeroed.
     - ``test=symalign``
   * - 16
     - ``rst_n`` pulsed during a long read burst releases the SPI counter
       mid-frame, so the rest of the frame decodes as a new command.
     - high
     - A core flag that ``rst_n`` clears and a synchronized ``spi_cs_n`` high
       sets holds the SPI logic in reset until the next frame. Minimum
       ``spi_cs_n`` high time of 50 ns.
     - ``test=spi`` (``rst_n`` inside a burst)
   * - 17
     - One strong transmitter between two phases fills all four candidate
       entries with itself and its neighbours, and a second transmitter well
       above the threshold is never reported.
     - high
     - Per-phase reduction to the strongest bin, and entries kept at least 4
       phases apart (the larger one wins).
     - ``test=two_tx``
   * - 18
     - At R = 1 the list changes about every 21 us while the host reads it
       after the IRQ. A copy at window end can still mix two windows within
       one burst.
     - medium
     - Results copied to registers at window end with a window number, the
       copy deferred while a read burst is open.
     - ``test=spi`` (burst across a window end)
   * - 19
     - The slice's ``seq_power_shift`` port has 4 bits for a 5-bit shift, so
       a shift of 17 becomes 1 and nearly every power saturates at R = 16.
     - medium
     - ``seq_power_shift[4:0]``.
     - ``test=fullscale`` (shift 17)
   * - 20
     - A transmitter at +7.3 kHz is detected in bin -4, which also stands for
       -7.8 kHz. Despreading at the signed frequency leaves 15.1 kHz and about
       3% of the symbol amplitude.
     - medium
     - A sign trial on the first fragment: the despreader runs pass 2 at the
       bin's frequency and pass 3 15,625 Hz higher, keeps the stronger and
       reports the choice.
     - ``test=bins``

Layout closure
--------------

The figures in this table come from the top's routed base run (run record Top
clock tree and routing) and its first sign-off (run record First sign-off of
the top).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 21
     - The ``gpio`` pads had one core period from the ``core_clk`` pad, which
       the 2.4 ns clock tree and a pad at 10 pF missed by 0.29 ns. Clocking
       the output registers 0.45 ns early closed them but broke the port skew
       limit (0.534 ns against 0.5).
     - medium
     - ``GPIO_OUT`` and ``GPIO_OE`` change only on a register write, so the
       pads get two periods (valid within 20 ns). A testbench check guards the
       multicycle path.
     - the ``gpio`` pad check in every bench run; sign-off timing of the
       ``gpio`` ports pass (run f)
   * - 22
     - With the tester's minimum input delay taken as 0 against the
       ``core_clk`` pin, scan-in hold and ``rst_n`` removal missed by up to
       2.0 ns at the slow corner behind the 2.4 ns clock tree.
     - medium
     - The tester's timing is stated: every input changes 3 to 10 ns after
       the edge (interface, Test mode).
     - shift and capture hold at sign-off pass (run f, with hold also repaired
       in test mode)
   * - 23
     - In shift mode ``gpio[4]`` reached every register as an asynchronous
       crossing that no entry listed, and its one gate drove 3,368 flops.
     - high
     - Scan enable is timed as a tester input synchronous to ``core_clk`` in
       shift and capture. A flow step with ``test_mode`` free buffers its
       fanout.
     - crossings and shift timing pass at sign-off (run f); the scan enable
       tree meets fanout, slew and capacitance
   * - 24
     - A soft blockage lay over every gap up to 200 um between facing macros,
       the north channel included, so the map's bank pipelines were placed
       south of the slice row. A ``nand3_1`` drove 750 um of wire with a
       2.65 ns slew, -1.73 ns of setup at sign-off.
     - high
     - Blockages only between the SRAMs of a row, the slices one channel
       above the symbol store and 140 um apart, and a 1.0 ns maximum
       transition in the SDC.
     - top sign-off setup passes (run f, +0.350 ns at the slow corner)
   * - 25
     - The flow stitches each chain through the top's flops into a slice's
       ``scan_in`` after synthesis, so the final netlist drives the slices'
       scan inputs from top flops where the RTL drives them from ``smp_i``:
       equivalence and the RTL comparison differ at those eight macro inputs,
       and in operation the chain's last flop toggles a wire across the die.
     - low
     - Each slice scan input passes a kit AND gate with ``scan_en`` in the
       RTL, and the chain ends on the gate's A pin, so both read 0 with
       ``scan_en`` low.
     - equiv and rtl pass at sign-off (runs s1 and f)
   * - 26
     - The placer put 22 registers and three clock leaves in the 60 um of
       rows between the slices, whose vertical tracks carry ``u_map2``'s
       words; their leaf net was routed 3.3 mm around a slice, 0.46 ns late,
       which broke port skew, shift hold and the flat clock skew.
     - high
     - A soft placement blockage over the gap between the slices (floorplan
       script); the ECO's clock step also finds detoured clock nets.
     - flat clock skew 0.533 ns at slow (``make clock-tree``), port skew at
       sign-off pass (run f)
   * - 27
     - The supply straps from the pads took gaps up to 70 um wide, past the
       kit's 30 um without a slit, and their TopVia2 arrays overlapped (1,059
       deck markers). Splitting them in the ECO moved nine of the ten ``VDD``
       block pins off the pads (2.10% drop), and pdngen's own pad connections
       filled the gaps between stripes (2 markers).
     - medium
     - The strap script draws stripes of 22 to 28 um with their own arrays and
       a block pin over the pad each, removes pdngen's pad connections beside
       them, and stops on any supply shape outside the core over 30 um and on
       a broken grid.
     - drop on VDD 0.67%, deck markers 0 (run h)
   * - 28
     - The tree builder left a ``spi_sclk`` leaf buffer 800 um from its five
       registers, across the slice row (198 ps of clock slew at typical,
       limit 150).
     - low
     - Leaf buffers more than 150 um outside their loads' box move onto the
       load nearest their centre after the tree; the ECO's clock window takes
       the test-mode arrivals of every ``core_clk`` register, since those five
       registers became the latest sinks in shift.
     - clocks pass; flat clock skew 0.586 ns (func) and 0.590 ns
       (shift) at slow (run h)
   * - 29
     - The resizer's wire estimates read half the extracted load on nets
       around the slice row (0.18 against 0.40 pF), so about 150 core pins
       stayed over the 1.0 ns transition limit at maximum RC.
     - medium
     - The ECO resizes or buffers the drivers of nets over 0.85 ns (0.5 ns at
       a macro pin) on the extraction, once before the timing repair and once
       after the reroute on a fresh extraction, and repairs hold again there.
     - no core pin over its transition limit at sign-off (run h)
   * - 30
     - ``u_sym``'s data outputs each drive one register, some a few hundred
       microns from the macro: two pins drove 69.6 and 65.3 fF at sign-off
       against the SRAM Liberty's 64 fF at slow (run h), which repair on wire
       estimates leaves alone at a macro's pin.
     - low
     - The ECO reads every macro output's limit and load on the extraction,
       in both of its passes, and buffers the pin where the load is over 85%
       of the limit (six pins on the base extraction).
     - no SRAM pin over its capacitance limit (variant eco8, and the clean
       run r)
   * - 31
     - Six ``u_map2`` inputs read antenna ratios of 200.2 to 221.9 (limit
       200) in the kit's deck when a diode counts only from the layer that
       joins the net, while ``check_antennas`` read them at 158.9 to 197.8:
       the check takes the SRAM's own wiring from the LEF's partial areas,
       which are smaller than in the SRAM's GDS, and the drivers join these
       nets only from Metal4 or Metal5.
     - medium
     - The ECO puts an ``sg13g2_antennanp`` beside every SRAM input whose
       cumulative ratio reaches 100 on a layer that no diffusion joins yet
       (51 diodes), reroutes the touched nets and repairs antennas again;
       ``make strict-antenna`` runs the stricter deck on the sealed GDS in
       ``make signoff``.
     - stricter deck 0 markers, sign-off antenna and record pass (clean
       run c)
   * - 32
     - The requirements' estimate of about 30,000 standard cells stands
       against 41,463 logic cells measured over all levels at ``N_LANES`` 48,
       with the slice mapped for area.
     - low
     - The planned size is corrected to the measurement, 41,463 logic cells
       over all levels; the requirements' figure is kept as an estimate. The
       design is neither padded nor cut in function.
     - sign-off's ``levels`` check figure ``all_levels_cells`` (clean run c);
       ``scripts/cell_count_synth.sh``
   * - 33
     - Macro clock pins hung on long wires: ``u_slice1``'s clock pin on a
       ``buf_8`` 502 um away (0.206 ns of slew at slow), ``u_frag0``'s on one
       639 um away, and the two slices on different drivers arrived 63 ps
       apart at fast, so one timing view could not stand for both.
     - medium
     - The clock-tree stage drives every macro clock pin from a buffer just
       outside its keep-out (45 to 55 um): the slices from a ``buf_16`` each,
       fed over equal wires from one buffer midway between them, and each SRAM
       from a ``buf_8`` fed by a ``buf_8`` at its tree net. The ECO only
       resizes these buffers.
     - ``make clock-tree`` (slices within 20 ps and on the views' edge) and
       ``make macro-clock-drivers``; run records Macro clock drivers and
       Clean run d
   * - 34
     - The slice's views were written at a sharp clock edge and without the
       SDC's 5% derate, which flat timing applies inside the slice, and flat
       timing read the flow's SPEF while sign-off extracts with the kit's cut
       resistances: the two disagreed by up to 349 ps at the slice boundary.
     - medium
     - Views at the measured edge of the clock buffers, each input's setup
       and hold raised by what the derate takes inside the slice
       (``scripts/view_derate.tcl``, ``scripts/view_derate.py``), and the
       same extraction for views, ECO and flat timing. The data inputs' own
       edges (0.10 to 0.50 ns at slow) still moved the scalar constraints, up
       to 207 ps in clean run d; row 36 closes that.
     - ``make flat-compare``; ``tests/views/run.sh``; run records Slice
       views against flat timing and Clean run d
   * - 35
     - A change after release would need new cells placed and a full
       re-route, since the layout held no spare cells.
     - low
     - Spare-cell clusters at both levels at a 225 um pitch, derived from the
       250 um wire that the weakest spare output drives within the slew aim
       at slow, one cluster per 1,000 logic cells at least
       (specification, Spare cells).
     - ``make slice-check`` and ``make chip-check`` (count, mix, ties, open
       outputs, every free point within 250 um), ``tests/floorplan/run.sh``;
       run records Spare cells and Clean run d
   * - 36
     - The top drove the slices' data inputs over long wires, so they reached
       the slices' first cells with edges of 0.10 to 0.50 ns at slow, while
       the views state each input's setup and hold at one sharp edge: flat
       timing and the top's sign-off still disagreed by up to 207 ps.
     - medium
     - A ``buf_4`` beside each slice data input, placed by query after
       placement repair (``flow/peafowl_chip/input_beside.tcl``), and the
       views written at that buffer's edge (``SLICE_INPUT_SLEW_*``,
       specification, Levels).
     - ``make flat-compare``; ``make clock-tree`` (each input's driver, and
       its edge within 20 ps of the views'); run records Slice input
       buffers and Clean run f
   * - 37
     - The stricter antenna deck read 200.28 against 200 at the input of a
       placement-repair ``buf_4`` ahead of an SRAM address pin, where
       ``check_antennas`` read 199.69 and passed the net: for standard cells
       the deck can read a little over the flow's own check, and row 31's
       diodes covered only SRAM inputs.
     - low
     - The ECO puts an ``sg13g2_antennanp`` beside every other input pin
       whose cumulative ratio reaches 190 (5% under the limit) on a layer
       that no diffusion joins yet, at the same step as the SRAM diodes.
     - ``make strict-antenna`` (0 markers in trial v and clean run g); run
       records Antenna margin at standard-cell inputs and Clean run g

Release 1.2
-----------

Release 1.2 changes the function of the released part in the metal layers alone
(specification, IRQ and packet detect). These cases were worked through before
the change was made. The targets and scripts that these rows name
are in release 1.2's commit, 87f7499.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 38
     - A write of ``IRQ_LOW`` during an assertion shortens the pulse: the pin
       inverts at the write and stays low only until the hold ends, so both
       parts are under 16 cycles.
     - high
     - ``IRQ_LOW`` reads back as written but reaches the pin only while irq
       is idle (the irq register low and not rising at the next edge), so the
       pin follows a write within two cycles when idle and otherwise within
       two cycles of the release.
     - ``test=irq_low`` (a write landing in every cycle of an assertion and
       at its release, the pin's pulses measured in both settings);
       ``make eco1-irq-pin``
   * - 39
     - The new register's clock pin on the nearest leaf can break the fanout
       limit, can sit on an SRAM or slice clock driver tapped early (a hold
       risk into the irq register at fast), and moves the slew at the leaf's
       other sinks.
     - high
     - Each new register joins, by query, a core_clk leaf of registers alone
       with room under the fanout limit and an arrival within 150 ps of the
       irq register's (``flow/peafowl_chip/eco1_change.tcl``); skew,
       insertion and clock-path slew are measured again over every sink.
     - The change's sign-off (fanout, clocks, frozen) and ``make clock-tree``
       on the changed top (``scripts/eco1_checks.sh``); run record Release
       1.2 change
   * - 40
     - A ``[frozen]`` check against a rebuild passes while the metal masks no
       longer fit the released base layers, if the rebuild differs from what
       was released in one placement or buffer.
     - high
     - Before any change, the rebuilt release 1.1 of both levels is compared
       with ``eco/release_1.1.record`` (database sha256, per-layer GDS
       digests, tool versions, flow threads); a difference stops the build.
     - ``make eco1-check-release``, seen to stop on a database with one cell
       moved by one unit, and ``tests/release_record/run.sh``; run record
       Release comparison
   * - 41
     - A GDS is never equal byte for byte after a rebuild, because its header
       carries dates.
     - low
     - ``search_slice`` counts as unchanged when its final database is
       byte-equal and each GDS layer has the same geometry digest.
     - ``make eco1-check-release``; run record Release comparison
   * - 42
     - An active-low host sees an assertion at every reset, since ``rst_n``
       clears ``IRQ_LOW`` and the pin stays low until the host writes it
       again.
     - low
     - The reset value stays 0 for the parts in the field; the interface
       specification tells an active-low host to mask its input from before
       ``rst_n`` until it has written ``IRQ_LOW``.
     - ``test=irq_low`` (the host's sequence around ``rst_n``)
   * - 43
     - A 16-cycle hold counted at the register is shorter at the pin by the
       difference of the pad's edge delays: 158.9 ns at slow for a high pulse
       of release 1.1's ``irq``.
     - medium
     - The irq register is held 17 cycles. The hold is measured as a pulse
       width at the pin, in both settings at both corners, with the edge
       delays of the I/O budget sheet. ``pkt_det``, which release 1.2 leaves
       as it is, stays 0.7 to 1.1 ns short at the pin.
     - ``make eco1-irq-pin`` and its step in ``scripts/eco1_checks.sh``;
       ``tests/irq/run.sh``; ``pkt_det`` is *open* (a listed miss of that
       check)
   * - 44
     - Rerouting a changed net in full can move wiring on a held layer, and
       blocking those layers moves the whole net.
     - medium
     - Only the changed and new nets are routed, on Metal2 and Metal3 (a
       long net taken up to Metal4 broke the antenna rule, and no diode can be
       added), while every other net is held as special wiring and gets its
       own wire back. A changed net with wiring on Metal5 or above is never
       chosen. Where the router cannot reach a pin without moving a
       neighbour, a further attempt routes that neighbour too, still below
       Metal5.
     - ``[frozen]`` layers in the change's sign-off; ``scripts/mask_diff.py``
       against release 1.1's sealed GDS
   * - 45
     - Capture responses change although the chains do not: the new
       registers are off the chains and load functional data during shift.
     - low
     - The irq register, read data bit 8 at ``IRQ_ENABLE`` and bit 0 at
       ``ID`` are listed with the loss of coverage, and the release notes say
       that their capture responses differ from release 1.1.
     - ``make scan-sim`` on the changed top (8 chains, lengths as in release
       1.1); README, Release 1.2

Release 1.3
-----------

Release 1.3 is a second metal-only change, made on release 1.2 as a part in the field
would get it (specification, IRQ and packet detect). These cases were worked through
before the change was made. The figures come from clean run ``j``, which made release 1.3
(run records Release 1.3 change and Clean run j). The targets and scripts that these rows
name are in release 1.3's commit, 9e9de5d, from which ``make release-rebuild RELEASE=1.3``
rebuilds it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 46
     - The tail flop and the ``pkt_det`` register feed each other through one
       gate. A clock leaf accepted 150 ps early or late, plus up to 300 um of
       new branch on the tail alone, plus uncertainty and OCV on the unshared
       clock path, can exceed one clock-to-output and one gate at the fast
       corner, and the branch delay can take what is left under the skew
       limit.
     - high
     - The tail joins the ``pkt_det`` register's own leaf when it has room.
       Otherwise a ``core_clk`` register leaf with room, no macro or slice
       clock pin, a driver at most 300 um away and an arrival, with the
       branch's estimated delay, within 50 ps of the register's at slow and
       fast and that delay before the latest sink. Both hold paths are timed at
       fast before routing. Spare buffers are kept for hold repair. In clean
       run ``j`` the own leaf had room (7 loads, driver 128.6 um away): hold at
       fast 0.316 and 0.381 ns before routing (estimated), 0.310 and 0.373 ns
       after.
     - The change's sign-off (hold, clocks); ``tail-hold`` and
       ``clock-tree`` in ``scripts/eco2_checks.sh``; run record Release 1.3
       change
   * - 47
     - Releases 1.1 and 1.2 fail the pin check for good: ``irq`` on 1.1 and
       ``pkt_det`` on 1.1 and 1.2 are 158.9 ns at the pin at slow, and the
       silicon cannot change, so those levels could never pass their own
       checks.
     - high
     - ``signoff/pending`` keeps these misses under own-check rows
       (``pin_pulse.TOP.PAD``) with figure and cause. The pin check judges
       both pads on every top level, passes a short pad only under its own
       row and fails a row under which nothing is short. From release 1.3 on
       both pins must reach 160 ns.
     - ``make irq-pin``, ``make eco1-irq-pin`` and the ``irq-pin`` step of
       ``scripts/eco2_checks.sh`` (clean run ``j``: 168.4 and 168.9 ns at slow,
       and the misses of releases 1.1 and 1.2 passed under their rows only);
       ``tests/irq/run.sh``
   * - 48
     - ``make signoff`` leaves out the change levels, so a clean run could
       report without checking the part that ships.
     - medium
     - ``make signoff`` builds release 1.1, then releases 1.2 and 1.3 on top
       of it, and runs the command and the own checks on all four levels. A
       change's sign-off runs beside the next change's layout.
     - ``scripts/signoff_all.sh``; clean run ``j`` (all four levels)
   * - 49
     - A hold-tail register shared with ``irq`` is set by the end of an
       ``irq`` pulse while ``pkt_det`` is low and raises ``pkt_det`` for one
       cycle, which a host can take for a detection.
     - medium
     - ``pkt_det`` has a tail register of its own, shared with nothing.
     - Bench cases on the 1.3 copy; equivalence with the patched RTL (clean
       run ``j``: ``equiv`` 6 of 6)
   * - 50
     - A detection flag that rises in the tail cycle had two possible
       outcomes.
     - low
     - After the tail the register follows the flag. A flag high at the end of
       the tail keeps the pin high until it falls, so two detections give one
       longer pulse, and once the register has fallen a rise starts a new
       pulse of at least 17 cycles (specification, IRQ and packet detect).
     - Bench cases of a flag that falls, and one that rises, in each cycle of
       the hold and of the tail
   * - 51
     - Only the clock tap had a fanout rule. A tapped reset buffer or counter
       bit already at 8 loads takes a ninth, and sign-off's fanout check
       rejects it.
     - low
     - Every tapped net needs room under the fanout limit, or the new load is
       fed through a spare buffer. The script lists each tap with its loads.
       In clean run ``j`` the ``pkt_det`` register's reset net was full (8 loads),
       so the tail joined the nearest reset leaf with room and no wiring on a
       held layer (6 loads, driver 221.0 um away).
     - The change's sign-off (``electrical``, whose fanout items no pending
       row covers); ``5_eco2_change.txt`` (run record Release 1.3 change)

Release 2.0
-----------

Release 2.0 is a new mask set that writes the two metal revisions into the RTL and, in a
second step, gates the core clock (specification, Revisions and Clock gating plan). These
cases were worked through on the plan before its first step. Rows 53, 54, 57, 58 and 60
concern the gating, which the second step builds, and are covered there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 52
     - A rebuild of a released commit meets the head's locked limits and
       testbench. Release 1.3's levels are named ``search_slice`` and
       ``peafowl_chip`` as the head's are, and from the second step the head's
       limits carry a power goal and its testbench expects ``ID`` 0x50460200,
       so a rebuild of release 1.3 judged by them fails levels that passed at
       release.
     - high
     - The rebuild runs in a work tree under ``build/`` with no lock beside
       it and is judged by its own commit's limits, testbench and open items.
       The release record holds their sha256, and the rebuild checks them with
       the database and GDS digests.
     - ``make release-rebuild RELEASE=1.3`` from an empty build folder, with
       its record check, and the check seen to stop on a spoiled database
       (run record Release 1.3 rebuild)
   * - 53
     - The testbench is locked before the logic that gating adds exists. A
       mutant that drops a soft reset from a gate's enable can leave a status
       maximum held over a soft reset in mid-search, and a locked testbench
       that never reads it after a soft reset lets it survive.
     - high
     - The locked testbench is the one that the first step leaves. The
       gating's directed tests (each gated group under a soft reset and a
       clear, an access in the first cycle after each reset, capture with the
       enable low) go into an extra testbench under ``tests/``, which coverage
       and mutants count.
     - Second step: that testbench in sign-off's bench, coverage and mutants
       at both levels
   * - 54
     - The tree budget leaves the gate's delay out. At slow, CLK to GCLK of
       ``sg13g2_slgcp_1`` is about 0.36 ns at 39 fF and 0.47 ns at 65 fF,
       about 0.2 ns more than a ``buf_8`` in its place, against 0.103 ns of
       skew headroom at release 1.3. At fast it shrinks more than a buffer, so
       a branch balanced at slow runs early against hold margins of about
       0.07 ns.
     - high
     - The gate is one stage of the tree at the root of its group's subtree,
       drives at most one buffer level and is cloned above 32 registers.
       Ungated leaves are built to the same latency, and the arrival
       difference between gated and ungated sinks is reported at slow and
       fast, with hold at fast.
     - Second step: the clock-tree measurement over every sink at both levels
       and sign-off's hold at fast
   * - 55
     - The gate cell is ``dont_use`` and ``dont_touch`` in the kit's Liberty
       and in the flow's list, so synthesis never chooses it and repair may
       refuse a netlist that holds it.
     - low
     - The gate is instantiated through one wrapper module, so synthesis and
       repair never choose or resize it. It is the kit's only gate with a test
       enable. It was tried through synthesis, placement and the early check
       before the RTL is written around it.
     - The gate trial in a scratch build (run record Power baseline, Clock
       gate trial)
   * - 56
     - Release 1.3's record could be written from its own rebuild, and a later
       check would then compare the rebuild with itself.
     - low
     - The record is written from the released run's databases where they
       still exist, else from the rebuild, and says which.
     - The header of release 1.3's record (clean run ``j``'s own databases)
   * - 57
     - The top's ``power_mw`` includes both slices' own figures (74.8 =
       31.6 + 2 x 21.6 mW), so a missed slice goal would fail the top as well.
     - low
     - The top's goal is its own share's plus twice the slice's.
     - Second step: the goals in the locked limits, set from the power
       baseline (run record Power baseline)
   * - 58
     - A flop that feeds a gate's enable without a reset leaves the gate's
       latch unknown, and the four-state simulation shows gated registers
       loading X after reset.
     - low
     - Every flop that feeds an enable is reset.
     - Second step: the four-state reset simulation of both levels
   * - 59
     - The plan's port table gave ``seq_power_shift[3:0]``, while
       ``POWER_SHIFT`` is 5 bits (0 to 31).
     - low
     - The port is ``seq_power_shift[4:0]`` in the specification (Power
       stage) and the RTL, as row 19 already found.
     - ``test=fullscale`` runs with ``POWER_SHIFT`` 17, above 15
   * - 60
     - "Fed from a leaf of the trunk" has no meaning inside the slice, which
       has no trunk.
     - low
     - In the slice a gate is fed from a leaf of the slice's own tree.
     - Second step: the slice's clock-tree measurement
