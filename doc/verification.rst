Peafowl-RX verification
=======================

The top-level testbench ``peafowl_tb`` drives ``peafowl_chip`` through its
signal pads only, as a radio and a host would. A sample source plays a case's
I/Q samples on the forwarded clock, and an SPI host sets the chip up and reads
the results. The expected results come from the reference model as case files
under ``tests/cases``, one folder per run. Every run checks its own results
and ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the name of what
differed.

Testbench
---------

The bench is built by Verilator with ``--binary --timing`` and runs from the
project root. The run is chosen with ``+test=NAME``, the core clock period is
taken from ``+period_ns`` (10 ns), and ``+case_dir=PATH`` can point the bench
at another copy of the cases.

============================  ==========================================
file                          contents
============================  ==========================================
``peafowl_tb.sv``             clocks, reset, the runs and all checks
``peafowl_spi_host.sv``       SPI host with write, read and burst tasks
``peafowl_sample_source.sv``  sample source for case samples or traffic
============================  ==========================================

The pads are driven as follows.

============  ===========================================================
pads          drive
============  ===========================================================
``core_clk``  free-running at ``+period_ns``, first rising edge at 5 ns
``smp_clk``   free-running at the case's period (250 ns, or 249.377 ns
              for 2,500 ppm fast)
sample bus    ``smp_i``, ``smp_q`` and ``smp_valid`` change 60 ns after each
              rising edge of ``smp_clk``
SPI           mode 0 at 20 MHz, ``spi_cs_n`` falls 30 ns before the first
              rising edge and rises 25 ns after the last one, and stays high
              for at least 50 ns
``rst_n``     500 ns low, with the first frame 100 ns after it rises
``gpio``      pulled low, and driven by the bench only where a run sets an
              input level
============  ===========================================================

MOSI changes on the falling edge of ``spi_sclk``. MISO is taken just before
each rising edge, so the first data bit is the one that the slave launched on
the edge of the last dummy bit. Frames start 2.5 ns after a rising edge of
``core_clk`` unless a test places them, so that no SPI edge meets a core clock
edge by accident. We checked this timing once against a scratch model of the
chip that flags every violation of the sample bus window and of the SPI frame
rules, and that model flagged a bench with a 115 ns sample launch and a 20 ns
``spi_cs_n`` lead.

After the power-up reset the bench lowers ``spi_cs_n`` once without a clock
before its first frame. In simulation the SPI flops take their asynchronous
reset only from an edge of it, and after a random start no such edge has come,
so without this pulse the first frame would be read with a random bit count.

Case runs
---------

A case run resets the chip, applies the writes of ``setup.hex``, enables the
``WINDOW``, ``SYMBOLS`` and ``OVERRUN`` interrupts and sets ``SEARCH_EN``. The
samples follow once that frame has ended. A case may also send samples between
the reset and the setup writes, in segments that ``params.hex`` lists with a
``SEARCH_CFG`` value and a length each. The bench writes that value before
each segment and waits 1 us after its last sample. These samples reach the DC
integrators but no fragment, and the model takes them the same way.

On each rising ``irq`` the bench reads ``IRQ_STATUS`` and then:

* for ``WINDOW``, reads ``RESULT`` to ``CAND3`` in one burst and compares the
  six words with the next entry of ``windows.hex``, and checks that
  ``IRQ_STATUS.DETECT`` and ``pkt_det`` equal ``RESULT.DETECT``,
* for ``SYMBOLS``, checks ``DSP_STATUS[25:0]`` against ``symbols.hex`` and
  reads the symbol slots in one burst while the search may still run,
* for ``OVERRUN``, fails at once,

and then clears the sources it saw and checks that they and ``irq`` went low.
A manual arm writes ``DSP_CTRL`` once sample 1,024 of the fragment named in
``params.hex`` has been sent.

After the last sample the bench waits for the longest search of one fragment
(80 + 24 x 2,048 + 23 x 80 cycles) plus 1,000 cycles, and then checks:

=====================  ================================================
register               expected
=====================  ================================================
windows seen           the number in ``params.hex``
``OVERRUN_COUNT``      0, with ``STATUS.FIFO_OVERFLOW`` clear
``FRAGMENT``           the number of fragments sent
``PASSES``             24 passes, and every fragment sent was searched
``TURNAROUND``         both fields between 1 and 80 cycles
``STATUS.DETECT``      the detection flag of the last window
``STATUS.DSP_DONE``    set where symbols were expected
=====================  ================================================

A monitor fails the run if ``irq`` or ``pkt_det`` falls less than 16 core
cycles after it rose, other than by ``rst_n``, and every run fails if
``spi_miso`` is high when a frame starts. Another guards the two-period budget
of the ``gpio`` outputs: it fails the run if a pad that the bench leaves to the
chip changes on two ``core_clk`` edges in a row, or more than four periods
after the last bit of a word written to ``GPIO_OUT`` or ``GPIO_OE``, or twice
for one word. A watchdog ends each run with ``BENCH FAIL`` once it has run 1 ms
longer than its fragments need.

Runs
----

==================  ==============================================  =========================================
run                 what it shows                                   sections (interface marked)
==================  ==============================================  =========================================
``workload``        six fragments at full load with ``R = 2`` and   Rates and budgets, Search, Soft-combining
                    the despreader on ``AUTO``, with the figures    map, Despreader
                    below
``resets``          every reset alone in mid-traffic at each core   Resets, Fragment buffers, SPI (interface)
                    cycle of an ``smp_clk`` period, cut frames,
                    ``rst_n`` during both soft resets, then a
                    search that must match the model
``residual``        a carrier 488 Hz inside bin 2, manual arm,      Derotation, Combining
                    four fragments combined
``tracking``        a chip rate offset that moves the tracked       Tracking
                    phase within the run
``spi``             back-to-back writes at eight core clock         SPI and Where requests meet (interface),
                    phases, writes to read-only addresses, every    Registers (interface), Resets, Window
                    ``SF_LOG2`` value 0 to 15 read back (0 stored   results
                    as 1, 10 to 15 as 9), the ``gpio`` pads,
                    ``rst_n`` inside a long read burst, and a
                    burst across the end of a window
``fastclock``       ``smp_clk`` 2,500 ppm fast over five fragments  Rates and budgets, Ingest
                    without an overrun, after 1,536 samples with
                    ``DC_SHIFT = 8`` and then 1,024 with
                    ``DC_SHIFT = 0``, so the search starts from a
                    held DC estimate
``fullscale``       a full-scale signal with ``R = 16``,            Power stage, Soft-combining map,
                    ``POWER_SHIFT = 17`` and ``SF = 512``           Symbols
``bins``            a transmitter in bin -4 whose sign trial keeps  Sign of bin -4
                    the higher frequency (``SIGN = 1``)
``two_tx``          two transmitters 100 chips apart, both in the   Peak list and noise floor
                    list at least 4 phases apart
``symalign``        ``c0 = 0``, ``SF = 16``, ``h = 32``: symbols     Symbols
                    start at multiples of ``SF``
``packet``          a transmitter 1.5 LSB strong under noise of     Power stage, Detection, Window results,
                    3 LSB in fragment 1 only, ``POWER_SHIFT = 0``   IRQ and packet detect
                    with every power below 65,535, and a read
                    burst that holds window 2 until window 3 ends
``irq_low``         ``IRQ_LOW`` written and read back, ``ID``,      IRQ and packet detect, Registers and
                    the soft resets keeping it, ``rst_n``           Resets (interface)
                    and an active-low host around it, both pin
                    polarities, and a write landing in each cycle
                    of an assertion and at its release
``packet``          after the packet case (``+pkt_hold``), the      IRQ and packet detect, Window results,
with                detection flag falling in each cycle 2 to 18    Resets
``pkt_hold``        of a ``pkt_det`` pulse, ``irq`` pulses ending
                    while ``pkt_det`` is low and while it is held,
                    two detections that meet, and the soft resets
                    and ``rst_n`` around ``pkt_det``
``resets``          after the resets case, ``SOFT_SEARCH`` landing  Resets, Fragment buffers, Window results,
with                from 4 cycles before to 1 cycle after a         Where requests meet (interface)
``soft_search``     window's ``irq``, and fills that end 20, 150
                    and 360 cycles after ``SOFT_SEARCH``
``spi``             after the spi case, a read burst held open      Window results, IRQ and packet detect,
with                across the ends of two windows and then of      Where requests meet (interface)
``burst_windows``   three, the first of them detecting
``bins``            after the bins case, the sign trial on one      Sign of bin -4
with                fragment at +7,812.5 Hz and at -7,812.5 Hz, at
``sign_trial``      ``SF`` 16 and 8
``bins``            after the sign trial cases, the same trial at   Sign of bin -4
with                ``SF`` 16 with the carrier at -45 degrees, so
``trial_diagonal``  that the symbols lie off the axes
``two_tx``          after the two_tx case, ``SEARCH_EN`` cleared    Fragment buffers, Window results, Start,
with ``restart``    and set again while fragment 0 is searched,     Registers and Where requests meet
and                 once and then twice in a row, with ``AUTO``     (interface)
``double_restart``  armed
==================  ==============================================  =========================================

The bench expects ``ID`` 0x50460200 and follows the ``irq`` pin's polarity in
every check. The sign-off command refuses a bench that reads names inside the
design, so ``irq_low`` checks the rule that the irq register and the applied
``IRQ_LOW`` never change at one edge at the pin: a change of polarity, an
assertion and a release must each show as an edge of their own. The same rule
on the register names stands behind ``PEAFOWL_IRQ_PROBE``, which ``make
irq-probe`` (in CI) sets: it builds the bench with it in Verilator and runs
``irq_low`` on ``rtl/``, which must pass, and on a copy whose applied
``IRQ_LOW`` waits only for ``irq`` to be low, where the probe must report the
two registers changing on one edge.

Every ``pkt_det`` pulse of the ``packet`` case must last exactly 17 cycles. The
sign-off allows twelve runs, so the ``pkt_det`` cases run after the ``packet``
case when ``+pkt_hold`` is given. At the pads the flag falls in cycle 1 of a
pulse only when two windows are held in one read burst (``burst_windows``
below), and a flag that rises again inside a pulse needs the flag forced.
Those cases stand behind ``PEAFOWL_PKT_FORCE`` in the bench, which ``make
pkt-force`` (in CI) sets: it forces the flag at ``irq_ctrl``'s input to fall in
each cycle 1 to 19 and to rise in each cycle 2 to 19, with ``irq`` idle and
asserted, and asserts ``rst_n`` in each cycle 1 to 18. It must pass on
``rtl/`` and fail on a copy whose ``pkt_det`` register ignores its tail.

At commit a1d78b2, which wrote releases 1.2 and 1.3 into the RTL, the
testbench was release 1.3's patched one but for the expected ``ID``, and
``rtl/`` was release 1.3's patched RTL but for ``ID`` and a comment (``make
fold-check``, in CI, compares that commit's files with release 1.3's). Later
commits mend the function and add the cases above.

Besides the comparison with the model, some runs check that their case shows
what the run is for, so a case that no longer does fails the run. ``bins``
requires ``SIGN = 1``, ``tracking`` a tracked phase other than the start
phase, ``two_tx`` two valid candidates at least 4 phases apart, ``fastclock``
a period below 250 ns over at least five fragments and segments with DC
removal on and then off before a search with it on, and ``fullscale``
``R = 16``. ``packet`` requires ``POWER_SHIFT`` of 3 or less with ``R = 1``,
a detection in window 2 alone, and a transmitter power below 65,535.
``burst_windows`` requires ``R = 1`` and detections in windows 1, 3 and 5
alone, and each ``trial_`` case ``ARM`` and ``TRIAL`` without ``AUTO`` and the
``SIGN`` of its carrier. In the two diagonal cases every symbol but the one
without a beginning must have I and Q of opposite signs, neither under half
the other. Every run with symbols requires some that are not zero.

``make_cases.py`` also checks each case as it writes it, mostly the detections
and peaks that its run relies on. For ``fastclock`` the accumulators held
through the segment with ``DC_SHIFT = 0`` must give an estimate of at least
4 LSB in I or Q at the search's ``DC_SHIFT``, and for ``packet`` no power of any
fragment may reach 65,535, so that its low bits reach the map. For the
``trial_`` cases the model's ``SIGN`` must match the carrier and every symbol
but the one without a beginning must carry the sign of its data.

The ``workload`` run prints these figures from the status registers:

============================  ===========================================
figure                        source
============================  ===========================================
``passes_per_fragment``       ``PASSES[4:0]``
``sample_overruns``           ``OVERRUN_COUNT`` plus ``STATUS.FIFO_OVERFLOW``
``pass_turnaround_cycles``    ``TURNAROUND[7:0]``
``swap_latency_cycles``       ``TURNAROUND[23:16]``
``cycles``                    core cycles of the whole run
============================  ===========================================

Reset tests
~~~~~~~~~~~

The ``resets`` run starts from a random state (``+verilator+rand+reset+2``)
and checks every register's reset value after the first ``rst_n``. It then
runs these steps with random samples streaming and the search enabled:

#. ``rst_n`` for 500 ns at the end of a write burst, at each of the 25 core
   cycles of an ``smp_clk`` period, with a read of the reset values 100 ns
   after it rises.
#. Frames cut by ``spi_cs_n`` in a command, in a data word, in the dummy byte
   and in the second word of a burst, each followed 50 ns later by a frame
   that must work. A cut word must not be written.
#. ``rst_n`` falling in each of the five core cycles after a write of both
   soft resets, while the write is handed to the core.
#. Three fragments with ``smp_clk`` at 230 ns, so that fragment 1 is complete
   before the search of fragment 0 ends. It must be lost and counted in
   ``OVERRUN_COUNT`` (2,048) and ``FRAGMENT`` (3), raise ``OVERRUN`` and
   leave ``STATUS.FIFO_OVERFLOW`` clear.
#. With fragment 2 being searched, ``SOFT_SEARCH`` and then ``SOFT_INGEST``,
   each at the 25 core cycles of an ``smp_clk`` period. ``SOFT_SEARCH`` must
   clear ``TURNAROUND``, ``PASSES`` and ``FRAGMENT``, ``SOFT_INGEST`` must
   clear ``OVERRUN_COUNT``, and neither may change the configuration.

The samples then stop, both soft resets are written together, the registers
are written back to their reset values, and the case runs without a further
``rst_n``.

In the ``spi`` run, MOSI carries a repeated write of ``SEED1`` after ``rst_n``
rises inside a read burst, aligned to the next bit. A slave that woke up
inside the frame would carry it out, so ``SEED1`` must still read 1.

The window copy is delayed while a read burst is open. The ``spi`` run times
a 64-word burst from the window 1 interrupt so that window 2 ends while
``RESULT`` to ``CAND3`` are read. The burst must return window 1 throughout,
``irq`` must stay low until the burst ends, and window 2 must be copied within
2 us after it.

In the ``packet`` run, a 330-word read burst from ``RESULT`` opens before
window 2 ends and closes 95 ns before the interrupt of window 3 would rise,
timed from the interrupt of window 1. Window 2 detects and is copied when the
burst ends, and window 3, which does not detect, is copied about 6 core cycles
later. The burst must return window 1 and read 0 at the unmapped addresses,
``irq`` must stay low until it ends, and ``pkt_det`` must rise after it.
``pkt_det`` must then fall within 16.5 core cycles of rising, which shows that
window 3 cleared ``DETECT`` inside the minimum pulse, and the monitor requires
at least 16. The host never reads window 2, so afterwards ``IRQ_STATUS`` must
hold ``WINDOW`` and ``DETECT`` and the result registers must match window 3.

Requests that meet a window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four runs go on to further cases when a plusarg is given, since the sign-off
allows no more than twelve runs.

With ``+burst_windows`` the ``spi`` run plays the ``burst_windows`` case, a
transmitter in fragments 0, 2 and 4 alone with ``R = 1`` and ``DET_RATIO``
255, so that windows 1, 3 and 5 detect. Windows 1 and 2 are read and cleared
on their interrupts. The host then opens a one-word read of ``STATUS`` 2,000
cycles before window 3's copy is due and holds ``spi_sclk`` low in the data
word until 3,000 cycles after window 4's. When the frame ends, window 3 must
be copied and window 4 one cycle later. ``pkt_det`` then gives one pulse of
exactly 17 cycles, ``IRQ_STATUS`` holds ``WINDOW`` and ``DETECT``, and the
result registers match window 4. A second frame spans the ends of windows 5 to
7 in the same way. Window 7 replaces window 6, so the result registers match
window 7 and the window number jumps from 4 to 7.

With ``+restart`` the ``two_tx`` run resets the chip and plays fragment 0 of
its case with ``AUTO`` armed and marks written into ``DSP_PHASE`` and
``DSP_FREQ``. 8,000 cycles into the search of that fragment the host moves
``CODE_OFFSET`` on by 512 chips, clears ``SEARCH_EN`` and sets it again about
290 cycles later, with ``smp_valid`` low around the writes. Fragment 1 of the
case follows as the new search's fragment 0. The old fragment would detect,
but once its search has ended no interrupt, result copy or ``pkt_det`` pulse
may have come from it. ``TURNAROUND``, ``PASSES`` and ``FRAGMENT`` must read
as right after the restart, and ``DSP_PHASE`` and ``DSP_FREQ`` must keep their
marks with ``DSP_STATUS.BUSY`` set. The new search's window must then read as
window 2 of the case with the number 1, and ``AUTO`` must take it.

With ``+double_restart`` the run then goes through the same steps once more
from ``rst_n``, but the host clears and sets ``SEARCH_EN`` twice, each write
about 290 cycles after the one before. The old fragment's window must leave no
trace as before, and the newest search's window must read as window 2 of the
case with the number 1 and be taken by ``AUTO``.

With ``+soft_search`` the ``resets`` run restarts the search and plays
fragment 0 of its case over and over. DC removal is off in that case, so every
copy searched as ``f = 0`` gives window 1 of the case exactly. The first copy's
window gives the schedule of ``irq``, which is exactly periodic with the
sample clock. For each of the next six windows ``SOFT_SEARCH`` lands from 4
cycles before to 1 cycle after the edge on which its ``irq`` would rise. The
copies are 40 ``smp_clk`` periods apart, so that the next fill ends about
1,200 cycles after the soft reset. Each window must be either abandoned, with
``WINDOW`` clear and the result registers unchanged, or copied whole with the
number after the last copy. Three more copies follow 200 periods apart, with
``SOFT_SEARCH`` landing 20, 150 and 360 cycles before the ``smp_clk`` edge
that captures their last sample. Each must be searched as ``f = 0`` and give
a whole window, and no sample may be lost.

With ``+sign_trial`` the ``bins`` run goes on to the cases ``trial_high16``,
``trial_low16``, ``trial_high8`` and ``trial_low8`` of one fragment each.
Each starts from ``rst_n`` with ``DSP_FREQ`` 0xFF80 (bin -4), ``DSP_PHASE``
300 and ``ARM`` and ``TRIAL`` set, and ``SYMBOLS`` as the only interrupt. The
transmitter has no noise, a carrier of +7,812.5 Hz (``high``) or -7,812.5 Hz
(``low``) at phase 0 on the first sample, and random data at ``SF`` 16 or 8.
``DSP_STATUS`` and the symbols must match the model, and ``SIGN`` must be 1
for the higher carrier and 0 for the lower. At carrier phase 0 the right
word's symbols lie on the axes, where a choice by the larger sum of
``|I| + |Q|`` goes wrong at both signs.

With ``+trial_diagonal`` the ``bins`` run then plays ``trial_high16_diagonal``
and ``trial_low16_diagonal`` in the same way. They are the two ``SF`` 16 cases
with the carrier at -45 degrees on the first sample, so the right word's
symbols lie near I = -Q. The metric does not depend on the angle of the
symbols, and on the axes a product of the I part of one symbol and the Q part
of the same or another symbol is close to 0. On this diagonal such a product is
as large as an energy term and negative, so a metric that wrongly adds them can
keep the wrong word. ``SIGN`` must again follow the carrier and the symbols
must match the model. ``make_cases.py`` writes them with the settings and
checks of ``trial_high16`` and ``trial_low16`` and the other carrier phase.

Limits of the bench
-------------------

``CTRL.SOFT_SEARCH`` and ``CTRL.SOFT_INGEST`` read as 1 only while their
reset is applied. ``SOFT_SEARCH`` ends long before a read frame at 20 MHz
reaches its data, and ``SOFT_INGEST`` ends at about the time a read that
follows at once is served, so the bench reads ``CTRL`` 1 us later and checks
only that both bits have cleared. A write that is carried out twice is visible
only where a later write to the same register follows it, which the
back-to-back sequence provides.

The 16-cycle minimum of ``irq`` and ``pkt_det`` is checked on every pulse.
Only the ``packet`` run ends a ``pkt_det`` pulse early enough to need it. No
run can do so for ``irq``, because the host clears ``IRQ_STATUS`` microseconds
after a source is set. Test mode is not exercised, and ``test_mode`` stays 0.
The tester's timing is checked by the shift and capture timing at sign-off,
and the chains by ``make scan-sim`` on the netlists.

At the pin a pulse also gains or loses the difference between the pad's
trailing and leading edge delays, which the I/O budget sheet lists for ``irq``
and ``pkt_det`` at the slow and fast corners. We take the earliest trailing
edge and the latest leading one. The ``Out16mA`` pad rises slower than it
falls at the 10 pF board load, so at the slow corner a 16-cycle high pulse is
158.9 ns long at the pin. The pin check simulates a top level's RTL in its
``IRQ_LOW`` settings, with high ``irq`` pulses at 0 and low ones at 1, adds
the edges of that level's I/O budget sheet and requires 160 ns at the pin for
every pulse of both pads at both corners.

``make irq-pin`` runs it on ``peafowl_chip`` with ``rtl/`` in both ``IRQ_LOW``
settings. Both registers are held 17 cycles, so every pulse of both pads must
reach 160 ns at both corners, and the pending list holds no row for them. The
check still takes a row ``pin_pulse.TOP.PAD`` for a pad that falls short on a
released level, with its figure and cause: a short pad passes only under the
row of exactly its level and pad, rows of other levels are not counted, a row
under which the pad reaches 160 ns fails the check until it is removed, and a
row that cannot be read stops the check. Released silicon keeps such rows in
its own commit's pending list. The figures at the slow corner are as follows.

=========  ======================================  ==================
release    ``irq``                                 ``pkt_det``
=========  ======================================  ==================
1.1        158.9 ns, listed                        158.9 ns, listed
1.2        168.4 ns (169.2 with ``IRQ_LOW`` set)   158.9 ns, listed
1.3        168.4 ns (169.2 with ``IRQ_LOW`` set)   168.9 ns
=========  ======================================  ==================

At the fast corner the 16-cycle pulses of releases 1.1 and 1.2 are about
159.3 ns.

The ``gpio`` check sees the two registers only at the pads, since the bench
stays outside the chip. A change of a ``GPIO_OUT`` bit whose pad is not driven
reaches no pin and passes unseen. The ``resets`` and ``spi`` runs set
``GPIO_OE`` so that the chip drives every pad, and the check follows the pads
there through writes and through ``rst_n``, which may clear them at any time.
In the other runs it sees pulled pads that must stay low.

One-line faults
---------------

Each ``[[fault]]`` of ``signoff/peafowl_chip.toml`` is a patch in ``tests/faults`` that
the sign-off command's ``faults`` check plants in a copy of the project; the check passes
only if the named check, here the bench, fails on the copy. ``make chip-function`` (a CI
step) runs it.

=================  =====================================  ===============================================
fault              change                                 caught by
=================  =====================================  ===============================================
``sf_log2_clamp``  ``reg_file.sv``: the value above 9 is  the ``spi`` run, which writes every ``SF_LOG2``
                   no longer stored as 9                  value and reads ``DSP_CTRL`` back:
                                                          ``DSP_CTRL after SF_LOG2 = 10 is 0x00005a00,
                                                          expected 0x00005a90`` (``--only faults``,
                                                          150 s at two jobs)
=================  =====================================  ===============================================

Mutant survivors
----------------

The sign-off command's mutant draw at the top (``make chip-function``) leaves
four survivors, 28 of 30 caught over all modules and 18 of 20 in control
logic (run ``ac``, in which the FIFO's ``rd_valid`` without reset is number
107). The draw of the slice at
commit 50aa926 (clean run ``c``) left five.
Both are inside the bars. We looked for a pin-level stimulus for each survivor
and found none within the specified operation. The reasons below come from
reading the RTL and the specification and are not proofs. The five slice
survivors were also run against an extra fragment of pseudo-random noise with
the DC remover off and ``POWER_SHIFT`` 4, and every window word still matched
the model. That stimulus was not kept, since its expected words would sit
outside the case generator's check.

Before the diagonal sign trial cases the top's draw left a fifth survivor,
mutant 96, whose trial metric adds in the idle cycles of its pipeline and at
the first product of each pair, instead of at the energy terms and the pair
sums (``symbol_accumulator.sv``). In the idle cycles the pipeline holds the
product of a symbol's I and Q parts, which is close to 0 while the right
word's symbols lie on the axes, as they do in the other trial cases. With the
mutant applied by hand, ``trial_high16_diagonal`` keeps the lower frequency
(``DSP_STATUS`` 0x0110012C against 0x0111012C) and every symbol but the one
without a beginning differs, so the ``bins`` run fails. The draw now counts it
as caught by that run.

=====  =====  ===================================  ==========================================
level  #      mutant                               why no run catches it
=====  =====  ===================================  ==========================================
top    26     ``test_mode`` stuck at 0 in the      In test mode the sample domain takes its
              sample domain's reset term           reset from the ``rst_n`` pad. It differs
              (``clock_reset.sv``)                 only if ``test_mode`` falls within about
                                                   two core cycles of a ``SOFT_INGEST`` pulse,
                                                   and ``test_mode`` is static.
top    27     ``u_frag0`` read enable stuck at 1   The macro writes through while
                                                   ``u_frag0`` is being filled, when the
                                                   replay reads ``u_frag1``. No output
                                                   uses that data.
top    91     one bit of FIFO entry 0 written on   The core reads an entry within about four
              every sample clock edge              core cycles of its write, and the next
              (``sample_fifo.sv``)                 ``smp_clk`` edge is 240 ns later. It
                                                   shows only with ``core_clk`` stopped.
top    107    FIFO ``rd_valid`` without reset      The flop clears on the first core edge in
                                                   reset, and every ingest reset spans at
                                                   least two core edges with its only reader
                                                   held in the same reset.
slice  18     ``lane_v[3]`` inverted               The inverted output also feeds the flop's
              (``slice_combiner.sv``)              own hold path, so the bit toggles each
                                                   cycle and reads true exactly on the odd
                                                   bins, the only ones that select it.
slice  24     bit 15 of lane 23's ``base_i``       It adds 2^15 each cycle, and a block is
              inverted (``slice_lane.sv``)         exactly 256 cycles, so the captured sum
                                                   is unchanged modulo 2^16.
slice  27     combiner ``wr_en`` stuck at 1        The extra writes go to store words 192 to
                                                   255, and the combiner reads only 0 to 191.
slice  90     combiner read enable without         The extra reads change ``stored`` only in
              ``issue``                            cycles without ``add_valid``, and every
                                                   later use is qualified by a valid.
slice  109    ``lane_u`` loaded every cycle        While the combiner issues, its source
                                                   changes only at phase 7, so the loaded
                                                   value is the same.
=====  =====  ===================================  ==========================================

Mutants 18 and 24 in the slice are equivalent by the arithmetic above. The
others show only outside the specified operation (26, 91, 107) or change reads
and writes that no output uses (27, 90, 109 and the slice's 27).
