Kakinada-UPA specification
==========================

Kakinada-UPA measures the power of every minislot of a DOCSIS 3.1 OFDMA
upstream channel in 2K mode. It takes 12-bit I/Q samples from the
channelizer on the 115 MHz core clock, removes the cyclic prefix, applies
the raised-cosine receive window, transforms each symbol with a 2048-point
radix-2^3 pipeline FFT and accumulates, for every minislot and every modem,
signal power, pilot power, pilot error power and a phase-slope sum over a
frame. After each frame a tracker steps the ranging offset of every modem
whose burst was found. A host reads the results over AHB-Lite on the 50 MHz
fabric clock, which is asynchronous to the core clock.

The block is one flat hardened macro in IHP SG13G2 with eight SRAMs. Ports,
registers and result words are listed in the interface description
(Kakinada-UPA interface). This document defines the behaviour and the
arithmetic, which the Python reference model (``model/``) implements bit for
bit.

Parameters
----------

``FFT_WIDTH`` (W) in ``upa_pkg`` sets the internal transform word. Any value
from 13 to 16 gives the same throughput and latency. It is 13, the allowed
value whose synthesized cell count came nearest the planned 33,000 (73,468
cells at 13 against 80,259 at 14). The tables in ``rtl/`` are generated for
the value in the package (``make tables``).

.. list-table:: Widths and dropped bits
   :header-rows: 1

   * - W
     - power terms, DP = 2W - 24
     - error term, ED = 2W - 20
     - slope term, SD = W - 10
     - C8
   * - 13
     - 2
     - 6
     - 3
     - 2896
   * - 14
     - 4
     - 8
     - 4
     - 5793
   * - 15
     - 6
     - 10
     - 5
     - 11585
   * - 16
     - 8
     - 12
     - 6
     - 23170

The sums are 25 bits (signal), 24 bits (pilot), 16 bits unsigned (error) and
16 bits signed (slope) at every W. Because the input is scaled by
2^(W - 13) and the power drop grows by two bits a step, a bin of amplitude A
input LSB on I and on Q gives a power term of A^2 / 2 at any W. A K = 36
frame therefore saturates a minislot's signal sum once its bins carry a term
total above 932,067 per symbol, which a DC input of 1,366 LSB on I and Q
reaches in minislot 0. The pilot sum of a pilot on bin 0 saturates from a DC
input of 966 LSB.

Rounding and saturation
-----------------------

Every scaling in the block divides by a power of two and rounds half to even.
For an integer x and n >= 0, ``rhe(x, n)`` is x / 2^n rounded to the nearest
integer, with ties going to the even integer (for n = 0 it is x). Negative
values round the same way, so ``rhe(-3, 1) = -2`` and ``rhe(-5, 1) = -2``.

``sat(x, b)`` clamps x to the signed range of b bits, -2^(b-1) to
2^(b-1) - 1. ``usat(x, b)`` clamps to 0 to 2^b - 1. Every transform result
is saturated to W bits and every sum saturates at its width. No transform
word saturates with inputs from the front end, which stay within 2^(W - 2) in
magnitude. Saturation is still specified for full-range words, where a
rotation of a word near full scale on both parts exceeds W bits, so that the
model and the RTL agree there too.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - frequency
     - logic
   * - core
     - ``clk``
     - 115 MHz (8.695 ns)
     - sample path, memories, tracker, core registers
   * - fabric
     - ``hclk``
     - 50 MHz (20 ns)
     - AHB-Lite slave, interrupt status and enable
   * - scan shift
     - both ports
     - 25 MHz (40 ns)
     - every flop, in ``shift`` mode

``rst_n`` resets the core. It can fall and rise at any time and is sampled as
data by a two-flop synchronizer on ``clk``, which clears the core on the
second rising ``clk`` edge after ``rst_n`` falls and releases it on the second
after it rises, each one edge later where the change falls within the setup
and hold window of the first flop. Every core register is cleared from that
synchronizer, so no SRAM input changes except on a ``clk`` edge. ``clk`` must
run while ``rst_n`` is low. ``hresetn`` resets the fabric side. It is released
in step with ``hclk`` as AMBA requires, so every register of the AHB-Lite
slave, the interrupt status and enable take it directly, and a transfer in the
first cycle after its release is taken. In the first two ``hclk`` cycles after
the release the slave reads ``CORE_READY`` as 0 and takes no frame-done or
page-live event, because after the shortest ``hresetn`` the fabric side of the
link is cleared only on the first edge after the release.

The link between the domains (both FIFOs with their pointer synchronizers,
``CORE_READY``, the frame-done request and acknowledge, and the page-live
event) has a core side on ``clk`` and a fabric side on ``hclk``. Either reset
clears both sides, each on an edge of its own clock, so the logic that keeps
running sees only clocked changes. A two-flop synchronizer on ``hclk`` samples
``rst_n`` and ``hresetn`` together, and the fabric side is cleared from a
register after it, on the third ``hclk`` edge after either reset falls, and
released on the third edge after both are high, with the same exception. The
core side is cleared with the core by ``rst_n``. It also takes the
synchronized reset from ``hclk`` through a two-flop synchronizer on ``clk``,
which the core reset clears, one ``hclk`` edge before the fabric side is
cleared. So a side is always cleared before the cleared pointers of the other
side reach it.

Each FIFO writes the word at its write pointer on every edge of its write
clock while it is not full, and a push only advances the pointer. The storage
write therefore depends only on registers of the write clock.

Either reset must be held low for at least 40 ns (two ``hclk`` cycles) so
that every synchronizer samples it. In ``test_mode`` the synchronizers of the
resets are bypassed and both sides of the link are cleared straight from the
ports.

Sample slots
------------

The input register captures ``smp_i``, ``smp_q``, ``smp_valid``,
``stb_symbol`` and ``stb_frame`` at every core clock edge. A cycle in which
the input register holds ``smp_valid = 1`` is a slot. The strobes are read
only in slots. The channelizer delivers 102.4 Msps, so 1024 of every 1150
cycles are slots at the nominal rate, and any pattern of slots is accepted as
long as the average stays at or below one per cycle. No sample that reaches
the input register in a slot is ever dropped.

Every register from the input register to the minislot write advances only in
slots, so latency counts in accepted samples and is the same for every
symbol. No sample is accepted from the ``clk`` edge on which ``rst_n`` clears
the core to the edge that releases it, both included.

Frames and symbols
------------------

A symbol is P prefix samples followed by 2048 samples of the FFT window. A
frame is K symbols. The timing block marks the first sample of each symbol
with ``stb_symbol`` and the first sample of each frame with both
``stb_symbol`` and ``stb_frame``.

Frame settings
~~~~~~~~~~~~~~

The settings below are core registers. They are sampled in the slot that
starts a frame and then travel with that frame's symbols as tags, so every
unit switches at its own pipeline depth. Writing them while a frame is in
progress affects only later frames.

.. list-table::
   :header-rows: 1

   * - setting
     - symbol
     - range
   * - cyclic prefix, samples
     - P
     - 96 to 640
   * - roll-off, samples
     - RP = 32 x ``ROLLOFF``
     - 0 to 224 (``ROLLOFF`` 0 to 7), at most P
   * - symbols per frame
     - K
     - 6 to 36
   * - found threshold
     - T
     - 0 to 2^24 - 1, against the pilot power sum
   * - ranging step
     - S
     - 0 to 255, in offset LSBs
   * - deadband
     - D
     - 0 to 65535, against the phase-slope sum

Frame timing
~~~~~~~~~~~~

The front end keeps its own count of samples and symbols from the frame
strobe. A frame starts in a slot with ``stb_frame = 1`` when the front end
is idle and ``ENABLE`` is set. The symbol boundaries that follow are counted
from the settings, every P + 2048 slots, and the frame ends after its K-th
symbol. The front end is then idle until the next accepted frame strobe, and
the slots in between carry no symbol.

The strobes are checked against the count and never move it:

* From the slot that starts a frame to the frame's last sample, a
  ``stb_symbol`` in a slot that is not a counted symbol start, or a counted
  symbol start without ``stb_symbol``, sets ``SYMBOL_ERROR``. Symbol strobes
  between frames are not checked, because the timing block keeps sending them
  while the block is disabled.
* A ``stb_frame`` while a frame is in progress sets ``FRAME_ERROR`` and is
  otherwise ignored. The frame in progress completes with its K symbols, and
  the next frame starts at the first frame strobe after it. A timing block
  that has reacquired therefore costs exactly the frames that overlap, and no
  frame is cut short, so every page that becomes live is released.
* A frame strobe while no frame is in progress, with ``ENABLE`` set and
  settings out of range (P outside 96 to 640, RP above P, K outside 6 to 36),
  starts no frame and sets ``SETTING_ERROR``. With ``ENABLE`` clear the
  settings are not read.

Enable and disable
~~~~~~~~~~~~~~~~~~

``ENABLE`` is read only at a frame strobe. Clearing it lets the frame in
progress complete. The block keeps taking slots as empty input until that
frame's results and interrupt are done, and then ``BUSY`` falls. Setting it
again starts the next frame at the next frame strobe.

A frame's last results need at most 2,112 more slots after its last sample
(see Latency). Slots must keep arriving for them to appear; a stopped sample
stream holds them.

Front end
---------

For each symbol, samples 0 to P - 1 are the prefix and samples P to P + 2047
are the FFT window, window sample n being symbol sample P + n. The front end
passes one item to the transform in every slot: a window sample, or an empty
input in every other slot (prefix, idle and gap slots). The first window
sample carries the start-of-symbol bit.

Receive window
~~~~~~~~~~~~~~

With roll-off RP > 0, the prefix samples P - RP + k (k = 0 to RP - 1) are
written to the window buffer as they arrive, unweighted. When window sample
n = 2048 - RP + k arrives, stored sample ``early`` (symbol sample P - RP + k)
is read back and folded into it, ``late`` being the arriving sample::

    y = rhe(1024 * late + r(k) * (early - late), 10)

for I and Q separately, with r(k) the rising half of the raised cosine::

    r(k) = round(1024 * (1 - cos(pi * (k + 0.5) / RP)) / 2)     k < RP / 2
    r(k) = 1024 - r(RP - 1 - k)                                 k >= RP / 2

The coefficients are integers from 0 to 1024, and the rounding of the first
line is to the nearest integer (no value lies on a tie). Because y is a convex
combination of two 12-bit samples it always fits 12 bits. Window samples
below 2048 - RP pass unchanged (y = late). With RP = 0 no sample is stored or
folded.

Transform input
~~~~~~~~~~~~~~~

The transform word of a window sample is ``x = y * 2^(W - 13)`` for I and Q,
so a full-scale sample leaves one bit of headroom in W bits.

Transform
---------

The transform is a 2048-point decimation-in-frequency FFT in 11 radix-2
stages, grouped as radix-2^3 (stages 1 to 3, 4 to 6 and 7 to 9) and radix-2^2
(stages 10 and 11). It is built as a single-path delay feedback pipeline that
takes one sample per slot, and its output is in bit-reversed order. Every
operation below is on W-bit signed words, I and Q separately unless stated,
and its result is ``sat(..., W)``.

Index conventions
~~~~~~~~~~~~~~~~~

Stage s (1 to 11) has span L = 2048 / 2^s. Its input and output are
sequences of 2048 words in symbol order, index i = 0 to 2047. ``bit(i, m)``
is 1 where the bit of weight m is set in i.

Butterfly
~~~~~~~~~

Within each block of 2L words, stage s pairs a = word p and b = word p + L
(p < L) and produces::

    word p     = rhe(a + b, 1)
    word p + L = rhe(a - b, 1)

so every stage scales by 1/2 and the whole transform by 1/2048.

Rotations inside a group
~~~~~~~~~~~~~~~~~~~~~~~~

After the butterflies of a stage, each output word i is multiplied by a
factor that depends on its place in the group. For a radix-2^3 group whose
first stage has span 4Q (Q = 256, 32 and 4 for the three groups):

* after the first stage: by (-j)^(bit(i, 2Q) * bit(i, 4Q));
* after the second stage: by W8^(bit(i, Q) * (bit(i, 4Q) + 2 * bit(i, 2Q)));
* after the third stage: by the twiddle W2048^e with
  e = (i mod Q) * (bit(i, 4Q) + 2 * bit(i, 2Q) + 4 * bit(i, Q)) * 8^g,
  g = 0, 1, 2 for the three groups.

In the radix-2^2 group, the output of stage 10 is multiplied by
(-j)^(bit(i, 1) * bit(i, 2)) and stage 11 has no rotation.

W8 = exp(-j pi / 4) and W2048 = exp(-j 2 pi / 2048). The trivial factors are
computed exactly as follows, with ``(re, im)`` the word and
``C8 = round(2^(W-1) / sqrt(2))``:

.. list-table::
   :header-rows: 1

   * - factor
     - real part
     - imaginary part
   * - 1
     - re
     - im
   * - -j
     - sat(im, W)
     - sat(-re, W)
   * - W8
     - sat(rhe((re + im) * C8, W - 1), W)
     - sat(rhe((im - re) * C8, W - 1), W)
   * - W8^3
     - sat(rhe((im - re) * C8, W - 1), W)
     - sat(rhe(-(re + im) * C8, W - 1), W)

Twiddle multiplier
~~~~~~~~~~~~~~~~~~

The twiddle W2048^e = c - j s, with c = cos(2 pi e / 2048) and
s = sin(2 pi e / 2048), uses coefficients quantized to W + 1 bits. A table
holds, for e = 0 to 256 (the first octant)::

    tc(e) = round(2^(W-1) * cos(2 pi e / 2048))
    ts(e) = round(2^(W-1) * sin(2 pi e / 2048))

and every other exponent takes its coefficients from that table by symmetry:

.. list-table::
   :header-rows: 1

   * - exponent e
     - quantized cos
     - quantized sin
   * - 0 to 256
     - tc(e)
     - ts(e)
   * - 257 to 511
     - ts(512 - e)
     - tc(512 - e)
   * - 512 to 767
     - -ts(e - 512)
     - tc(e - 512)
   * - 768 to 1023
     - -tc(1024 - e)
     - ts(1024 - e)
   * - 1024 to 2047
     - -(value at e - 1024)
     - -(value at e - 1024)

The product of word (re, im) with the twiddle is::

    re' = sat(rhe(re * C + im * S, W - 1), W)
    im' = sat(rhe(im * C - re * S, W - 1), W)

where C and S are the quantized cos and sin. Each part is one sum of two
products rounded once. Exponents reach 1,785 after stage 3, 8 x 217 after
stage 6 and 64 x 21 after stage 9, and e = 0 multiplies by (2^(W-1), 0), so
it returns the word unchanged.

Output order
~~~~~~~~~~~~

The transform emits the 2048 words of a symbol in 2048 consecutive slots.
Word i is bin k = bitrev11(i). Bin k is subcarrier k, and bins 1024 to 2047
are the negative frequencies, so the signed index is k_s = k - 2048 for
k >= 1024 and k otherwise.

Delay lines
~~~~~~~~~~~

Stage s delays by L slots. Delays of 1024, 512, 256 and 128 are SRAMs and
the others are flops. Every delay line advances in every slot, prefix and
idle slots included, so it stays an exact delay of its length. Each stage
restarts its phase count on the start-of-symbol bit and counts only that
symbol's 2048 words. In other slots a stage only emits what its delay line
still holds. Each symbol therefore leaves every stage as 2048 consecutive
slots, whatever the prefix.

An SRAM delay line reads ahead of the slot in which a word is due. The
256-word line is a two-port SRAM of one word an address and reads three
slots ahead. The other three are single-port SRAMs of two words an address,
written in odd slots and read in even ones, four slots ahead of the first
word of the pair. Each read is captured at the next clock edge by the
capture register of its read parity, because a gap can follow two reads in
adjacent slots. The due word moves from there to the stage's delayed-word
register at the end of the slot before its own, so the butterfly reads
registers only.

Pipeline
~~~~~~~~

Every unit of the transform hands its result on from a register and keeps
its own counters. The start-of-symbol bit travels beside word 0 through every
register level, and each unit restarts its counts on it.

.. list-table:: Register levels of the transform units
   :header-rows: 1

   * - unit
     - level
     - register
     - logic in front of it
   * - butterfly stage (1 to 11)
     - 1
     - stage result
     - butterfly, or the drained word with its -j turn
   * - W8 rotation (after stages 2, 5 and 8)
     - 1
     - cross terms
     - re + im, im - re or the word itself, by the power of W8
   * -
     - 2
     - product by C8
     - carry-save sum of the shifted cross terms, bits below the rounding
       bit added
   * -
     - 3
     - result
     - upper bits added, rounded half to even, saturated
   * - twiddle multiplier (after stages 3, 6 and 9)
     - 1
     - exponent, word
     - own word count times the group's multiple
   * -
     - 2
     - quantized cos and sin, word
     - fold to the first octant and table lookup
   * -
     - 3
     - products
     - Booth rows of both products of each part in one carry-save tree
   * -
     - 4
     - product
     - bits below the rounding bit added
   * -
     - 5
     - result
     - upper bits added, rounded half to even, saturated

Subcarrier stage
----------------

Minislots
~~~~~~~~~

Minislot m (0 to 255) is bins 8m to 8m + 7, and bin k is its subcarrier
``k mod 8``. The minislot's word in the bank of its bin's bit 10 gives the
allocation flag, the owning modem (0 to 63) and an 8-bit pilot mask. A bin is
a pilot if its minislot is allocated and the mask bit of its subcarrier is
set. Pilots have the same positions in every symbol of the frame.

Powers
~~~~~~

For a bin (re, im), with drop DP = 2W - 24::

    signal term = rhe(re^2 + im^2, DP)
    pilot term  = signal term if the bin is a pilot, else 0

Pilot derotation
~~~~~~~~~~~~~~~~

A pilot is derotated by its owner's ranging offset o, a 12-bit signed value
in 1/16 sample. The phase index and the derotated imaginary part are::

    phi  = floor(k_s * o / 16) mod 2048
    dim  = sat(rhe(re * SIN(phi) + im * COS(phi), W - 1), W)

with COS and SIN the quantized cos and sin of exponent phi from the twiddle
table. This multiplies the pilot by exp(+j 2 pi phi / 2048), which removes
the phase ramp of a timing offset of o / 16 samples. The pilot is assumed to
be sent on the positive real axis, so dim is its quadrature error. With
ED = 2W - 20 and SD = W - 10::

    error term = rhe(dim^2, ED)
    slope term = rhe(dim, SD) if k_s >= 0, else rhe(-dim, SD)

A remaining timing delay turns pilots above DC negative and pilots below DC
positive, so a negative slope sum calls for a larger offset. This holds while
``|k_s x e| < 1024`` for every pilot of the modem, e being the remaining delay
in samples. Farther off, a term changes sign, so the host seeds each modem
within ``1024 / max|k_s|`` samples of its delay. Otherwise the tracker can hold
the modem off its delay or drive it away. A slope term is zero where
``|dim| <= 2^(SD - 1)``, so near the edge of the range, or with weak pilots, the
slope sum can be zero and the offset then stays.

Minislot accumulator
--------------------

Each bank is a 256x64 single-port SRAM holding 128 minislots on two pages.
Bank b holds the minislots with bit 7 of m equal to b, at address
``{page, m[6:0]}``.

.. list-table:: Bank word
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 63
     - allocation flag
     - host
   * - 62:57
     - owner
     - host
   * - 56:49
     - pilot mask, bit n for subcarrier n
     - host
   * - 48:24
     - signal power sum, 25 bits unsigned
     - datapath
   * - 23:0
     - pilot power sum, 24 bits unsigned
     - datapath

For each bin, the word is read, the terms are added with saturation, and the
word is written back with the host fields unchanged. In symbol 0 of a frame,
the first bin of each minislot (subcarrier 0, the earliest in bit-reversed
order) replaces both sums with its terms instead of adding. Every minislot is
accumulated, allocated or not, so a page never needs clearing. Pilot sums of
unallocated minislots stay 0.

Bins alternate between the banks, and a minislot recurs only every 256 bins,
so a bank word is never read again before its previous write.

Modem accumulator
-----------------

The modem table is a 512x32 two-port SRAM addressed by
``{page, modem[5:0], field[1:0]}``.

.. list-table:: Modem table fields
   :header-rows: 1

   * - field
     - bits
     - content
   * - 0
     - 31:16
     - pilot error power sum, 16 bits unsigned
   * - 0
     - 15:0
     - phase-slope sum, 16 bits signed
   * - 1
     - 31
     - pilots seen in the frame
   * - 1
     - 30
     - burst found
   * - 1
     - 29:28
     - rule applied: 0 none, 1 F < -D, 2 F > D, also where S = 0 or the
       limit leaves the offset unchanged
   * - 1
     - 11:0
     - ranging offset after the step, signed
   * - 2, 3
     - all
     - spare, never written

Each pilot adds its error and slope terms to its owner's field 0, both sums
saturating. A modem's first pilot in a frame replaces the sums instead of
adding. Field 0 is void when the pilots-seen bit of field 1 is clear, since it
then still holds an older frame's sums. Pilots of one modem can follow each
other in consecutive slots (every subcarrier-0 pilot is among the first 256
bins) and in orders such as A, B, A, so every pilot's update must see the
sums of all earlier pilots of the frame.

Tracker
-------

A modem's burst is found when one of the allocated minislots that it owns
ends the frame with a pilot power sum of at least T. The decision is made at
each minislot's last write of the frame.

After the frame's last bin, the tracker passes over the 64 modems in order.
For each modem with pilots seen and a found burst, with slope sum F and offset
o::

    F < -D : o = min(o + S, 2047)
    F >  D : o = max(o - S, -2048)
    else   : o unchanged

A modem without pilots or without a found burst keeps its offset. Field 1 is
written for every modem, with the rule applied and the offset after it. The
new offsets apply from the next frame.

The transform delivers no bin for at least P + 1 >= 97 slots after a
symbol's last bin, and the pass must end inside that gap, so the depth from
the rotator to the modem write is kept under 20 slots.

Ranging seeds
~~~~~~~~~~~~~

A host write of a modem's seed sets its offset. A seed written during a
tracker pass waits until the pass ends, so the pass never overwrites it. A
seed applies from the modem's next pilot. Seeds are meant for modems that own
no minislot in the live frame; for a modem that does, the pilots of that
frame may use either offset.

Pages
-----

Frames alternate between page 0 and page 1, starting with page 0 after a
core reset. A page is live from the first bank read of its frame until its
tracker pass has ended. The frame-done interrupt is raised then. Only the
other page may be accessed by the host: an access to the live page gets an
ERROR response.

Latency
-------

Latency is counted in slots, from the slot in which a symbol's last window
sample is in the input register to the slot of that symbol's last minislot
write, and is the same for every symbol. An ideal single-path delay feedback
FFT emits the last bin 2047 slots after its last input, which leaves 65 slots
of the 2,112 allowed for registers.

.. list-table:: Latency shares
   :header-rows: 1

   * - unit
     - slots
   * - input register and front end (to the transform's input)
     - 3
   * - transform drain
     - 2047
   * - transform registers: 11 stages, three per W8 rotation, five per
       twiddle multiplier
     - 35
   * - subcarrier stage and minislot write
     - 3
   * - total
     - 2,088 (at most 2,112)

The core measures each symbol's latency and reports the smallest and the
largest in ``LATENCY``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - core side
     - fabric side
   * - ``rst_n`` alone
     - pipeline emptied, frame in progress lost, page state cleared (next
       frame uses page 0), offsets 0, core registers at reset values,
       ``ENABLE`` clear, core side of the link cleared with the core
     - fabric side of the link cleared on an ``hclk`` edge, a waiting access
       and every access that needs the core get ERROR until ``CORE_READY`` is
       1 again, interrupt status and enable kept
   * - ``hresetn`` alone
     - frames continue, core side of the link cleared on a ``clk`` edge, an
       access that the core has already taken is completed and its response
       dropped, frame-done events in the meantime are not reported
     - slave, interrupt status and enable at reset values, fabric side of the
       link cleared on an ``hclk`` edge
   * - both
     - as above
     - as above

No reset raises an interrupt. Memory contents survive both resets.

Size
----

The synthesized netlist at ``FFT_WIDTH`` 13 has 74,517 cells and eight SRAMs.
The block has about 74,500 cells against the first estimate of 33,000 mainly
because of the transform, which alone has 52,268, of which 31,673 are in its
three twiddle multipliers (First synthesis and the transform word). The
register levels added to the transform after RTL freeze (Transform pipeline
rebalanced) account for 949 more cells than the freeze netlist's 73,568.

.. list-table:: Cells and area by unit
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - SRAMs
     - SRAM area (um2)
   * - ``u_frontend``
     - 3,605
     - 48,263
     - 1
     - 93,181
   * - ``u_fft``
     - 52,268
     - 699,608
     - 4
     - 390,039
   * - ``u_fft/u_stage1``
     - 1,115
     - 18,518
     - 1
     - 150,102
   * - ``u_fft/u_stage2``
     - 3,857
     - 48,045
     - 1
     - 93,181
   * - ``u_fft/u_stage3``
     - 780
     - 12,116
     - 1
     - 96,267
   * - ``u_fft/u_stage4``
     - 1,087
     - 17,934
     - 1
     - 50,489
   * - ``u_fft/u_stage5``
     - 5,116
     - 118,779
     -
     -
   * - ``u_fft/u_stage6``
     - 1,434
     - 47,635
     -
     -
   * - ``u_fft/u_stage7``
     - 1,142
     - 28,127
     -
     -
   * - ``u_fft/u_stage8``
     - 3,667
     - 47,553
     -
     -
   * - ``u_fft/u_stage9``
     - 737
     - 12,322
     -
     -
   * - ``u_fft/u_stage10``
     - 746
     - 10,039
     -
     -
   * - ``u_fft/u_stage11``
     - 624
     - 8,275
     -
     -
   * - ``u_fft/u_twiddle3``
     - 10,616
     - 108,734
     -
     -
   * - ``u_fft/u_twiddle6``
     - 10,579
     - 107,800
     -
     -
   * - ``u_fft/u_twiddle9``
     - 10,478
     - 106,862
     -
     -
   * - ``u_fft``, other cells
     - 290
     - 6,868
     -
     -
   * - ``u_rotator``
     - 4,876
     - 59,724
     -
     -
   * - ``u_subcarrier``
     - 2,767
     - 38,067
     -
     -
   * - ``u_minislot_acc``
     - 1,142
     - 22,623
     - 2
     - 186,361
   * - ``u_modem_acc``
     - 1,356
     - 22,088
     - 1
     - 150,650
   * - ``u_tracker``
     - 5,620
     - 87,481
     -
     -
   * - ``u_regs``
     - 1,427
     - 24,104
     -
     -
   * - ``u_cdc``
     - 1,015
     - 20,517
     -
     -
   * - ``u_ahb``
     - 441
     - 6,224
     -
     -
   * - total
     - 74,517
     - 1,028,700
     - 8
     - 820,230

The table is generated by ``scripts/unit_size.py`` from the synthesized
netlist (``1_2_yosys.v``) of the RTL as rebalanced (commit d67f349), with cell
and SRAM areas from the kit's slow Liberty files. Cells outside the transform
stages and multipliers, such as its clock gates, are counted under
``u_fft``, other cells.

Floorplan and clocking
----------------------

The macro's outline, SRAM column, pin sides and power grid are derived in the
floorplan document (Floorplan), and the structure and budget of the core
clock tree in the clocking document (Clocking). The core is sized so that
cells and macros fill 54% of it at 1.6:1, from the synthesized area, and the
core clock must reach every register and SRAM clock pin within 2.7 ns with a
skew of at most 0.6 ns at the slow corner.
