Integration notes
=================

On the board, Peafowl-RX sits between a radio and a host processor. The radio
forwards its sample clock with the I/Q samples, the host sets the chip up and
reads the results over SPI, and the board supplies the 100 MHz core clock. This
page gives what the board, the package and a tester need, and the files that
are handed over with the chip.

Pins and pad cells
------------------

The pin table and the pad order are given in the interface specification,
Pins. The signal pads are kit cells:

===========================  =============================================
cell                         pads
===========================  =============================================
``sg13g2_IOPadIn``           ``core_clk``, ``rst_n``, ``test_mode``,
                             ``smp_clk``, ``smp_valid``, ``smp_i``,
                             ``spi_cs_n``, ``spi_sclk``, ``spi_mosi``
``sg13g2_IOPadOut16mA``      ``spi_miso``, ``irq``, ``pkt_det``
``sg13g2_IOPadInOut16mA``    ``smp_q``, ``gpio``
===========================  =============================================

The supplies use the kit's ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``,
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. The file
``flow/peafowl_chip.pads`` lists the order in which the floorplan places the
pads, and ``scripts/check_pad_order.py`` checks every pad's side and place in
a placed database against it.

Supplies
--------

===============  =====  ===============================================  =======
supply           pairs  pins                                             nominal
===============  =====  ===============================================  =======
VDD, VSS         10     1-2, 15-16, 23-24, 29-30, 33-34, 39-40, 47-48,   1.2 V
                        50-51, 59-60, 63-64
IOVDD, IOVSS     6      7 and 10, 17-18, 31-32, 41-42, 54-55, 61-62      3.3 V
===============  =====  ===============================================  =======

Sign-off times the chip at 1.08 to 1.32 V on VDD and 3.0 to 3.6 V on IOVDD, the
kit's slow and fast pad corners. The core rings join all ten core pairs (the
specification, Power grid), and every supply pad must be bonded.

Board
-----

Every output drives at most 10 pF. ``spi_miso`` is driven at all times, low
while ``spi_cs_n`` is high, so the host needs no pull resistor on it. The
``smp_q`` pads are driven by the radio in operation and by the chip only when
``test_mode`` is 1. ``test_mode`` must be tied low on the board. The ``gpio``
pads are inputs after reset, until the host sets their bits in ``GPIO_OE``.

The chip is timed for input edges of at most 1.0 ns between 20% and 80% of the
I/O supply swing at the pad (1.33 ns between 10% and 90%), in operation and in
test mode. The board's drivers must meet that edge on every input: the radio's
``smp_clk``, ``smp_valid``, ``smp_i`` and ``smp_q``, the host's ``spi_sclk``,
``spi_cs_n`` and ``spi_mosi``, and ``core_clk``, ``rst_n``, ``test_mode`` and the
``gpio`` inputs.

Note that the pads are not characterized at this load. At the slow corner the
kit's pad Liberty gives the pad pin a ``max_capacitance`` of 2.10 pF for
``Out16mA`` and 2.19 pF for ``InOut16mA`` (2.63 pF even for ``Out30mA``), so
every timing figure through an output pad at 10 pF, the sign-off's included,
is an extrapolation of the pad's tables. The ``Out16mA`` delay tables reach
15 pF, so ``spi_miso``, ``irq`` and ``pkt_det`` stay inside them. The
``InOut16mA`` tables end at 10 pF, and the ``smp_q`` and ``gpio`` pad pins carry
10.29 pF (clean run g), 3% past the tables' last point. Of the 0.29 pF above the
board load, about 0.27 pF is the ``InOut16mA`` pad pin's own input capacitance
(0.2716 pF in the pad Liberty at slow), which timing counts as a load on the pin
that drives it, and about 0.02 pF is the bond pad and its wire. The ``Out16mA``
pad pin has no input capacitance. A board that keeps those nets under 9.7 pF
stays inside the tables.

Power-up and reset
------------------

Once both supplies are up, hold ``rst_n`` low for at least 500 ns with
``core_clk`` running. ``smp_clk`` need not run during ``rst_n``. The sample side
leaves reset on the second ``smp_clk`` edge after ``rst_n`` rises, and samples
on those two edges are dropped. Keep ``spi_cs_n`` high until the first frame, which may
start 100 ns after ``rst_n`` rises. The SPI logic stays in reset until the
core has seen ``spi_cs_n`` high, and leaves it on the falling edge that opens
the frame. No port accepts a transfer while the logic behind it is in reset: a
frame is ignored and samples are dropped.

===================  ==============================  ==========================
reset                clears                          minimum length
===================  ==============================  ==========================
``rst_n`` low        everything                      500 ns, with ``core_clk``
                                                     running
``SOFT_SEARCH``      the search, map control and     self-timed, 16 core cycles
                     despreader
``SOFT_INGEST``      the ingest and fragment-buffer  self-timed, 128 core
                     control                         cycles
``spi_cs_n`` high    the SPI shift register and      50 ns
                     frame state
===================  ==============================  ==========================

The soft resets are requested through ``CTRL`` and keep the configuration.
What each one clears is given in the specification, Resets.

A typical start-up sequence:

#. Write ``SEED1``, ``SEED2``, ``CODE_OFFSET``, ``SEARCH_CFG`` and ``DET_CFG``.
#. Write ``DSP_CTRL`` with ``AUTO`` and ``ARM`` for automatic despreading.
#. Enable the interrupt sources in ``IRQ_ENABLE``.
#. Set ``CTRL.SEARCH_EN``, then start the sample stream.
#. On each ``WINDOW`` interrupt read ``RESULT``, ``NOISE_FLOOR`` and
   ``CAND0`` to ``CAND3`` in one burst, then clear the source in
   ``IRQ_STATUS``.
#. On ``SYMBOLS`` read the symbol window in bursts and write ``ARM`` again.

Clocks
------

===============  ==================  ==========  ===================================
clock            period              source      relation
===============  ==================  ==========  ===================================
``core_clk``     10 ns, 40 ns in     board       clocks every core register
                 test mode
``smp_clk``      250 ns              radio       asynchronous to ``core_clk``
``spi_sclk``     50 ns or longer     host        asynchronous, runs only during a
                                                 frame
===============  ==================  ==========  ===================================

The clocks need no phase relation, because every crossing goes through a
synchronizer or a held word (the specification, Crossings). The search keeps
up with a sample clock and a core clock up to 7,000 ppm apart (the
specification, Rates and budgets). Right after ``SOFT_SEARCH`` the limit is
lower: with the sample clock more than about 2,900 ppm fast, the fragment
after the first one searched can be lost (the specification, Fragment
buffers). In test mode the clock muxes put every
register on ``core_clk``, and ``smp_clk`` and ``spi_sclk`` are not used.

SPI timing
----------

The frame, the burst rules and the ``spi_cs_n`` times are given in the
interface specification, SPI. At the pins, in mode 0 and at up to 20 MHz, the
chip is timed for these windows against the rising ``spi_sclk`` edge:

==============================  ================================================
pin                             window
==============================  ================================================
``spi_mosi``, ``spi_cs_n``      change 0 to 20 ns after a rising edge, so
                                ``spi_cs_n`` falls at least 30 ns before the
                                first rising edge at 20 MHz
``spi_miso``                    valid within 25 ns of the rising edge that
                                launches it, and held until the next one
==============================  ================================================

At 20 MHz the host thus samples ``spi_miso`` on the rising edge after the one
that launched it, with 25 ns to spare. A ``gpio`` pad follows a write to
``GPIO_OUT`` or ``GPIO_OE`` within 60 ns of the last ``spi_sclk`` edge of the
word (the interface specification, GPIO).

Scan access
-----------

With ``test_mode`` at 1, ``core_clk`` clocks every register, ``gpio[4]`` is
scan enable and chain ``k`` runs from ``smp_i[k]`` to ``smp_q[k]``. Chains 0 to
3 pass through ``u_slice0`` and 4 to 7 through ``u_slice1``, and every reset
follows the ``rst_n`` pad. Each slice scan input passes an AND gate with scan
enable, so it stays at 0 in operation. The tester's timing is given in the interface
specification, Test mode, and sign-off times the shift and capture modes
against it.

The flow stitches the chains by location after placement, so their lengths
come from the layout. The lengths in the last routed build, and the run of
``make scan-sim`` that shifted a pattern through all eight chains of its
netlists, are given in the README's table of targets.

Hand-off files
--------------

The hand-off is collected in ``build/handoff`` by ``make handoff`` from the
final databases and the sign-off runs of both levels. It builds nothing
itself, and it fails when a view is missing, older than its database or not
what sign-off read. Its ``MANIFEST`` gives the commit, the databases and the
source and checksum of every file.

==========================  ====================================================
file or folder              contents
==========================  ====================================================
``gds/``                    the chip with pad ring, seal ring and fill, and the
                            slice
``lef/``                    abstracts of the chip and the slice
``lib/``                    the slice's Liberty at the slow, typical and fast
                            corners, written at the edges that the top's
                            buffers give its ``clk`` pin and its data inputs,
                            with each input's setup and hold raised by what
                            the 5% derate takes inside
``verilog/``                netlists of both levels, with and without supply
                            pins
``spef/``                   parasitics of both levels at the max, nominal and
                            min RC corners
``sdc/``                    the constraints of each level in every mode
``peafowl_chip.pads``       the pad order, checked against the chip's database
``io_budget.rst``           the I/O budget sheet of ``make io-budget``
``timing_summary.rst``      setup and hold of both levels and of the flat chip
``MANIFEST``                where each file came from
==========================  ====================================================

To rebuild it, run ``make signoff`` and then ``make handoff``. The first
builds both levels from the sources to the sealed GDS, the slice's views and
the top's ECO included, and then runs the sign-off command and the project's
own checks, which takes hours. The second collects the files above.

Slice views
-----------

A slice's views are written for the place it has in this top. Their clock-to-output arcs
and setup and hold values hold for a ``clk`` edge of 0.069 ns at the slow corner (0.039 ns
typical, 0.023 ns fast), the edge of the ``buf_16`` that stands beside each slice's clock
pin, and both slices' pins must arrive within 20 ps of each other. Each data input's setup
and hold values are stated for an edge of 0.060 ns at slow (0.035 ns typical, 0.025 ns fast), the edge
of the ``buf_4`` that stands beside that pin. ``make clock-tree`` checks both edges within
10 and 20 ps of the views'. Another top must drive the pins with the same edges, or write
the views again with ``make slice-abstract`` at its own (``SLICE_CLOCK_SLEW_*`` and
``SLICE_INPUT_SLEW_*`` in ``flow/flow.mk``). The setup and hold values already carry the
5% derate inside the slice, so a top applies its own derate only to its own cells and
wires.

Spare cells
-----------

Both levels hold clusters of spare cells for a change in the metal layers alone
(specification, Spare cells): 53 at the top and 12 in each slice, each with two
``sg13g2_sdfrbpq_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``,
a ``sg13g2_mux2_1``, a ``sg13g2_xor2_1``, a ``sg13g2_a21o_1`` and a ``sg13g2_buf_2``,
inputs tied low through the cluster's ``sg13g2_tielo`` cells and outputs open. They are
named ``spareN_KIND``, and every point of either core lies within 250 um of a cluster,
the longest wire that the weakest spare output drives within the slew aim at slow. To
use one, cut its input from the tie, wire it to the logic and route the changed nets
again, as the flow's ECO does. The spare flops' clock pins are tied low too, so a
spare flop must be joined to the nearest clock leaf, and the clock report run again.

Gold code pair
--------------

The code's two polynomials are this design's own preferred pair of degree 19
(the specification, Gold code), since the standard's subclause on the Gold code
generator was not available to compare. The table gives what a different pair
of degree 19, or a different seed convention, would change in the sources.

==================  ==================================  =================================
item                where                               what changes
==================  ==================================  =================================
masks               ``rtl/peafowl_pkg.sv``:             a different pair: the two
                    ``G1_TAPS``, ``G2_TAPS``            19-bit masks, now ``0x00027``
                                                        and ``0x02139``
running state       ``rtl/code_gen.sv``                 a different pair: nothing, it
                                                        steps with the package's
                                                        masks; a different seed
                                                        convention: the Galois step
                                                        and the chip taken from bit 18
jump-ahead          ``rtl/code_jump.sv``                a different pair: nothing; no
                                                        term is stored, each unit
                                                        derives x^c mod p(x) from its
                                                        ``TAPS`` at run time (19
                                                        squaring rounds and a seed
                                                        round, 380 cycles); a
                                                        different seed convention:
                                                        the seed round, which
                                                        multiplies x^c by the seed as
                                                        a Galois state
seed registers      ``SEED1``, ``SEED2`` in             a different pair: nothing (19
                    ``rtl/reg_file.sv`` and the         bits, reset 1); other default
                    interface specification,            seeds: the reset values and
                    Register map                        the bench's ``reset_value`` in
                                                        ``tb/peafowl_tb.sv``
reference model     ``model/peafowl/gold.py``:          a different pair: the two
                    ``G1_TAPS``, ``G2_TAPS``,           masks, from which ``jump``
                    ``step``, ``jump``,                 and the chip tables follow; a
                    ``chip_table``                      different seed convention:
                                                        ``step``, ``jump`` and the
                                                        output bit in ``chip_table``
unit references     ``tests/unit/code_gen_ref.py``,     their own copies of the masks
                    ``tests/unit/despreader_ref.py``    (``G1_MASK``, ``G2_MASK``) and
                                                        of the step;
                                                        ``tests/unit/search_front_tb.sv``
                                                        reads the package's masks and
                                                        has its own step
                                                        (``lfsr_step``)
bench cases         ``tests/cases/``, written by        every case's samples and
                    ``model/make_cases.py``             expected results
slice               ``rtl/search_slice.sv``             nothing: it takes the chips at
                                                        ``code_in`` and uses no mask
specification       the specification, Gold code        the polynomials, the masks and
                                                        the state convention
==================  ==================================  =================================

The model's self-test (``make model``) holds each generator to its full period
and the jump-ahead to stepping; it does not test that the two polynomials form
a preferred pair. The bench cases are then written again with ``make cases``
and committed in ``tests/cases/`` with their generator (CI compares the two
with ``model/make_cases.py --check``), and the unit benches
(``tests/unit/run_code_gen.sh``, ``tests/unit/run_despreader.sh``,
``tests/unit/run_search_front.sh``), the bench and the sign-off function groups
of both levels (``make function``) run on the new sources. Since the top's
netlist changes either way, a new run of ``make signoff`` follows.

Open items
----------

What is not met yet stands in ``signoff/pending``, one row per item, with the
figure that misses. The README states the chip's status and gives each target
against its latest measured figure and the run that measured it.
