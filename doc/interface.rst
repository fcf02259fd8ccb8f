Peafowl-RX interface
====================

This page lists what a user of the chip sees: its pins, the SPI frame, the
register map and the order of events wherever two requests can meet. The
function behind the registers is given in the specification.

This page describes release 2.0. Parts of three earlier releases are in use.
Release 1.2 is a metal-only change of release 1.1 that lets ``irq`` be set
active low. Release 1.3 is a metal-only change of release 1.2 that holds
``pkt_det`` one cycle longer and is otherwise the same to a host. Release 2.0
is a new mask set that behaves as release 1.3 at every pin and register and
reads a new ``ID``. Where the releases differ, each is given here, and a host
tells them apart by ``ID``.

Pins
----

The package is a 64-pin QFN with 16 pads a side. Pin 1 is at the top of the
west side, and pins are counted counter-clockwise.

=====  ==================  ===========  =====================================
pin    pad                 cell         function
=====  ==================  ===========  =====================================
1      VDD                 IOPadVdd     core supply
2      VSS                 IOPadVss     core ground
3-6    ``smp_i[7:4]``      IOPadIn      sample I, bits 7 to 4
7      IOVDD               IOPadIOVdd   I/O supply
8      ``smp_clk``         IOPadIn      sample clock, 4 MHz
9      ``smp_valid``       IOPadIn      sample valid
10     IOVSS               IOPadIOVss   I/O ground
11-14  ``smp_i[3:0]``      IOPadIn      sample I, bits 3 to 0
15-16  VDD, VSS
17-18  IOVDD, IOVSS
19-22  ``smp_q[7:4]``      InOut16mA    sample Q, bits 7 to 4
23-24  VDD, VSS
25-28  ``smp_q[3:0]``      InOut16mA    sample Q, bits 3 to 0
29-30  VDD, VSS
31-32  IOVDD, IOVSS
33-34  VDD, VSS
35     ``spi_cs_n``        IOPadIn      SPI chip select, low active
36     ``spi_sclk``        IOPadIn      SPI clock
37     ``spi_mosi``        IOPadIn      SPI data in
38     ``spi_miso``        Out16mA      SPI data out
39-40  VDD, VSS
41-42  IOVDD, IOVSS
43     ``irq``             Out16mA      interrupt, high active, or low
                                        active with ``IRQ_LOW`` set
44     ``pkt_det``         Out16mA      packet detect, high active
45-46  ``gpio[0:1]``       InOut16mA    general purpose
47-48  VDD, VSS
49     ``core_clk``        IOPadIn      core clock, 100 MHz
50-51  VSS, VDD
52     ``rst_n``           IOPadIn      reset, low active
53     ``test_mode``       IOPadIn      scan test mode
54-55  IOVDD, IOVSS
56-58  ``gpio[2:4]``       InOut16mA    general purpose; ``gpio[4]`` is
                                        scan enable in test mode
59-60  VDD, VSS
61-62  IOVDD, IOVSS
63-64  VDD, VSS
=====  ==================  ===========  =====================================

Pins 1 to 16 run top to bottom on the west side, 17 to 32 left to right on
the south side, 33 to 48 bottom to top on the east side and 49 to 64 right to
left on the north side, so ``core_clk`` sits at the north-east corner. The pad
cells are ``sg13g2_IOPadIn``, ``sg13g2_IOPadInOut16mA``,
``sg13g2_IOPadOut16mA`` and the kit's supply pads. ``flow/peafowl_chip.pads``
lists the order that the floorplan places and checks.

Every output drives a board load of up to 10 pF. ``spi_miso`` is driven at all
times, low while ``spi_cs_n`` is high. Every input must be driven with edges of
at most 1.0 ns between 20% and 80% of the I/O supply swing at the pad (1.33 ns
between 10% and 90%), the edge for which the chip is timed.

Sample bus
----------

The radio drives ``smp_i``, ``smp_q`` and ``smp_valid`` from its forwarded
``smp_clk`` and the chip captures them on the rising edge. Data must be valid
from 110 ns after one rising edge at the pin until 2 ns after the next. A sample
is taken on each rising edge with ``smp_valid`` high.

SPI
---

The slave works in mode 0. It samples ``spi_mosi`` on the rising edge of
``spi_sclk`` and launches ``spi_miso`` from the rising edge too, so the host
samples each ``spi_miso`` bit on the rising edge after the one that launched
it. ``spi_sclk`` may run at up to 20 MHz.

=======  ===========  ==================================================
bytes    field        notes
=======  ===========  ==================================================
1        command      ``0x02`` write, ``0x03`` read; any other value
                      makes the slave ignore the rest of the frame
2-3      address      word address, most significant byte first
4        dummy        reads only; gives the core 400 ns at 20 MHz
then     data         32-bit words, most significant bit first
=======  ===========  ==================================================

A frame may carry any number of data words, and the address increases by one
after each word and wraps from 0xFFFF to 0x0000 (a burst). The first read data
bit is launched on the rising edge that samples the last dummy bit. A write
takes effect once the 32nd bit of its word has been sampled, even if
``spi_cs_n`` rises half a period after that edge; a partial word is discarded.
Every register loads a written word on the third or fourth ``core_clk`` edge
after the ``spi_sclk`` edge that samples its last bit. Reads of an unmapped
address return 0, and writes to one or to a read-only register are ignored.

``spi_cs_n`` must stay high for at least 50 ns between frames, and must fall
at least 30 ns before the first rising ``spi_sclk`` edge. While ``rst_n`` is
low the slave is held in reset, and a frame that was open when ``rst_n`` fell
is ignored up to its end; the first frame after ``rst_n`` may start 100 ns
after ``rst_n`` rises.

Register map
------------

Registers are 32 bits wide at word addresses. Bits not listed read 0. "W1"
bits act when written with 1 and read as stated.

=======  =================  ======  =============================================
address  register           access  fields
=======  =================  ======  =============================================
0x0000   ``ID``             RO      ``0x50460200``; ``0x50460102`` in release
                                    1.3, ``0x50460101`` in 1.2, ``0x50460100``
                                    in 1.1; [15:8] major revision, [7:0] metal
                                    revision
0x0001   ``CTRL``           RW      [0] ``SEARCH_EN``; [1] ``SOFT_SEARCH`` (W1,
                                    reads 1 while applied); [2] ``SOFT_INGEST``
                                    (W1, reads 1 while applied)
0x0002   ``STATUS``         RO      [0] ``SEARCHING``, 1 from a fragment's swap
                                    to the end of its last pass (0 while
                                    fragment 0 fills); [1] ``FIFO_OVERFLOW``
                                    (sticky); [2] ``DSP_DONE``; [3]
                                    ``DSP_BUSY``; [4] ``DETECT`` of the latest
                                    result
0x0003   ``IRQ_STATUS``     W1C     [0] ``WINDOW``; [1] ``DETECT``; [2]
                                    ``SYMBOLS``; [3] ``OVERRUN``, set when a
                                    fragment is lost (``FIFO_OVERFLOW`` does
                                    not set it)
0x0004   ``IRQ_ENABLE``     RW      [3:0], one bit per source; [8] ``IRQ_LOW``
                                    (from release 1.2)
0x0005   ``SEED1``          RW      [18:0], reset 1
0x0006   ``SEED2``          RW      [18:0], reset 1
0x0007   ``CODE_OFFSET``    RW      [18:0] ``c0``, reset 0
0x0008   ``SEARCH_CFG``     RW      [3:0] ``WINDOW`` (``R - 1``); [12:8]
                                    ``POWER_SHIFT``; [19:16] ``DC_SHIFT``, reset
                                    8
0x0009   ``DET_CFG``        RW      [7:0] ``DET_RATIO`` in sixteenths, reset 64
                                    (suits long windows, see below)
0x000A   ``DSP_CTRL``       RW      [0] ``ARM`` (W1, reads 0); [1] ``AUTO``; [2]
                                    ``TRIAL``; [7:4] ``SF_LOG2`` (1 to 9, reset
                                    4); [11:8] ``SYM_SHIFT``; [15:12]
                                    ``FRAGMENTS`` (``R_d - 1``)
0x000B   ``DSP_PHASE``      RW      [10:0] phase in quarter chips
0x000C   ``DSP_FREQ``       RW      [15:0] signed phase step, 2^-16 turn per
                                    sample
0x000D   ``DSP_STATUS``     RO      [12:0] tracked phase ``P`` (signed); [16]
                                    ``SIGN`` (1: the higher trial frequency was
                                    kept); [23:20] fragments combined; [24]
                                    ``DONE``; [25] ``BUSY``
0x000E   ``GPIO_OUT``       RW      [4:0]
0x000F   ``GPIO_OE``        RW      [4:0], 1 drives the pad
0x0010   ``GPIO_IN``        RO      [4:0], synchronized pad levels
0x0011   ``OVERRUN_COUNT``  RO      [31:0] samples lost, saturating
0x0012   ``TURNAROUND``     RO      [7:0] longest pass turnaround; [23:16]
                                    longest swap-to-pass-0 latency (cycles)
0x0013   ``PASSES``         RO      [4:0] fewest passes completed in a searched
                                    fragment (31 before the first); [31:16]
                                    fragments searched
0x0014   ``FRAGMENT``       RO      [31:0] fragments filled, ``f`` of the next
0x0018   ``RESULT``         RO      [15:0] window number; [16] ``DETECT``
0x0019   ``NOISE_FLOOR``    RO      [15:0]
0x001A   ``CAND0``          RO      [10:0] phase; [14:12] bin (signed); [15]
                                    valid; [31:16] power
0x001B   ``CAND1``          RO      as ``CAND0``
0x001C   ``CAND2``          RO      as ``CAND0``
0x001D   ``CAND3``          RO      as ``CAND0``
0x0100   ``SYMBOLS``        RO      256 words to 0x01FF: slot ``k`` of the
                                    combined symbols, [31:16] I, [15:0] Q
=======  =================  ======  =============================================

``rst_n`` clears every register to its reset value (0 where none is given).
``SOFT_SEARCH`` clears ``TURNAROUND``, ``PASSES``, ``FRAGMENT`` and the
despreader's state, and ``SOFT_INGEST`` clears ``OVERRUN_COUNT`` and
``FIFO_OVERFLOW``. Configuration registers keep their values through the soft
resets, ``IRQ_LOW`` included. ``OVERRUN_COUNT``, ``TURNAROUND``, ``PASSES``
and ``FRAGMENT`` also clear when a write changes ``SEARCH_EN`` from 0 to 1,
which alone starts a search.

With noise alone, the largest combined power of a window is, in the median,
12.3 times the noise floor at ``R = 1``, 7.1 at ``R = 2``, 4.6 at ``R = 4`` and
2.5 at ``R = 16``. The reset ratio of 4 (64 sixteenths) therefore detects noise
in nearly every window up to ``R = 4`` and starts an ``AUTO`` despreader on it.
For about one false detection in 100 windows, ``DET_RATIO`` should be about 161
at ``R = 2``, 98 at ``R = 4`` and 45 at ``R = 16``. At ``R = 1`` even the largest
setting, 255, detects noise in about 4% of windows. These figures come from the
reference model over 1,000 windows at ``R = 1`` down to 62 at ``R = 16``, with
noise of 16 per component and ``POWER_SHIFT`` 10.

Writing ``ARM`` clears ``DONE``, ``SIGN`` and the fragment count and sets
``BUSY``, which stays 1 while the despreader waits for its start fragment or a
detection and while it runs. ``P`` keeps its value until the window starts,
when it takes ``DSP_PHASE``.

``IRQ_LOW`` sets the level of ``irq``. At 0 the pin is low while no request is
held and high when it asserts, as on a release 1.1 part. At 1 it is high
while idle and low when it asserts. On a release 1.1 part, ``IRQ_ENABLE`` bit 8
reads 0 and ignores writes.

``pkt_det`` is active high in every release and follows ``STATUS.DETECT``. Once
either pin asserts, it stays asserted for at least 17 core cycles, and the
pulse at the pin is at least 160 ns at every corner. Earlier parts held
``irq`` 16 cycles in release 1.1 and ``pkt_det`` 16 cycles in releases 1.1
and 1.2, which can be slightly shorter than 160 ns at the pin.

Because ``rst_n`` clears ``IRQ_LOW``, ``irq`` is low during reset and after
it, until the host writes ``IRQ_LOW`` = 1 again. A host whose ``irq`` input is
active low must mask it from before it asserts ``rst_n`` until it has written
``IRQ_LOW`` = 1. Any change of ``IRQ_LOW`` moves the idle level of the pin,
which the host sees as an edge, so the input is masked across every such
write.

``SF_LOG2`` values of 0 and above 9 are stored as 1 and 9. The window number
restarts with each setting of ``SEARCH_EN``, so the first window reads 1, and
wraps at 16 bits. Candidates that are not valid read 0. ``DSP_STATUS`` bits
23:20 count the fragments combined modulo 16, so a window of 16 reads 0 once
``DONE`` is set. ``SOFT_SEARCH`` lets the fill go on and restarts ``f`` at 0,
while ``SOFT_INGEST`` drops the partial fragment and keeps ``f``. ``DSP_PHASE`` and
``DSP_FREQ`` are written by the despreader itself when ``AUTO`` takes a
detection.

GPIO
----

A ``gpio`` pad drives its ``GPIO_OUT`` bit while its ``GPIO_OE`` bit is 1 and
is an input otherwise. ``GPIO_IN`` reads every pad through a two-flop
synchronizer, whether the chip or the board drives it.

``GPIO_OUT`` and ``GPIO_OE`` change only when the host writes them, and are
loaded as every register is (SPI). A pad is valid within 20 ns of the
``core_clk`` edge at the pin that loads its register, with 10 pF on the pin. A
pad thus follows a write within 60 ns of the last ``spi_sclk`` edge of the
word. Because ``GPIO_OUT`` comes first in the map, a two-word burst from
``0x000E`` sets the level before it turns the driver on, and the second word is
loaded 32 ``spi_sclk`` periods after the first.

Where requests meet
-------------------

==============================  ============================================
case                            outcome
==============================  ============================================
host writes ``IRQ_STATUS`` in   the source that is set in that cycle stays
the cycle a source is set       set; only bits already set are cleared
a window ends during a read     the result registers are copied when the
burst                           burst ends; the burst reads one window. Two
                                windows can wait and are copied in order,
                                one cycle apart; a third replaces the second
                                (specification, Window results)
the host writes ``DSP_PHASE``   the detection's values win; the despreader
or ``DSP_FREQ`` in the cycle    uses the registers as they stand when it
``AUTO`` loads them             starts. ``AUTO`` loads them on the
                                ``core_clk`` edge after the one that sets
                                ``WINDOW``; a copy held by a read burst does
                                not delay the load, since ``AUTO`` takes the
                                window, not its copy
the host reads ``SYMBOLS``      the read returns the word as it is in the
while the despreader runs       store when it is served; order free
``ARM`` written while running   the running window restarts at the next
                                buffer swap
two SPI writes to one register  applied in frame order, each exactly once
``SEARCH_EN`` cleared during    the fill stops; the fragment being searched
a fragment                      is finished
``SEARCH_EN`` set again while   the fragment is finished, but its window is
that fragment is searched       dropped and its passes are not counted
                                (specification, Fragment buffers)
``SOFT_SEARCH`` during a pass   the pass is abandoned; the next completed
                                fragment after the reset starts a new window
``SOFT_SEARCH`` as a window     the window is copied whole if its results
ends                            were complete, else abandoned without using
                                a number
``SOFT_SEARCH`` shortly before  a fragment that completes during the
a fragment completes            16-cycle reset is lost; a later one waits
                                for its code and is searched as ``f = 0``;
                                with the sample clock more than about
                                2,900 ppm fast, the next fragment can be
                                lost instead
``IRQ_LOW`` written while       ``irq`` keeps its old polarity until it is
``irq`` is asserted             released and takes the new level one cycle
                                later (specification, IRQ and packet detect)
a window result changes         ``pkt_det`` gives one pulse, which ends at its
``DETECT`` while ``pkt_det``    minimum length if ``DETECT`` is 0 by then and
is held                         otherwise one cycle after ``DETECT`` falls
                                (specification, IRQ and packet detect)
==============================  ============================================

Test mode
---------

With ``test_mode`` at 1 the chip is a scan target. ``core_clk`` clocks every
register, ``gpio[4]`` is scan enable and chain ``k`` (0 to 7) enters on
``smp_i[k]`` and leaves on ``smp_q[k]``, whose pads then drive. Chains 0 to 3
pass through ``u_slice0`` and 4 to 7 through ``u_slice1``. All ``gpio`` pads
are inputs in test mode, and every reset follows the ``rst_n`` pad without its
synchronizer. ``test_mode`` must be 0 in operation.

The tester runs ``core_clk`` at a 40 ns period and times every other pin
against the rising edge at the ``core_clk`` pin.

==================================  =========  ======================================
pin                                 direction  timing
==================================  =========  ======================================
``test_mode``                       in         held at 1
``smp_i[7:0]``                      in         chain inputs, change 3 to 10 ns after
                                               a rising edge
``gpio[4]``                         in         scan enable, changes as ``smp_i``
``rst_n``                           in         changes as ``smp_i``
``smp_valid``, ``spi_mosi``         in         change as ``smp_i``
``spi_cs_n``, ``gpio[3:0]``         in         change as ``smp_i``
``smp_clk``, ``spi_sclk``           in         not used, the clock muxes select
                                               ``core_clk``
``smp_q[7:0]``                      out        chain outputs, held until a rising
                                               edge and strobed 10 ns before the next
``spi_miso``, ``irq``, ``pkt_det``  out        strobed as ``smp_q``
==================================  =========  ======================================

With a rising edge at 0 ns, an input that the tester sets after it is stable
from 10 ns to 43 ns, and the outputs are strobed at 30 ns. Scan enable is 1
while the chains shift. For a capture the tester lowers it after the last shift
edge and raises it after the capture edge, so it is 0 for one period around the
capture edge. The chain lengths follow from the layout, because the chains are
stitched by location, and are given with the hand-off (the integration notes,
Scan access).
