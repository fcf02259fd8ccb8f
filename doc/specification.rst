Peafowl-RX specification
========================

Peafowl-RX is the acquisition and despreading back end of an IEEE 802.15.4k
(LECIM) DSSS receiver for utility-metering collectors. An external radio
delivers 8-bit I/Q samples at 4 Msps, four samples per chip at 1 Mchip/s, on a
forwarded clock. The chip stores each 2,048-sample fragment, searches it for
the code phase and carrier offset of a transmitter, combines the search power
of repeated fragments, reports the four strongest separate peaks, and despreads
the fragments at the phase it found. A host sets the search and reads
candidates and soft symbols over SPI.

The chip is built in IHP SG13G2 with a 64-pad ring and a 100 MHz core clock.
It holds 8 SRAM macros and a hardened partition, ``search_slice``, that is
placed twice. The requirements' figure of about 30,000 standard cells is a
first estimate. The planned size of the chip is 41,463 logic cells over all
levels, at ``N_LANES`` 48 with the slice mapped for area: sign-off's
``all_levels_cells`` figure (buffers and ties left out, the slice counted
twice, as it is placed), measured at commit 3bddd94 and again in clean run c of
``make signoff`` at commit 50aa926. The flow's synthesis gives 23,209 cells at
the top (mapped for the 10 ns target) and 10,049 in each slice (mapped for
area), and a plain synthesis of the whole chip about 36,500 (README, Cell
count). Ports, pins and registers are listed in the interface specification
(Peafowl-RX interface). This page gives the function exactly enough to build
a bit-accurate model from it, and the rates, memories, clocks, resets and
floorplan that follow from it.

This page describes release 2.0. Release 1.2 is a metal-only change of
release 1.1, wired from the spare cells. It adds an active-low setting of
``irq``, holds the ``irq`` register one cycle longer and raises the metal
revision in ``ID``. Release 1.3 is a second metal-only change, made on release
1.2 from the spare cells as it would be made on a part already in the field.
It holds the ``pkt_det`` register one cycle longer as well and raises the metal
revision again. Release 2.0 is the next full mask set on the same die, pad ring
and package. Its RTL holds both changes as ordinary logic and behaves as
release 1.3 at every pin and register, with major revision 2 in ``ID``, and its
second step gates the core clock to save power (Clock gating plan). Parts of
the three earlier releases are in use, so each is described where they differ
(IRQ and packet detect, Revisions).

Rates and budgets
-----------------

The core clock runs at 100 MHz, and a sample arrives every 25 cycles, so a
fragment of 2,048 samples takes 51,200 cycles to arrive. While it arrives the
previous fragment is replayed 24 times from its buffer, one sample per cycle
into every lane. One replay is a *pass*.

A fragment's work is the latency from the buffer swap to the first sample of
pass 0 (at most 80 cycles), 24 passes of 2,048 cycles and 23 turnarounds. We
design the turnaround for 70 cycles against a limit of 80, so the work takes
at most 80 + 24 x 2,048 + 23 x 70 = 50,842 cycles. The 358 cycles left over
cover the radio's sample clock and the core clock up to 7,000 ppm apart. At
80-cycle turnarounds only 128 cycles would remain, and a radio 2,500 ppm fast
delivers a fragment 128 cycles early, so the design margin matters.

The *pass turnaround* is counted from the cycle in which the buffer read that
returns the last sample of a pass is issued, to the cycle in which the first
sample of the next pass of the same fragment reaches the lane accumulators. The
wait for the next fragment is not a turnaround. The latency from a buffer swap
to the first sample of pass 0 at the lanes is bounded separately at 80 cycles.
RTL assertions check both, and status registers keep the largest values seen.

Search size
~~~~~~~~~~~

The lane count ``N_LANES`` is a package parameter (48, 52, 56 or 60; the value
in use is recorded with the first synthesis in the run records). Each slice
holds ``N_LANES/2`` lanes. In pass ``p`` lane ``l`` tests the code phase
``h = N_LANES * p + l`` in quarter chips, so a fragment covers
``24 * N_LANES`` phases (1,344 at 56 lanes, 336 chips). Between passes the
code moves ``N_LANES/4`` chips, a whole number because ``N_LANES`` is a
multiple of 4.

Each lane sums its sign-selected samples over eight sub-blocks of 256 samples.
One combiner in each slice rotates the eight partial sums of each lane into 8
carrier-offset bins. A lane needs 8 read-modify-write cycles of the combiner's
store, so 28 lanes use 224 of the 256 cycles of a sub-block. At 64 lanes the
combiner would be busy in every cycle, which is why the count may move down
from 56 but not up to 64.

Code
----

Gold code
~~~~~~~~~

The chips are a Gold code, the sum modulo 2 of two maximal-length sequences of
degree 19, as used for the LECIM DSSS PHY in IEEE Std 802.15.4k, *Amendment 5:
Physical Layer Specifications for Low Energy, Critical Infrastructure
Monitoring Networks*, in its subclause on the Gold code generator. The two
polynomials below form a preferred pair: the second is the minimal polynomial
of the first sequence decimated by 3, which for odd degree gives the three
valued cross-correlation of a Gold family. The standard's text was not
available when this page was written, so the pair and the seed convention are
this design's own and are listed as an open item in ``signoff/pending``. A
different pair changes the two masks in ``peafowl_pkg`` and the model's own
copies of them (integration notes, Gold code pair).

============  =================================================  =============
generator     polynomial                                         seed register
============  =================================================  =============
``g1``        x^19 + x^5 + x^2 + x + 1                           ``SEED1``
``g2``        x^19 + x^13 + x^8 + x^5 + x^4 + x^3 + 1            ``SEED2``
============  =================================================  =============

Both generators are Galois registers of 19 bits. State ``s(0)`` is the seed,
which must not be zero. One step shifts the state left by one bit, drops bit
18, and, if the dropped bit was 1, XORs the low part of the polynomial (bits
18 to 0 of its mask) into the new state. The output of a generator at position
``c`` is bit 18 of ``s(c)``, and the chip at position ``c`` is
``g1(c) XOR g2(c)``. A chip of 0 stands for +1 and a chip of 1 for -1.

The polynomial masks are ``0x00027`` for ``g1`` and ``0x02139`` for ``g2``.
Both sequences have the period ``P = 2^19 - 1 = 524,287``, and every position
below is taken modulo ``P``.

Code positions
~~~~~~~~~~~~~~

Fragment ``f`` is the ``f``-th fragment filled since the search was started,
counted from 0, including fragments that were lost to an overrun. The code
position of phase ``h`` in fragment ``f`` is chip ``c0 + 512*f + h/4``, where
``c0`` is the ``CODE_OFFSET`` register. Sample ``n`` (0 to 2,047) of the
fragment is therefore paired with the chip at position

    ``c(h, f, n) = c0 + 512*f + floor((h + n) / 4)``

so a phase ``h`` means that the fragment's first sample lies ``h`` quarter
chips into the code from ``c0 + 512*f``.

``code_gen`` reaches any position by jump-ahead from the seed, and advances one
chip at a time from there. There are two copies, one for the search and one
for the despreader.

Ingest
------

The radio's samples are 8-bit two's complement. On each rising edge of
``smp_clk`` with ``smp_valid`` high, ``smp_i`` and ``smp_q`` are captured and
written into a four-entry FIFO with Gray-coded pointers, which the core side
reads as soon as a word is present. A write into a full FIFO is dropped and
sets the sticky status bit ``FIFO_OVERFLOW``. The core reads within 4 cycles of
a write, so this does not happen while both sides run.

DC removal
~~~~~~~~~~

I and Q each pass their own leaky integrator. With ``k = DC_SHIFT`` (1 to 15)
and a signed 24-bit accumulator ``a`` that ``rst_n`` and ``SOFT_INGEST`` clear, each
sample ``x`` is
handled as follows:

#. ``d = a >>> k`` (arithmetic shift, rounding toward minus infinity)
#. ``e = x - d`` (kept at 24 bits, since lowering ``DC_SHIFT`` leaves a large
   ``d`` for a while)
#. ``y = min(127, max(-127, e))``
#. ``a = a + e``

``DC_SHIFT = 0`` turns the removal off: ``y = max(-127, x)`` and ``a`` stays as
it is. Either way the samples that reach the buffers lie in [-127, 127]. The
integrator runs on every sample that leaves the FIFO, whether the search takes
it or not. The accumulator stays within 2^22 in magnitude, so 24 bits never
wrap.

Fragment buffers
~~~~~~~~~~~~~~~~

Two 1024x32 buffers alternate: one fills while the other is replayed. Samples
are packed two to a word. Sample ``n`` of a fragment lies in word ``n/2``, in
bits 15:0 for even ``n`` and 31:16 for odd ``n``, with I in the low byte and Q
in the high byte of each half.

``SEED1``, ``SEED2`` and ``CODE_OFFSET`` are read whenever a code position is
prepared, so they must be written before ``SEARCH_EN`` is set. Setting
``SEARCH_EN`` starts a search, and only a write that changes it from 0 to 1 does
so. Fragment 0 begins with the first sample
that leaves the FIFO after the core has seen the bit set, ``f`` starts at 0 and
the combining windows start afresh. The bench therefore keeps ``smp_valid``
low until the write of ``SEARCH_EN`` has completed. When the buffer that fills
holds 2,048 samples it is swapped with the replay buffer if the search has
finished all 24 passes of the fragment before; the filled fragment is then
searched. If the search is still busy, the filled fragment is lost: its 2,048
samples are added to ``OVERRUN_COUNT``, the same buffer fills again with the
next fragment, and ``f`` still advances. The search of a fragment also waits
until the code generator has prepared its pass 0 (380 cycles), which only
matters right after a soft reset of the search. A fragment that completes
while the search is idle but the code is not ready yet changes buffers at once,
so the fill goes on, and its search starts when the code is ready. Its search
then ends up to 380 cycles late, so with the sample clock more than about
2,900 ppm fast the next fragment can be lost instead. After ``SOFT_SEARCH`` it
is searched as ``f = 0``. A fragment that completes while the search datapath
is in reset is lost (Resets).

Clearing ``SEARCH_EN`` stops the fill at once and discards a partial fragment.
A fragment being searched is finished, and its powers still reach the map. If
``SEARCH_EN`` is set again before that fragment's search has ended, the fragment
belongs to the earlier search. It is searched to its end, but its window is
dropped: it is not copied to the result registers, sets no interrupt source,
gives no ``pkt_det`` pulse and starts no ``AUTO`` despreader. Its passes count
in neither ``PASSES`` nor ``TURNAROUND``. A completed fragment that still waits
for its code is dropped too.

A new ``WINDOW`` value takes effect at the next buffer swap, which counts the
fragment into the window. ``POWER_SHIFT`` and ``DC_SHIFT`` take effect at once,
so a fragment searched or filled across the write mixes both values.

Search
------

Lanes
~~~~~

In every pass the 2,048 samples of the replay buffer go to all lanes, one per
cycle in consecutive cycles. Lane ``l`` of pass ``p`` tests phase
``h = N_LANES * p + l`` and sums, for each sub-block ``k`` (0 to 7) of 256
samples,

    ``L(k) = sum over n in [256k, 256k + 255] of s(n) * chip(c(h, f, n))``

separately for I and Q, with the chip as +1 or -1. The sum is at most
256 x 127 = 32,512 in magnitude, so a signed 16-bit accumulator never
overflows. The loop of the accumulator is one cycle: a sign select and a
16-bit add.

The chips reach the lanes through a code delay line that runs through slice 0
and on into slice 1, one position per cycle. A lane further down the line sees
an older chip, so the lanes are laid along the line in descending phase.
Slice 0 holds lanes ``N_LANES/2`` to ``N_LANES - 1`` and slice 1 holds lanes 0
to ``N_LANES/2 - 1``. Inside a slice, *local lane* ``j`` (0 to
``N_LANES/2 - 1``) sits ``j`` positions from the slice's ``code_in``, and
stands for global lane ``l = N_LANES - 1 - j`` in slice 0 and
``l = N_LANES/2 - 1 - j`` in slice 1. The top delays slice 1's samples by the
code latency through slice 0 and the boundary registers, so both slices see
each sample with the right chips.

Frequency combiner
~~~~~~~~~~~~~~~~~~

The combiner drops the 4 low bits of each component of ``L(k)``
(``x = L_I(k) >>> 4``, ``y = L_Q(k) >>> 4``, so ``|x|, |y| <= 2,032``) and
rotates the result for each bin ``b`` from -4 to 3 by ``exp(-j*2*pi*b*k/8)``.
With ``m = (b * k) mod 8`` the rotation uses only swaps, negation and one
constant:

====  ===============  ====  ===============
m     rotated (I, Q)   m     rotated (I, Q)
====  ===============  ====  ===============
0     (x, y)           1     (u, v)
2     (y, -x)          3     (v, -u)
4     (-x, -y)         5     (-u, -v)
6     (-y, x)          7     (-v, u)
====  ===============  ====  ===============

where ``u = ((x + y) * 181) >>> 8`` and ``v = ((y - x) * 181) >>> 8``, 181/256
standing for 1/sqrt(2). A rotated component is at most 2,874 in magnitude, and
the sum over the 8 sub-blocks at most 22,992, so the bin sums ``S_I(b)`` and
``S_Q(b)`` are exact in signed 16 bits and never saturate.

Each slice keeps the running sums in its two-port 256x32 store, word
``8*j + (b + 4)`` for local lane ``j``, with I in bits 31:16 and Q in bits
15:0. Sub-block 0 writes its rotated values without adding. Sub-blocks 1 to 6
add to the stored values. Sub-block 7 does not write back: it adds and passes
the sums to the power stage. The combiner takes the lanes in local order and,
for each lane, the bins in the order -4, -3, ..., 3.

Bins are signed, so bin ``b`` stands for ``b * 1,953.125 Hz`` (4 MHz / 2,048).
The sub-blocks repeat at 15,625 Hz, so bin -4 responds to -7,812.5 Hz and to
+7,812.5 Hz alike. The despreader resolves that sign (see below).

Power stage
~~~~~~~~~~~

The power of a bin is ``S_I^2 + S_Q^2`` (at most about 1.06e9, 31 bits
unsigned), shifted right by ``POWER_SHIFT`` (0 to 31) and saturated to 16
bits:

    ``w = min(65535, (S_I^2 + S_Q^2) >> POWER_SHIFT)``

Each slice emits one power per cycle for ``N_LANES/2 * 8`` cycles per pass,
with its local lane and bin. A full-scale matched signal (I = Q = 127) gives a
power of 5.28e8, so a window of 16 such fragments needs a shift of 17 to stay
below the map's 16-bit limit. ``POWER_SHIFT`` and the slice's port
``seq_power_shift`` are therefore 5 bits wide.

Soft-combining map
------------------

The map holds one 16-bit power for each phase and bin, four to a 64-bit word
and two words per phase. Bin ``b`` lies in word ``(b + 4) / 4`` of its phase,
in bits ``16*((b + 4) mod 4) + 15`` down to ``16*((b + 4) mod 4)``.

A combining window is ``R`` consecutive searched fragments (``R`` from 1 to
16, register ``WINDOW``). Fragments lost to an overrun are not counted. The
first fragment of a window writes its powers without adding. The later ones
add each power to the stored one and saturate at 65,535.

Banks
~~~~~

The map spreads over three 1024x64 single-port banks by ``(s + p) mod 3`` for
slice ``s`` and pass ``p``. The two slices always write different banks in the
same pass, and each bank is busy every other cycle during a burst: a word
completes every 4 cycles per slice, and its read and write take two. Every
bank holds 16 of the 48 (slice, pass) pairs. The word for local lane ``j``,
word ``w`` (0 or 1) of slice ``s`` in pass ``p`` lies in bank ``(s + p) mod 3``
at address

    ``(8*s + floor(p / 3)) * N_LANES + 2*j + w``

which is at most 895 at 56 lanes and 959 at 60.

Peak list and noise floor
~~~~~~~~~~~~~~~~~~~~~~~~~

In the last fragment of a window every updated (accumulated) power is also
seen by the noise-floor accumulator and by the peak sorter.

The noise floor is the mean of all ``24 * N_LANES * 8`` accumulated powers of
that fragment, computed as ``NF = floor(T * K / 2^32)`` where ``T`` is their
sum and ``K = floor(2^32 / (192 * N_LANES))`` (466,033 at the 48 lanes built).

The sorter keeps four separate peaks. It first reduces each phase to its
strongest bin: the largest of the 8 powers, the lowest bin on equal powers.
These reduced results ``x = (w, h, b)`` reach the list in a fixed order: pass by
pass, and in each pass by local lane ``j`` from 0, slice 0's lane before slice
1's. For each ``x`` with ``w > 0``, with ``C`` the list:

#. Let ``M`` be the entries of ``C`` whose phase lies within 3 of ``h``.
#. If ``M`` is not empty: if ``w`` is larger than every power in ``M``, remove
   all of ``M`` and insert ``x``; otherwise drop ``x``.
#. If ``M`` is empty and ``C`` holds fewer than 4 entries, insert ``x``.
#. If ``M`` is empty and ``C`` is full: if ``w`` is larger than the smallest
   power in ``C``, remove that entry (of equal smallest powers, the one
   inserted last) and insert ``x``; otherwise drop ``x``.

Entries therefore always lie at least 4 phases apart, so one strong
transmitter, which lights up its neighbouring phases and bins, takes one entry
and leaves the others to separate peaks. The list is reported by power,
largest first, and among equal powers the earlier inserted first.

Detection
~~~~~~~~~

A window detects a transmitter when the list is not empty and
``16 * w0 > NF * DET_RATIO``, with ``w0`` the first entry's power and
``DET_RATIO`` an 8-bit register in sixteenths. The ratio is read when the noise
floor of a window's last fragment is worked out.

Window results
~~~~~~~~~~~~~~

When the last power of a window's last fragment has been taken, the
candidates, the noise floor, the detection flag and the window number (a
16-bit count of completed windows since the search started, the first being 1)
are taken from the map and copied into the result registers in the next cycle.
The interrupt source ``WINDOW`` is set with the copy, and ``DETECT`` too when
the window detected.

If an SPI read burst is open at that moment, the copy waits until the burst
ends, so a burst never mixes two windows. Two windows can wait, the first that
ended and the latest. When the burst ends they are copied in order, one core
cycle apart, and each sets the interrupt sources and gives ``pkt_det`` its
``DETECT``. A window that ends while two already wait replaces the latest, and
the gap in the window numbers shows the loss.

A window is taken whole or not at all. One whose results are complete before
``SOFT_SEARCH`` is applied is copied as usual, and one that the soft reset
stops is abandoned without using a number, so the later windows number on from
the last one taken. Setting ``SEARCH_EN`` drops the windows that still wait,
and the new search numbers its own from 1.

Despreader
----------

The despreader does not read the fragment buffer itself. It takes the sample
stream that the lanes receive during pass 2 of each fragment (and pass 3 in a
sign trial), which leaves its code generator two passes to jump to the
fragment's position, runs its own code generator at the chosen phase, removes the
carrier by a frequency word, and sums each symbol's chips. Symbols of ``R_d``
consecutive searched fragments are combined coherently in the 512x32 store.
The result is then held until the host has read it and arms the despreader
again.

Start
~~~~~

Writing ``ARM`` in ``DSP_CTRL`` arms the despreader, which starts with the
first fragment whose buffer swap follows the write. With ``AUTO`` set, an
armed despreader waits instead for a window that detects. It then loads
``DSP_PHASE`` with the first candidate's phase and ``DSP_FREQ`` with its bin
times 32, and starts with the fragment two after the last fragment of that
window. The first fragment of a despreading window is its fragment 0. The
fields of ``DSP_CTRL`` other than ``ARM`` are read when a despreading window
starts.

Setting ``SEARCH_EN`` leaves the despreader as it is: a window that waits for
its start or runs goes on with the new search's fragments, so the host writes
``ARM`` again after setting ``SEARCH_EN``.

Derotation
~~~~~~~~~~

``DSP_FREQ`` is a signed 16-bit phase step per sample in units of 2^-16 of a
turn (61.035 Hz), so bin ``b`` is ``32 * b`` and the host can trim a residual
offset inside a bin. The phase of sample ``n`` of despreading fragment ``g``
is ``phi = (DSP_FREQ * (2048 * g + n)) mod 2^16``, continuous across
fragments. With ``a = phi >> 10`` (64 steps) and the table
``C(a) = round(127 * cos(2*pi*a/64))``, ``S(a) = round(127 * sin(2*pi*a/64))``
(halves rounded away from zero), the derotated sample is

    ``I' = (I*C + Q*S) >>> 7``, ``Q' = (Q*C - I*S) >>> 7``

which lie in [-179, 178], since the shift rounds toward minus infinity.

Symbols
~~~~~~~

A symbol spans ``SF`` chips, a power of two from 2 to 512 (``SF_LOG2`` 1 to 9).
Symbols start where the code position, counted from ``c0``, is a multiple of
``SF``, as the transmitter's do, and the data repeat every 512 chips, once per fragment.
Sample ``n`` belongs to the chip at position ``q = c0 + 512*f + floor((P + n)/4)``
(without the modulo), where ``P`` is the despreader's tracked phase, and to
slot ``k = floor(q' / SF) mod (512 / SF)`` with ``q' = q - c0``. The derotated
sample, negated where the chip is 1, is added into the symbol accumulator
(signed 21 bits for each of I and Q, at most 366,592 in magnitude).

A symbol is complete at the sample of its last chip's last quarter, and its
accumulators are cleared only when it is written. When a tracking step skips
that sample the sum runs on into the next symbol, and when a step repeats it a
symbol of one sample is written. It is then
shifted right by ``SYM_SHIFT`` (0 to 15, arithmetic), saturated to signed 16
bits and written to slot ``k`` of the current half of the store. A fragment
therefore completes ``512/SF`` slots, each once. The first symbol of a
fragment usually began in the previous fragment: its partial sum is carried
over in a register, and the derotation phase is continuous, so it adds up
coherently. In fragment 0 of a despreading window a symbol that began before the
fragment's first sample has no beginning: it is written as zero, and counts as
zero in the tracking sums below.

Combining
~~~~~~~~~

The store holds two halves of 256 words: the current fragment at addresses 0
to 255 and the running sum at 256 to 511, I in bits 31:16 and Q in bits 15:0.
After fragment 0 the current half is copied into the sum. After each later
fragment the despreader measures the phase of

    ``Z = sum over slots k of cur(k) * conj(sum(k))``

(exact, signed accumulators of at least 42 bits), quantizes it to ``q`` in 16
steps of 22.5 degrees, and adds the current half, rotated by ``-q`` steps, into
the sum with 16-bit saturation. The rotation uses the derotation table at
``a = 4*q`` with the same arithmetic as above.

``q`` is found exactly from ``X = Z_I`` and ``Y = Z_Q``. In the first quadrant,
``i`` counts the thresholds ``T`` of 815, 2,737, 6,130 and 20,592 (the tangents
of 11.25, 33.75, 56.25 and 78.75 degrees in units of 2^-12) for which
``4096 * |Y| > T * |X|``. Then ``q = i`` for ``X >= 0, Y >= 0``, ``q = 8 - i``
for ``X < 0, Y >= 0``, ``q = 8 + i`` for ``X < 0, Y < 0`` and
``q = (16 - i) mod 16`` for ``X >= 0, Y < 0``. A ``Z`` of zero gives ``q = 0``.

Tracking
~~~~~~~~

Two more accumulators despread the same samples with the chip of phase
``P + 1`` (early) and ``P - 1`` (late), over the same symbol boundaries. For
each of prompt, early and late the despreader sums ``|I| + |Q|`` of the
shifted and saturated symbols of the fragment. After a fragment, if the early
sum exceeds the prompt's and is at least the late sum, ``P`` increases by one
sample; otherwise, if the late sum exceeds the prompt's, ``P`` decreases by
one. The change applies from the next fragment. ``DSP_STATUS`` reports the
tracked phase.

Sign of bin -4
~~~~~~~~~~~~~~

When the despreader was started by a detection in bin -4, or ``TRIAL`` is set,
fragment 0 of the window is despread twice: pass 2 at ``DSP_FREQ`` into the
current half, and pass 3 at ``DSP_FREQ + 256`` (15,625 Hz higher) into the sum
half. The pass with the larger trial metric ``M`` wins, the lower frequency on a
tie. If pass 3 wins, the despreader uses the higher word for the rest of the
window (the register keeps its value) and the sum half is kept; otherwise the
current half is copied into the sum. The carried partial symbol is the winner's.
``DSP_STATUS.SIGN`` reports which frequency was kept.

``M`` is taken over the pass's prompt symbols in the order they complete: the
first one with its real sum, even where the store gets zero because it began
before the fragment, every complete symbol, and the partial symbol left in the
accumulators after the last sample. Each is shifted and saturated as the store's
words are, and the partial one reaches neither the store nor the tracking sums.
With ``(I_k, Q_k)`` a symbol and ``(I_p, Q_p)`` the one before it in the pass
(zero before the first),

    ``M = sum over k of I_k^2 + Q_k^2 + |I_k*I_p + Q_k*Q_p| - |Q_k*I_p - I_k*Q_p|``

exact in signed 43 bits. ``M`` does not depend on the angle of the symbols. The
energy term decides at large SF, where the wrong word's symbol averages out.
The second term decides at small SF: it measures the turn between consecutive
symbols with the data sign removed, and the wrong word turns by ``SF/64`` of a
turn from one symbol to the next.

With no noise the trial keeps the right word at every SF from 2 to 512, every
``DSP_PHASE`` and carrier phase, and up to 900 Hz off the bin centre, as long
as the shifted symbols are at least 10 in magnitude. With noise it keeps the
right word in at least 99% of windows when each shifted symbol is at least 10
in magnitude and its signal-to-noise ratio (magnitude over the noise rms of one
component) is at least 10 dB. From SF 4 to SF 64 about 6 dB is enough, while
SF 128, 256 and 512 need about 8, 11 and 13 dB, because a fragment then holds
four symbols or fewer. Below these levels the trial is not reliable.

Window and holding
~~~~~~~~~~~~~~~~~~

After ``R_d`` fragments (``DSP_CTRL.FRAGMENTS`` + 1, 1 to 16) the despreader
sets ``DONE``, raises the interrupt source ``SYMBOLS`` and holds the sum half
until ``ARM`` is written again. The host reads the sum half as the symbol
window of the register map, by bursts of any length. A read while the
despreader runs is served within 16 core cycles and returns the word as it is
in the store at that moment. After ``ARM`` the symbol window is not defined
until the new window has written it. An ``ARM`` that restarts a running window
stops the combining of the fragment in hand.

Clock offsets tolerated
~~~~~~~~~~~~~~~~~~~~~~~

A transmitter whose chip rate differs from the radio's sampling by ``e``
moves the code by ``2,048 * e`` samples a fragment. The search combines ``R``
fragments at a fixed phase. A move of one phase step over the window leaves the
best fixed phase within half a step, so the search loses less than half of a
phase step when ``|e| <= 1 / (2,048 * R)``: 30 ppm at ``R = 16`` and 488 ppm at
``R = 1``.
The despreader's tracking moves one sample after a fragment and keeps up while
the drift stays under half a sample a fragment, ``|e| <= 244 ppm``.

A residual carrier offset inside a bin, up to 977 Hz, turns a fragment by up to
180 degrees against the last. The phase alignment takes any such turn, since
it measures it afresh after every fragment.

Clocks, resets and modes
------------------------

=============  ==========  ===================  ==============================
clock          source      period               notes
=============  ==========  ===================  ==============================
``core_clk``   pad         10 ns func, 40 ns    also the scan clock
                           shift and capture
``smp_clk``    pad         250 ns               forwarded by the radio,
                                                asynchronous to ``core_clk``
``spi_sclk``   pad         50 ns or longer      asynchronous, runs only during
                                                a transfer
=============  ==========  ===================  ==============================

In shift and capture mode ``test_mode`` is 1 and clock muxes put every
``smp_clk`` and ``spi_sclk`` register on ``core_clk``, so every register is on
a scan chain. Scan enable comes from the ``gpio[4]`` pad while ``test_mode`` is
1. Each chain passes the top's own flops and then a slice; the slice's scan
input is gated by scan enable (a kit AND gate in ``peafowl_core``), so that in
operation it stays at 0 and its wire across the die does not toggle.

Crossings
~~~~~~~~~

===========================  ===============================================
crossing                     scheme
===========================  ===============================================
sample FIFO                  Gray pointers, two-flop synchronizers each way
SPI command and write data   held words, qualified by a toggle that a
                             two-flop synchronizer brings into the core
SPI read data                held in the core from the read toggle on, and
                             taken by ``spi_sclk`` at the end of the dummy
                             byte, at least 300 ns later
SPI reset flag               core flag into the SPI reset (see below)
``gpio`` inputs              two-flop synchronizers
``rst_n``                    asynchronous assertion, synchronized release in
                             the core and sample domains
``test_mode``                static in every mode
===========================  ===============================================

Resets
~~~~~~

===================  ==============================  =======================
reset                what it clears                   minimum length
===================  ==============================  =======================
``rst_n`` low        everything; the core and         500 ns
                     sample domains assert at once
                     and release through their own
                     two-flop synchronizers
``SOFT_SEARCH``      search sequencer, code           self-timed, 16 core
                     generators, both slices, map     cycles
                     control, despreader
``SOFT_INGEST``      ingest on both clocks,           self-timed, 128 core
                     fragment buffer control          cycles
``spi_cs_n`` high    SPI shift register, bit          50 ns
                     counter and frame state
===================  ==============================  =======================

``rst_n`` must be low for at least 500 ns with ``core_clk`` running. The sample
side asserts at once and does not need its clock: ``smp_clk`` need not run
during ``rst_n``, the sample side leaves reset on the second ``smp_clk`` edge
after ``rst_n`` rises, and samples on those two edges are dropped. The register
file, the result registers and the interrupt state are reset only by ``rst_n``.

A soft reset is requested by writing 1 to its bit in ``CTRL``. The bit reads as
1 while the reset is applied and clears itself. The ingest reset lasts 128 core
cycles because it must reach the ``smp_clk`` side through a synchronizer: that
is three sample clock periods at 2,500 ppm fast, with margin. Samples that
arrive while the ingest is in reset are dropped and are not counted as
overruns. While the search datapath is in reset, a fragment completed by the
ingest is lost and counted as an overrun.

The SPI domain has no free-running clock, so it cannot release a reset through
a synchronizer. Its shift register, bit counter and frame state are reset
asynchronously while ``rst_n`` is low, or ``spi_cs_n`` is high, or the core's
``spi_ready`` flag is clear. ``rst_n`` clears that flag, and the core sets it
once it has seen ``spi_cs_n`` high through a two-flop synchronizer. The SPI
logic thus leaves reset only on a falling ``spi_cs_n``, never on the release of
``rst_n`` in the middle of a frame, whose remaining bits are ignored. The host
must hold ``spi_cs_n`` high for at least 50 ns between frames and lead the
first rising ``spi_sclk`` edge by at least 30 ns after ``spi_cs_n`` falls,
which is timed as recovery. The first frame after ``rst_n`` may start 100 ns
after ``rst_n`` rises. The words and toggles handed to the core are reset by
``rst_n`` alone, never by ``spi_cs_n``, so raising ``spi_cs_n`` half a period
after the last edge of a write does not lose it.

No port accepts a transfer while the logic behind it is in reset: the SPI
frame is ignored, and samples are dropped.

IRQ and packet detect
~~~~~~~~~~~~~~~~~~~~~

The host samples ``irq`` and ``pkt_det`` asynchronously, so each is driven
from a register that stays set for a minimum time once it is set. The ``irq``
register is set while any interrupt source in ``IRQ_STATUS`` is set and enabled
in ``IRQ_ENABLE`` (the request). ``pkt_det`` follows the detection flag of the
latest window result (``DETECT`` in ``STATUS``).

In release 1.1 both registers are held for 16 cycles and drive their pins
directly, active high. At the 10 pF board load the ``Out16mA`` pad rises more
slowly than it falls (0.2 to 0.3 ns in its slow tables), and with the early and
late derates on the clock and output paths a pin's latest rise comes about
1.1 ns after its earliest fall at slow (0.7 ns at fast), so a high pulse of 16
cycles at the register is 158.9 ns at the pin at slow (159.3 ns at fast), short
of 160 ns (the pin check, ``make irq-pin``). Release 1.2 therefore holds
the ``irq`` register for 17 cycles, one past its count, before it can fall, and
leaves ``pkt_det`` as it was. Release 1.3 holds the ``pkt_det`` register for 17
cycles in the same way, and release 2.0 holds both registers so in its RTL. A register held for 17 cycles gives a pulse of at
least 16 cycles (160 ns) at the pin at the slow and fast corners, and for
``irq`` in either setting. Both pins are valid within 12 ns of the edge at the
``core_clk`` pin in every release (I/O budgets).

From release 1.2 the ``irq`` pin is the XOR of the ``irq`` register and an
applied copy of ``IRQ_LOW``. At ``IRQ_LOW`` = 0 it behaves as in release 1.1,
and at 1 it is inverted, high while idle and low when it asserts. The copy
takes ``IRQ_LOW`` only at an edge where ``irq`` is idle, that is, where the
register is low and the request is clear, so the register stays low. The two
inputs of the XOR gate therefore never change at the same edge, and the pin
never glitches. A write also never shortens an assertion. With the ``irq``
register rising at edge 0 and falling at edge ``r`` (17 at the earliest, later
while the request stays set), a write that loads ``IRQ_LOW`` at edge ``w``
reaches the pin as follows:

====================  ====================================================
``IRQ_LOW`` loaded    pin
====================  ====================================================
``w < -1``            new level from edge ``w + 1``, so the assertion at
                      edge 0 comes out in the new polarity
``-1 <= w <= r``      old polarity up to edge ``r``, the old idle level for
                      the cycle after it, new level from edge ``r + 1``
``w > r``             new level from edge ``w + 1``
====================  ====================================================

Edge -1 is the one at which the request is set, so ``irq`` is no longer idle
after it. For example, with ``r = 17`` and ``IRQ_LOW`` loaded with 1 at edge
5, the pin is high from edge 0, low from edge 17 and high again, now idle, from
edge 18. If the request is set again at edge ``r``, the register rises again at
edge ``r + 1`` and the change waits for the end of that assertion as well.

``rst_n`` clears ``IRQ_LOW``, its applied copy and the ``irq`` register
together, so the pin is low during reset. The soft resets leave ``IRQ_LOW`` as
it is.

From release 1.3 the ``pkt_det`` register has a count (``pkt_hold``) and a
hold-tail register (``pkt_tail``) of its own, of the same design as the ``irq``
register's in release 1.2 and shared with nothing. At every core clock edge
the tail is loaded with 1 if ``pkt_det`` is high with the count at 0, and with
0 otherwise. ``pkt_det`` and the count are loaded as follows:

===========  =====  ====  ===============  ==================================
``pkt_det``  count  tail  ``pkt_det``      count
===========  =====  ====  ===============  ==================================
low          any    any   the flag         15 if the flag is high, else kept
high         not 0  any   high             count - 1
high         0      low   high             0
high         0      high  the flag         0
===========  =====  ====  ===============  ==================================

The third row is the 17th cycle. Releases 1.1 and 1.2 have no tail, and
``pkt_det`` takes the flag at every edge where it is high with the count at 0.

The flag is a core-clock register, so it changes at an edge and ``pkt_det``
sees the new level at the next edge. With the flag rising at edge 0 while
``pkt_det`` is low, ``pkt_det`` rises at edge 1, and cycle ``k`` of the pulse
runs from edge ``k`` to edge ``k + 1``. From release 1.3 the count reaches 0 at
edge 16 and cycle 17 is the tail. The flag is sampled at edge 18, at the end of
the 17th cycle. If it is low there, ``pkt_det`` falls at edge 18. If it is
high, ``pkt_det`` stays high until the first edge at which the flag is sampled
low, so two detections that meet at the end of the tail give one longer pulse.
In releases 1.1 and 1.2 the flag is sampled at edge 17, at the end of the 16th
cycle.

The flag can change inside a pulse when a read burst holds one window's
results until shortly before the next window ends (Window results). Such a change
does not restart the count or give a second pulse. A flag that changes at
edge ``k``, so in cycle ``k``, has this outcome (a rise means that the flag
fell earlier in the pulse and comes back):

=====  =====================  =====================  =====================  =====================
cycle  flag falls,            flag falls,            flag rises,            flag rises,
       releases 1.1 and 1.2   1.3 and 2.0            releases 1.1 and 1.2   1.3 and 2.0
=====  =====================  =====================  =====================  =====================
1-16   falls at edge 17,      falls at edge 18,      stays high until the   stays high until the
       16 cycles              17 cycles              flag is sampled low    flag is sampled low
17     falls at edge 18,      falls at edge 18,      falls at edge 17 and   stays high until the
       17 cycles              17 cycles              rises again at edge    flag is sampled low
                                                     18 (a new pulse)
=====  =====================  =====================  =====================  =====================

Past its minimum length a pulse ends one edge after the flag falls. Once
``pkt_det`` has fallen, a rise of the flag starts a new pulse of at least 17 cycles (16 in
releases 1.1 and 1.2). ``pkt_det`` can rise again at the edge right after the
one at which it fell, if the flag is high then. A flag that falls inside the
pulse and rises again at edge 18 from release 1.3 therefore takes ``pkt_det`` low
at edge 18 and high again at edge 19, as a rise in cycle 17 does in releases
1.1 and 1.2 one edge earlier.

The ``pkt_det`` register drives its pin through the pad's buffer with no gate
after it in every release, so its path to the pin is the same as in release 1.1
and the pin cannot glitch. ``rst_n`` clears ``pkt_det``, its count and, from
release 1.3, its tail. The soft resets reach ``pkt_det`` only through the
detection flag, as in release 1.2.

Memories
--------

===============  ================================  ================  ===========
instance         macro                             level             use
===============  ================================  ================  ===========
``u_frag0/1``    ``RM_IHPSG13_1P_1024x32_c2_bm_``  top               fragment
                 ``bist``                                            buffers
``u_map0..2``    ``RM_IHPSG13_1P_1024x64_c2_bm_``  top               map banks
                 ``bist``
``u_sym``        ``RM_IHPSG13_1P_512x32_c2_bm_``   top               symbols
                 ``bist``
``u_store``      ``RM_IHPSG13_2P_256x32_c2_bm_``   ``search_slice``  bin sums
                 ``bist``
===============  ================================  ================  ===========

Each macro sits behind a wrapper (``sram_1p_1024x32``, ``sram_1p_1024x64``,
``sram_1p_512x32``, ``sram_2p_256x32``) that ties ``A_DLY`` and ``B_DLY`` to 1
and the BIST inputs off. The macros give read data 7.3 ns after the clock at
the slow corner (1024 words), 6.4 ns (512x32) and 5.3 ns (two-port), so every
SRAM output goes straight into a register placed at the macro pins. The
placer does not always keep that register at the pins: some of ``u_sym``'s
data registers landed a few hundred microns away, past the SRAM Liberty's
64 fF output limit at slow, so the timing ECO buffers every macro output whose
extracted load is over 85% of its limit. The 512x32 read leaves room for that
buffer.

Levels
------

``peafowl_chip`` is the top: the pads, ``clock_reset``, ``ingest``,
``fragment_buffer``, ``search_seq``, two ``code_gen``, ``soft_map``,
``despreader``, ``spi_slave``, ``reg_file``, ``irq_ctrl``, six SRAMs and the
two slices ``u_slice0`` and ``u_slice1``. ``search_slice`` is the hardened
partition. Its lane count and boundary latencies come from ``peafowl_pkg``,
which both levels read; it takes no parameter override.

Every data and control port of the slice is registered on both sides of the
boundary, so a path across the edge runs from one flop to one flop. ``rst_n``,
``test_mode`` and ``scan_en`` are not registered: the slice takes the top's
synchronized core reset, and ``scan_en`` is timed as a port in shift mode.

The top reads the slice through timing views written at the edges its pins see.
Each data input is driven by a ``buf_4`` placed beside the pin, just outside the
slice's keep-out, so that it arrives with that buffer's edge over a short wire
(about 0.06 ns at slow, 0.035 ns typical, 0.025 ns fast), and the views state each
input's setup and hold at that edge. The clock pin has its own buffer (Clock
tree). ``make clock-tree`` checks the driver and edge of every slice input against
the views'.

Floorplan
---------

The die and core are square. The flat starting utilization is 52%: all
standard-cell area of both levels, as synthesized, plus all SRAM area, over the
core. At 48 lanes the top's cells take about 336,000 um2, each slice's
193,000 um2, the six top SRAMs 1,152,000 um2 and the two stores 96,000 um2 each,
so the core is about 3.97 mm2, 1,993 um a side. A 35 um core margin, a 180 um
pad row and the 140 um bond-pad and seal-ring margin on each side give a die of
2,694 um. The pad ring is core-limited, so pads are spread with fillers in the
inherited order. The placed top (run record of 2026-12-24, placement of both levels)
measured a die of 2,694 x 2,694 um (7.26 mm2) and a core of 1,992.96 x
1,992.06 um, a flat starting utilization of 52.06%. With the RTL frozen, this
outline is the design's limit. The slice has since been mapped for area (183,500
um2). The top keeps abc's delay mapping but not the buffering and sizing after it,
since the sign trial's multiplier led them to grow the whole top (run record Top
synthesis, abc's buffering). With the function mends of release 2.0 the flat
starting utilization on the present synthesis is 52.94% (``make flat-utilization``).

The layout follows the data flow from south to north:

================  =======================================================
row               contents
================  =======================================================
south row         ``u_frag0`` and ``u_frag1`` at the south-west corner
                  near the sample-bus pads, then ``u_map2``, pins up (MX)
south channel     ingest, fragment-buffer control, search sequencer,
                  despreader, with ``u_sym`` at the west end, pins up
slice row         ``u_slice0`` and ``u_slice1`` side by side
north channel     map control, sorter, SPI and registers near the SPI pads
north row         ``u_map0`` and ``u_map1``, pins down (R0)
================  =======================================================

SRAMs keep a 40 um halo, and the 40 um gaps between SRAMs of one row carry
soft placement blockages. The channels between the rows stay open, because
they hold the logic at the SRAMs' pins. The samples enter each slice at its
south edge with the code line, and the powers leave at its north edge toward
the map.

The channel widths follow from what each channel must hold. Along the core's
1,993 um, the rows take 336 um each, the symbol store 191 um and the slices
696 um, which leaves 433 um for the channels. Across, the slices take 1,720 um
and stand 140 um apart, which leaves 60 um of rows between their keep-outs,
enough for one TopMetal1 strap of each supply to cross them. The south channel below the
symbol store keeps 100 um for the fragment buffers' pins, and the slices sit
one more 100 um channel above the symbol store, so the north channel gets the
other 233 um. In the placed top (run record of 2026-12-24, top closure) the
south side holds 269,000 um2 of cells (ingest, fragment-buffer control,
search sequencer and the despreader with its code generator), about 41% of
its free area, and the north channel 122,000 um2 (the map's bank pipelines,
sorter, noise floor, SPI and registers), about 21% of its 590,000 um2 with the
free corner beside ``u_map1``. The north channel is kept that wide although
its cells would fit in less, because every bank pipeline reads and writes
both rows. A word of ``u_map2`` leaves the south row, passes the 140 um gap
between the slices, is added in the north channel and goes back, so the gap
and the channel carry about 400 wires and their repeaters. A first layout
with 60 um between the slices and a soft blockage over every channel up to
200 um wide pushed the bank pipelines south of the slice row, where a
``nand3_1`` drove 750 um of wire with a 2.65 ns slew. The SDC now also caps
every transition at 1.0 ns, a tenth of the period, so such nets are buffered
before routing.

The slice is 860 x 696 um. Its cells without buffers take 186,400 um2 and the
store 96,267 um2, so the core starts at 50% density, which leaves room for the
15 to 20 points that scan, the clock tree and repair add while routing only up
to Metal5. The store lies along the north edge in R0, its pins facing the
combiner.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a change of function after
release can be made in the metal layers alone. A cluster can build a register
bit with its decode or a small state machine:

====================  =====
cell                  count
====================  =====
``sg13g2_sdfrbpq_1``  2
``sg13g2_nand2_1``    2
``sg13g2_nor2_1``     2
``sg13g2_inv_1``      2
``sg13g2_mux2_1``     1
``sg13g2_xor2_1``     1
``sg13g2_a21o_1``     1
``sg13g2_buf_2``      1
``sg13g2_tielo``      4
====================  =====

Every input is tied low, at most eight to a tie cell (the Liberty fanout
limit), and every output is left open. The cells are named ``spareN_KIND``
after their cluster and take about 250 um2 a cluster. They are not planned
cells, although sign-off's cell count over all levels includes them.

An ECO wires a spare cell to logic nearby without new buffers, so the longest
wire that it may add is what the weakest spare output drives within the
transition aim of repair, 0.8 ns at the slow corner (20% under the SDC's
1.0 ns). ``sg13g2_xor2_1`` reaches that at 60 fF. Two loads of 5 fF leave
50 fF of wire, about 250 um at the flow's 0.17 fF/um raised 12% for maximum
RC. That wire adds under 20 ps of its own, and a path of a register and four
spare gates at this load takes about 3 ns, so at 100 MHz the slew binds
before the period does. A cluster at the centre of a square reaches every
point of the square within one side (Manhattan), so the pitch is 225 um, which
leaves 25 um for legalization to move the cluster's cells. The count
follows the logic: one cluster for every 1,000 logic cells, or 12 spare gates
per 1,000, which is at least 24 clusters at the top (23,209 cells) and 11 in
the slice (10,049).

The clusters are placed after global placement by a script that puts one at
the free point nearest the centre of every 225 um square of the core that has
room outside the macros' keep-outs and hard placement blockages (``flow/common/spare_cells.tcl``).
The channels between the SRAM rows and the gap between the slices count as
room, since their soft blockages only keep the placer's logic out. Where that
gives fewer clusters than the count, the pitch shrinks in steps of 5% until it
does not. A site needs 8 um of room on every side, so clusters also go into
the 20 um channel below the symbol store and the 26 um strips between the
slices and the core's edge, where legalization stacks their cells in more
rows. The top gets 53 clusters and the slice 12, both at 225 um. A cluster is
laid out on three rows (flops, gates, ties), about 35 um wide. The
floorplan check
(``make slice-check``, ``make chip-check``) counts the clusters, checks each
one's mix, ties and open outputs, and that every point of the core outside the
keep-outs lies within 250 um of a cluster.

Clock tree
----------

The core clock enters at the north-east corner while its sinks spread over the
whole core. The insertion limit is 3.5 ns from the pad at the slow corner and
the skew limit 0.6 ns over every sink, SRAM clock pins and slice registers
included. The first budget is 0.4 ns in the pad, 1.4 ns in a placed trunk to
the core centre and an H-tree to the quadrants, and 0.8 ns in the leaves,
clusters of at most 8 because of the Liberty fanout limit. The slices are
tapped earlier by their own insertion, on a line of their own that ends in a
buffer midway between their two clock pins. That buffer drives a ``buf_16``
beside each pin over two equal wires of about 500 um, each with a ``buf_16``
halfway, so both slices see one
clock edge and one timing view serves both. Their pins must arrive within
20 ps of each other at the slow and fast corners (``make clock-tree``). SRAM
clock pins hang on the register tree 0.3 to 0.5 ns ahead of the registers that
feed them, which helps the read path and the SRAM input hold (about 1.0 ns at
slow slews). Each is driven by a ``buf_8`` beside it, just outside its keep-out,
and that buffer is fed by another ``buf_8`` beside the driver of the tree net
whose arrival suits the pin, so the long wire lies between two buffers and
never on the pin or on the tree net. The slice's clock pin carries 0.12 pF of
its own tree's root wire, which is why its buffer is the larger one.

The lead and the skew limit share one window. With the top's registers spread
over about 0.37 ns and a slice's registers over 0.15 ns after its pin, an SRAM
may lead the latest register by at most 0.6 ns less that spread. A 0.3 ns lead
from the SRAM's own fan-in, aimed on placement parasitics, came out up to
0.81 ns below the latest slice register once routed and extracted at maximum
RC. The timing ECO therefore takes the routed arrivals at the slow corner and
trims the buffers that drive the macro clock pins. It may only change their
size (``buf_2`` to ``buf_16``), so no clock wire gets longer. The slices'
common feed centres their registers on the top's while the halfway buffers
keep the two pins together. The buffers beside the slices' pins keep their
size, since the views are written at their edge. An SRAM clock pin that falls outside the window the
other sinks leave (0.6 ns less 0.12 ns kept back for the derate) gets the
sizes that bring it nearest its aim. Its hold repair then covers the SRAM
inputs.

I/O budgets
-----------

All budgets count from the clock's pad, through the pad cells, at the slow and
fast corners, with a 10 pF board load on every output.

=================  ==========================  =====================================
interface          clock                       budget
=================  ==========================  =====================================
sample bus         ``smp_clk`` pin             input 2 ns min, 110 ns max
SPI in             ``spi_sclk`` pin            ``spi_mosi``, ``spi_cs_n`` 0 to 20 ns
SPI out            ``spi_sclk`` pin            ``spi_miso`` 25 ns
IRQ, detect        ``core_clk`` pin            valid within 12 ns (output -2 ns)
GPIO out           ``core_clk`` pin            valid within 20 ns (two periods)
GPIO in            none                        10 ns to the synchronizer
tester in          ``core_clk`` pin, 40 ns     change 3 to 10 ns after the edge
tester out         ``core_clk`` pin, 40 ns     strobed 10 ns before the next edge
=================  ==========================  =====================================

GPIO_OUT and GPIO_OE change only when the host writes them, at most once per
SPI frame, so the GPIO pads get two core periods. The testbench asserts at the
pads that they never change on two edges in a row, nor without a write to one
of those registers. In test mode the tester
drives every input, ``gpio[4]`` as scan enable included, 3 to 10 ns after the
``core_clk`` edge at the pin.

MISO is launched on the rising edge and sampled by the host one period later,
so at 20 MHz the 25 ns output budget leaves 25 ns for the pad and the clock
path.

Power grid
----------

Core supply rings on TopMetal1 and TopMetal2 join the 10 core VDD/VSS pad
pairs. They are 10 um wide and start 5 um from the core; the TopMetal2 rings
(south and north) stand 5 um apart, as the kit's rule for TopMetal2 beside a
line over 5 um wide asks, and the TopMetal1 rings (west and east) 4 um. Straps run on TopMetal1 (vertical) and TopMetal2 (horizontal), with
Metal5 stripes over the SRAMs, whose supply pins run vertically on Metal4. The
slice has its own grid up to TopMetal1 with its supply pins there, and the top
joins it from TopMetal2. In the slice, TopMetal1 straps of 2.2 um repeat every
75.6 um for each net, and the Metal1 rails reach them by via stacks where they
cross. Metal5 stripes of 2.2 um lie in the middle of the rows, every 18.9 um
with the nets alternating, and join every TopMetal1 strap they cross. Metal5 runs
horizontally like the rails, so it can't take their vias, and a stripe on or
next to a rail would block that rail's stack. The store gets its own Metal5
stripes across its Metal4 supply pins. The static IR-drop limit of 3% per core
rail is shared as 2.0% at the top and 1.0% in a slice.

At the top, Metal5 stripes lie in the middle of the rows every 37.8 um, and
the TopMetal1 straps are offset by 67.4 um so that one strap of each supply
crosses the 60 um of rows between the slices' keep-outs. The pad ring's cells
abut on nets of their own; the flow joins those to VDD, VSS, IOVDD and IOVSS,
and gives each of the 20 core supply pads a strap from its supply bar to the
core ring (TopMetal2, or TopMetal1 where it must cross the other ring), so the
grid is fed at the pads, which are also its sources for the IR-drop analysis.
A strap is drawn as parallel stripes of 22 to 28 um, 2.5 um apart, under the
kit's 30 um width without slits, each with a block pin over the pad. A VSS
stripe has TopVia2 arrays on the pad's TopMetal1 bar; a VDD stripe lies on
TopMetal2 and lands on the pad's TopMetal2 bar, which the pad's own TopVia2
cuts join to its TopMetal1 bar, so no array of ours stands beside them.

Density fill is drawn by the project's own script at both levels: the slice
fills its own outline (every layer but TopMetal2, which the top crosses), and
the top fills the die inside the seal ring around the blocks.

Clock gating plan
-----------------

Most registers of the core clock load only now and then. Synthesis maps each of
them to a flop whose D input is a hold multiplexer, so the flop is clocked in
every cycle and takes back its own Q in most of them. In the second step of
release 2.0 we clock each group of registers that loads under one enable from a
clock gate, ``sg13g2_slgcp_1``, and drop the hold multiplexer. The gate's
``GATE`` input takes the enable and its ``GCLK`` output clocks the group. The
gate's latch is open while the clock is low and closed while it is high, so an
enable that changes during the high phase cannot cut a clock pulse short.

A gate is one stage of the clock tree. It drives at most 32 registers, and a
larger group gets one more copy of the gate, on the same enable, for every 32
registers. The tree builder then builds the leaves under each gate as it does
under a clock buffer today. The lane registers of a slice, for example, load
under a single capture enable, and their 579 flops take 19 gates.

The gate's ``SCE`` input is tied to ``scan_en``. In scan shift every gate passes
the clock whatever its enable, so the scan chains shift through the gated
registers as before. In capture ``scan_en`` is low and a gated register loads
only when its enable is high, as in function.

A group is gated when its enable is high in less than half of the core clock
cycles of the sustained workload (``test=workload``) and it holds at least 4
registers. On release 1.3 the enable duties fall into two clusters, up to 0.21
and from 0.63 up, so any threshold between the two selects the same groups. A
group of fewer than 4 registers saves at most 12 uW for a gate and a stage of
the tree, and gating these small groups as well would add 43 gates for 0.12 mW,
about 1% of the saving.

==================  ============  ===========  =============  =====
Level               Enable flops  Gated flops  Gated groups   Gates
==================  ============  ===========  =============  =====
``peafowl_chip``    2,255         2,059        94             115
``search_slice``    659           647          4              23
chip                3,573         3,353        102            161
==================  ============  ===========  =============  =====

The chip row counts the slice twice, as it is placed. The counts are those of
release 1.3, and the first synthesis of release 2.0 will give its own.

Some registers stay on the free-running clock:

======================================  =====================================================
Registers                               Reason
======================================  =====================================================
``smp_clk`` and ``spi_sclk`` registers  These clocks come from the pads through the scan
                                        clock muxes and run at 4 MHz and at most 20 MHz, so
                                        their registers draw little clock power. A gate there
                                        would add delay to the clock paths of the sample FIFO
                                        and the SPI port, whose timing is set at the pins.
Synchronizers                           The stages of a synchronizer must sample in every
                                        cycle to give the settling time they are sized for.
Reset synchronizers                     They must run while the reset is asserted and released.
Sample FIFO read pointer (``rd_gray``)  It launches a crossing to ``smp_clk``, and its clock
                                        path stays as the crossing checks saw it.
``irq`` and ``pkt_det`` pin registers   Their pulse width at the pin (IRQ and packet detect)
                                        is signed off on the free-running clock. This takes
                                        ``irq_low_applied`` as well.
SRAM clock pins                         Each macro stops internally while its enable is low,
                                        and its clock pin has its own buffer and check.
======================================  =====================================================

None of the synchronizer stages or reset synchronizers loads under an enable,
so the rule only keeps it that way.

``sg13g2_slgcp_1`` is the kit's only clock gate with a test enable, and it
comes in one size. The kit's Liberty and the flow's list mark it ``dont_use``
and ``dont_touch``, so it is instantiated only through one wrapper module,
``clock_gate``, and synthesis and repair never choose or resize it. A trial on
one slice register group (run record Power baseline, Clock gate trial) took it
through synthesis, placement and sign-off's early check with no refusal and no
resize. It showed three things that the second step must respect. The gate is
two to three times slower than a ``buf_8`` at every load (0.31 ns against
0.14 ns at slow and 39 fF), and its edge at 39 fF is already over the 150 ps
clock pin limit, so it drives one level of clock buffers and never the
registers directly. The project's scan stitching must tell flops by their scan
data pin, since the gate also has an ``SCE`` pin. The instance must not be set
``dont_touch``, since that keeps it out of the supply connection and stops
repair from buffering ``scan_en``.

Every flop that feeds an enable is reset, so no gate's latch holds an unknown
after reset. A soft reset or a clear that acts on a gated register is part of
its gate's enable. In the slice the gate is fed from a leaf of the slice's own
tree, and at the top from a leaf of the trunk. Ungated leaves are built to the
same latency, and the arrival difference between gated and ungated sinks is
reported at slow and fast.

The estimate below scales each group's clock pin power and hold multiplexer
power by the share of cycles in which its enable is low, and adds the gates'
own power from the typical Liberty. It keeps the power of the leaf clock
buffers, which would move behind the gates, and the last column shows the power
with their share removed as well.

===========================  ===========  =============  ======================
Level                        Release 1.3  After gating   Leaf buffers gated too
                             (mW)         (mW)           (mW)
===========================  ===========  =============  ======================
``search_slice``             21.57        19.29          17.28
``peafowl_chip``, own cells  31.66        23.19          17.35
``peafowl_chip``             74.80        61.77          51.91
===========================  ===========  =============  ======================

The figures are for the typical corner in mode ``func`` on ``test=workload``,
estimated on release 1.3. On the release 2.0 base (clean run ``l``) the enable
groups and their duties are the same, the top's own cells draw 30.01 mW and the
chip 73.15 mW, and the estimate after gating is 21.54 mW for the top's own cells
and 60.12 mW for the chip (run record Power baseline). The second step's goals
are set from the base's figures.

Revisions
---------

``ID`` carries the major revision in bits [15:8] and the metal revision in
bits [7:0]. A metal revision is made from the spare cells on the previous
release's databases and changes only the masks listed. A major revision is a
new mask set on the same die, pad ring, pad order and package, so boards take
it without change.

========  ==============  ========  ===================  ==========================================
release   ``ID``          commit    masks changed        what changed, and why
========  ==============  ========  ===================  ==========================================
1.0       ``0x50460100``  29c1207   all                  first release
1.1       ``0x50460100``  06195bc   all                  layout only: area mapping of the slice,
                                                         a buffer beside every macro clock pin and
                                                         slice input, spare cells and antenna
                                                         margin diodes, with the function unchanged
1.2       ``0x50460101``  87f7499   Metal1 to Metal4,    ``IRQ_LOW`` (``IRQ_ENABLE`` bit 8) for
                                    Via1 to Via3         hosts with an active-low input, and the
                                                         ``irq`` register held 17 cycles, since 16
                                                         gave 158.9 ns at the pin at slow
1.3       ``0x50460102``  9e9de5d   Metal1 to Metal3,    the ``pkt_det`` register held 17 cycles
                                    Via1, Via2           by a tail register of its own, for the
                                                         same reason
2.0       ``0x50460200``  not yet   all                  the changes of 1.2 and 1.3 written into
                          released                       the RTL, the spare cells back at their
                                                         full count, five function mends (the sign
                                                         trial's metric, two windows waiting for a
                                                         read burst, a fill waiting for its code
                                                         after ``SOFT_SEARCH``, the earlier search's
                                                         window dropped on a restart, however many
                                                         starts came since, a window taken
                                                         whole at ``SOFT_SEARCH``), and core clock
                                                         gating in its second step
========  ==============  ========  ===================  ==========================================

Releases 1.1 to 1.3 are rebuilt from their commits by ``make release-rebuild RELEASE=N``
and checked against its release record, which holds the digests of its final
databases and sealed GDS and, from release 1.3, of the limits, testbench and
open items that it was signed off with.
