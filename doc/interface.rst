Kakinada-UPA interface
======================

This is what is seen at the ports and registers of ``upa``. The behaviour
behind it is in the specification (Kakinada-UPA specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, low active, synchronized to ``clk``, which must run while
       it is low
   * - ``hclk``
     - in
     -
     - fabric clock, 50 MHz
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, low active, released in step with ``hclk``
   * - ``smp_i[11:0]``, ``smp_q[11:0]``
     - in
     - ``clk``
     - sample, two's complement
   * - ``smp_valid``
     - in
     - ``clk``
     - sample present; the cycle is a slot
   * - ``stb_symbol``
     - in
     - ``clk``
     - first sample of a symbol, read only in slots
   * - ``stb_frame``
     - in
     - ``clk``
     - first sample of a frame, read only in slots
   * - ``ahb_*``
     - in/out
     - ``hclk``
     - AHB-Lite slave, 16-bit address, 32-bit data
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, high while an enabled status bit is set
   * - ``test_mode``
     - in
     - static
     - bypasses the reset synchronizers and holds the SRAM enables off
   * - ``scan_en``
     - in
     - static in functional mode
     - scan shift enable and clock-gate test enable

AHB-Lite transfers
------------------

Only 32-bit transfers (``ahb_hsize = 2``) to word-aligned addresses are
accepted. Any other size, an unmapped address or a refused access gets the
two-cycle ERROR response. A write to a read-only register gets ERROR. IDLE and
BUSY transfers get a zero-wait OKAY.

The AHB-Lite address-phase registers, ``ahb_hreadyout`` and ``ahb_hresp``
are reset by ``hresetn`` directly, so a transfer in the first cycle after
``hresetn`` is released is taken. An access that needs logic still in reset
gets ERROR.

Fabric registers answer with no wait state. Core registers and memories are
reached through two asynchronous FIFOs, one for requests and one for
responses. Writes to core registers are posted: they complete with OKAY as
soon as the request FIFO takes them and are executed in order. Reads, and
every write to a memory, wait for the core's response, which is OKAY or
ERROR.

When no earlier access waits, a posted write is executed at the fourth rising
``clk`` edge after the ``hclk`` edge that completes it with OKAY, or at the
fifth where the request FIFO's write pointer changes within the setup and hold
window of its synchronizer's first flop. That is 3 to 5 ``clk`` cycles after
the OKAY. A seed also waits for a tracker pass. A frame strobe that the input
register captures on the executing edge or later reads the new value.

Register map
------------

Fabric registers (``hclk`` domain):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0000
     - ``ID``
     - read
     - 31:16 0x5550, 15:8 version 1, 7:0 ``FFT_WIDTH``
   * - 0x0004
     - ``IRQ_STATUS``
     - read, write 1 to clear
     - 0 ``FRAME_DONE``, 1 ``OVERRUN``, 8 ``DONE_PAGE`` (read only)
   * - 0x0008
     - ``IRQ_ENABLE``
     - read, write
     - 0 ``FRAME_DONE``, 1 ``OVERRUN``
   * - 0x000C
     - ``LINK``
     - read
     - 0 ``CORE_READY``: the core is out of reset and both FIFOs are clear

Core registers (``clk`` domain, reset by ``rst_n``):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x0100
     - ``CTRL``
     - read, write
     - 0 ``ENABLE``
   * - 0x0104
     - ``STATUS``
     - read, write 1 to clear bits 8 to 10
     - 0 ``BUSY``, 1 ``LIVE``, 2 ``LIVE_PAGE``, 8 ``SYMBOL_ERROR``,
       9 ``FRAME_ERROR``, 10 ``SETTING_ERROR``
   * - 0x0108
     - ``PREFIX``
     - read, write
     - 9:0 P, reset 96
   * - 0x010C
     - ``ROLLOFF``
     - read, write
     - 2:0, RP = 32 x value, reset 0
   * - 0x0110
     - ``SYMBOLS``
     - read, write
     - 5:0 K, reset 6
   * - 0x0114
     - ``THRESHOLD``
     - read, write
     - 23:0 T, reset 0
   * - 0x0118
     - ``STEP``
     - read, write
     - 7:0 S, reset 0
   * - 0x011C
     - ``DEADBAND``
     - read, write
     - 15:0 D, reset 0
   * - 0x0120
     - ``FRAME_COUNT``
     - read
     - frames completed since core reset
   * - 0x0124
     - ``SLOT_COUNT``
     - read
     - slots accepted since core reset, wrapping
   * - 0x0128
     - ``LATENCY``
     - read
     - 11:0 smallest, 27:16 largest symbol latency since core reset, in
       slots (both 0 before the first symbol)
   * - 0x0200 + 4m
     - ``OFFSET[m]``
     - read, write
     - 11:0 ranging offset of modem m (0 to 63), signed, 1/16 sample;
       a write is a seed

``BUSY`` is set from the frame strobe that starts a frame until that frame's
interrupt has been raised, and stays set while a later frame has started.
``LIVE`` and ``LIVE_PAGE`` show the live page.

Unused bits read 0 and ignore writes.

Result pages
------------

.. list-table::
   :header-rows: 1

   * - address
     - content
   * - 0x1000 + 0x800 x page + 8 x m
     - bank word of minislot m (0 to 255), bits 31:0
   * - 0x1004 + 0x800 x page + 8 x m
     - bank word of minislot m, bits 63:32
   * - 0x2000 + 0x400 x page + 16 x modem + 4 x field
     - modem table word

Field layouts are in the specification (Minislot accumulator, Modem
accumulator). The host sets allocation, owner and pilot mask by writing the
upper half of a bank word (``ahb_hwdata[31:17]`` are bits 63:49). The rest of
the word is kept. A write to a lower half or to the modem table gets ERROR.

A read of a lower half fetches the whole 64-bit word. If the next access is
the read of the upper half of the same word, it is served from the fetched
word without going to the core, with no wait state, so the two halves form
one snapshot. Any other access, either reset, and any page becoming live (as
seen on the fabric side) discard the held half, and the upper half is then
fetched from the core like any other read. A page becomes live at most once
a frame, so while the host reads a page in order at most one upper half of
that page read can be fetched from the core.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - host and datapath on one bank, or on the modem table
     - The host access takes a cycle in which that memory has no datapath
       access. A datapath read's data is captured by its own register, so a
       host read never changes it. The host access waits as long as needed.
   * - host access to the live page
     - ERROR, checked when the core executes it. A page becomes live no
       later than its frame's first bank read, and a host write executed
       before that is in the word that the read returns.
   * - host access to the idle page
     - Executed. Reading a page while its own frame is still running is not
       possible, because that page is live.
   * - host and tracker pass on the modem table
     - The host access waits until the pass ends (about 70 cycles).
   * - seed write and tracker pass
     - The seed waits until the pass ends, then sets the offset.
   * - ``OFFSET`` read and tracker pass
     - Answered at once, with the offset before or after that modem's step.
   * - seed write and pilots of the same modem
     - The offset changes in the cycle the seed is executed. A pilot uses the
       offset present when it reaches the rotator. Seeds are for modems that
       own no minislot in the live frame; otherwise the order is free.
   * - page flip
     - At the end of a tracker pass the page stops being live and the next
       frame's page becomes live at its first bank read. An access executed
       between the two is to two idle pages.
   * - posted register write and core reset
     - A posted write taken while ``CORE_READY`` is 1 can be lost if
       ``rst_n`` is asserted before it executes. This includes the few
       ``hclk`` cycles in which ``CORE_READY`` is still 1 after the assertion.
       A write while ``CORE_READY`` is 0 gets ERROR.
   * - any core access and either reset
     - Either reset clears both sides of both FIFOs, each side on an edge of
       its own clock after a synchronizer. A waiting access gets ERROR, a
       response from before the reset is never returned, no request is
       executed twice, and core accesses get ERROR until ``CORE_READY`` is 1
       again. After ``hresetn`` alone, an access that the core had already
       taken is completed and its response is dropped.
   * - first cycle after ``hresetn`` release
     - A fabric register access is taken normally, and ``LINK`` reads
       ``CORE_READY`` as 0. A core access gets ERROR until ``CORE_READY`` is
       1, which takes a few ``hclk`` cycles.
   * - first cycle after ``rst_n`` release
     - The first sample accepted is the one captured at the third rising
       ``clk`` edge after ``rst_n`` rises, or the fourth where the release
       falls within the setup and hold window of the synchronizer's first
       flop. Core accesses get ERROR until ``CORE_READY`` is 1.

Interrupt
---------

``FRAME_DONE`` is set when a frame's tracker pass has ended and its page is
no longer live. ``DONE_PAGE`` holds that frame's page. If ``FRAME_DONE`` is
still set when the next frame completes, ``OVERRUN`` is set too. ``irq`` is
high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero. Frame-done events cross
from the core by a request and acknowledge pair, which both resets return to
zero, so no reset raises an interrupt.
