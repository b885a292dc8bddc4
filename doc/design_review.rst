Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against the
requirements. Each finding below is a failing case worked through the plan.
Every finding led to a change in the specification, and each names the test
or run that must show the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Prefix 96 with no roll-off. If stage 1 counted prefix slots as samples,
       symbol 1 would enter at phase 96 and pair its first sample with an
       empty input, so every symbol after the first would be wrong.
     - serious
     - Delay lines advance in every slot. Each stage restarts its phase count
       on a start-of-symbol bit and counts only the symbol's 2048 words.
     - bench: prefix and roll-off limits over several symbols, bit-exact
   * - R2
     - Valid in cycles 0 to 7, low in 8, high from 9. A cloned enable two
       cycles behind the input register loads the empty cycle and drops the
       sample of cycle 10.
     - serious
     - Each clock gate is enabled by the slot bit that travels with the data
       it loads.
     - bench: workload at the nominal slot pattern and irregular slot
       patterns, ``dropped_samples`` = 0
   * - R3
     - Pilots of modems A, B, A in consecutive slots. The third reads the
       address that the first's write changes on the same edge, and
       forwarding that looks one slot back misses it.
     - serious
     - The sum stage compares with both sums in flight and forwards the
       newer. A read on the edge of a write to the same address is never
       used.
     - bench: pilots run (orders A A and A B A)
   * - R4
     - A bank read in slot s and a host read of the same bank in the idle
       cycle after it. A slot-enabled register would capture the host's word
       and write it over the live minislot.
     - serious
     - Each datapath read is captured at the next edge by a register enabled
       by that read. The host has its own capture register.
     - bench: host page reads during full-rate updates, bit-exact
   * - R5
     - A host read of the idle page's modem table in the gap between frames
       meets the tracker's reads on port A.
     - serious
     - The tracker pass holds the host off the modem table.
     - bench: modem table reads across frame ends
   * - R6
     - A modem with pilots two frames ago and none now still shows its old
       field 0.
     - minor
     - Field 1 carries a pilots-seen bit, and field 0 is void while it is
       clear.
     - bench: a modem that drops out of the map
   * - R7
     - ``hresetn`` released in step with ``hclk`` and a write in the next
       cycle. Behind a two-flop synchronizer the slave is still in reset and
       the write is lost with OKAY.
     - serious
     - Address phase, ``ahb_hreadyout`` and ``ahb_hresp`` take ``hresetn``
       directly. An access that needs logic still in reset gets ERROR.
     - bench: an access in the first cycle after each reset
   * - R8
     - After an odd number of frames, a reset of one domain flips one side of
       a frame-done toggle and raises an interrupt for no frame.
     - serious
     - Frame-done crosses by a request and acknowledge pair that both resets
       return to zero.
     - bench: each reset alone, with odd and even frame counts
   * - R9
     - A disable 1,000 slots after a frame's last sample freezes its last
       symbol and tracker pass, and on enable a symbol of old and new samples
       is accumulated.
     - serious
     - Enable and disable act at a frame strobe. After a disable the block
       drains with empty slots and then reports idle.
     - bench: disable and enable in mid-traffic
   * - R10
     - K changes from 36 to 6 while the last symbol of the old frame is still
       in the back end. The page flips early, and a seed lands in the middle
       of a tracker pass.
     - serious
     - Settings and the first, last and page bits travel with each symbol. A
       page is live until its tracker pass ends. Seeds wait for the pass.
     - bench: K and prefix changes between frames, a seed write during a
       frame
   * - R11
     - K = 6 and prefix 96 give a frame of 125.6 us. 640 reads through a
       four-phase crossing at about 200 ns each take 128 us.
     - serious
     - Asynchronous FIFOs, and each bank word is fetched once for both
       halves.
     - bench: one page read per frame at K = 6, prefix 96, with
       ``page_read_us``
   * - R12
     - SRAM clocks planned early plus spread within a unit exceed the 0.6 ns
       skew limit, and clock gates add 0.3 to 0.4 ns of their own.
     - serious
     - No planned offset. The tree balances SRAM pins and gated and ungated
       branches.
     - project script: skew and insertion delay on the routed database
   * - R13
     - 54% computed against the die is 56.4% against the core.
     - minor
     - The core, not the die, is sized to 54%.
     - CI floorplan check: utilization of the placed design
   * - R14
     - SRAM input hold is up to 1.22 ns (data) and 1.38 ns (address) in the
       slow models.
     - minor
     - A delay cell is budgeted on each SRAM input.
     - sign-off timing: hold at the slow and fast corners
   * - R15
     - At FFT_WIDTH 14 a bin's power needs 28 bits, so two sums do not fit a
       bank word without dropped bits, and one pilot can saturate a 16-bit
       error sum.
     - minor
     - The specification gives every sum's width and dropped bits for
       FFT_WIDTH 13 to 16 and the level at which a frame saturates.
     - bench: saturation run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A map write to the idle page is completed with OKAY once it is in the
       request FIFO. The page becomes live before the core executes it, the
       core refuses it, and ERROR can no longer be given.
     - serious
     - Memory writes are not posted. They complete with the core's own
       OKAY or ERROR. Only core register writes, which are never refused
       while the core runs, are posted.
     - bench: map writes just before and after a page flip
   * - S2
     - Words fetched ahead are returned after their page has been rewritten
       by a later frame.
     - serious
     - No read-ahead. Only the upper half of the word just read is held, and
       only for the next access, and it is discarded when a page becomes
       live or either domain is reset.
     - bench: upper-half hold and discard
   * - S3
     - An SRAM read in each of two adjacent slots followed by a gap. The
       capture register is overwritten before the slot pipeline takes it.
     - serious
     - The capture of every SRAM read keeps each read's data until its slot
       consumer has taken it, for every slot pattern.
     - bench: irregular slot patterns, bit-exact
   * - S4
     - The page becomes live at the first bank write, three slots after the
       datapath read the map. A host write in between is lost or splits the
       minislot between two owners.
     - serious
     - The page becomes live no later than its frame's first bank read.
     - bench: map writes just before and after a page flip
   * - S5
     - A reset of one domain alone leaves the other side's FIFO pointers
       where they were, and old requests are replayed.
     - serious
     - Either reset clears both sides of both FIFOs, and core accesses get
       ERROR until both are clear.
     - bench: each reset alone with requests in flight
   * - S6
     - A frame strobe before the K-th symbol has no defined outcome and can
       leave a page live for ever.
     - serious
     - The count wins. An early frame strobe sets ``FRAME_ERROR`` and is
       ignored, the frame completes, and the next frame starts at the first
       frame strobe after it. Symbol strobes are checked, never obeyed.
     - bench: strobe errors
