Kakinada-UPA verification
=========================

The top-level testbench ``upa_tb`` (``tb/upa_tb.sv``) plays the channelizer,
the timing block and the host around one instance of ``upa``. It drives
samples and strobes on ``clk``, reads and writes the block over AHB-Lite on
``hclk``, and compares every word that it reads with the value that the
reference model (``model/upa_model.py``) computed for the same stimulus. It
was written from the specification and the interface description
(Kakinada-UPA specification, Kakinada-UPA interface), not from the RTL.

Each run reads one case file, ``tests/cases/NAME.txt``, selected with
``+test=NAME``. The cases are written by ``tests/gen_cases.py`` (``make
cases``), which runs the reference model on the samples of every frame and
records the expected bank words, modem table words and offsets. A case file
is never edited by hand.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - clocks
     - ``clk`` at ``+period_ns`` (8.695 ns, split into 4.347 and 4.348 ns so
       that the period is exact), ``hclk`` at 20 ns, started 3.1 ns late so
       that the two edges drift against each other
   * - resets
     - ``rst_n`` and ``hresetn`` low from time 0. ``rst_n`` is released on a
       ``clk`` edge and ``hresetn`` on an ``hclk`` edge, with the first
       transfer already on the bus in that cycle
   * - sample driver
     - one slot decision per ``clk`` cycle from the slot pattern, a sample and
       the strobes of the case in every slot, other values outside slots
   * - host
     - executes the host records of the case in order, on the falling edge of
       ``hclk``
   * - AHB-Lite master
     - ``upa_tb_ahb_master`` (``tb/upa_tb_ahb_master.sv``), single 32-bit
       transfers, the next address phase overlapping the current data phase
   * - checker
     - takes the responses in order and checks each against its record
   * - interrupt counter
     - counts rising edges of ``irq``. Every rise must be taken by an
       ``irq`` record
   * - watchdog
     - ends the run with ``BENCH FAIL`` at the time that the case gives

``scan_en`` is held at 0. ``test_mode`` is held at 0 except at the end of the
``core_reset`` run, where both resets are applied once more in test mode. The
testbench overrides no parameter, reaches into no instance of the design and
writes no file.

A run passes when its last line is ``BENCH PASS``. Every failed check prints
``BENCH FAIL`` with the time, the line of the case file and the address, and
the run ends with ``BENCH FAIL`` and the number of failures. Twenty failures
stop a run early.

Samples and slots
-----------------

The driver counts the slots that it drives from 0. In every slot it takes
one step of the Xorshift32 generator (seeded from the case) and drives I and
Q from bits 31:20 and 19:8 of the new state, as ``model/stimulus.py`` does. A
case can switch to a constant (DC) sample or to its sample table from a given
slot on, and the generator still steps. The table is repeated from that slot,
so a table of one symbol (prefix included) gives every symbol of a frame the
same bins. Outside slots the sample lines toggle and, in the irregular run,
both strobes are held high, so that a design that reads them outside slots
fails.

Slots follow a pattern that a case can change at any slot:

.. list-table::
   :header-rows: 1

   * - pattern
     - slots
   * - nominal
     - an accumulator gains 1024 every cycle and, when it reaches 1150, the
       cycle is a slot and 1150 is subtracted (102.4 Msps at 115 MHz)
   * - fixed
     - a repeating string of 0 and 1, one character a cycle (``1`` is valid
       every cycle, ``1101`` leaves a gap at cycle 2, ``111111110`` is the
       review case of eight slots and one gap)
   * - gap
     - a given number of empty cycles before a given slot

The driver starts 4 cycles after ``rst_n`` is released. It can be held before
a given slot until the host releases it, which keeps a frame strobe behind the
register writes that must precede it without depending on the speed of the
host. Stalling only adds empty cycles, so the expected results do not
change. The workload holds the driver only before its first frame.

Strobes come from the frame schedule of the case: ``stb_symbol`` at every
symbol start and ``stb_frame`` with the first. A run that tests the strobe
rules removes, adds or moves single strobes.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - result words
     - After each frame interrupt the host reads the frame's page while the
       next frame runs: both halves of every bank word (lower half first) and
       fields 0 and 1 of every modem. Each read must equal the model bit for
       bit. Field 0 of a modem whose pilots-seen bit is clear is read but not
       compared. Most runs also read every ``OFFSET`` register.
   * - held upper half
     - In every page read at most one upper half may have wait states. In a
       page read in order only a page becoming live can discard the held
       half, and that happens at most once a frame. Where no page can become
       live between the two halves (the page read after a run's last frame,
       and three words read in ``pilots`` while page 1 stays live), every
       upper half must complete with no wait state.
   * - interrupt
     - ``IRQ_STATUS`` must show ``FRAME_DONE``, the expected ``DONE_PAGE``
       and no ``OVERRUN``. After the write-1-to-clear ``irq`` must be low, and
       ``FRAME_COUNT`` must be the number of frames since the core reset. At
       the end of a run, and wherever a case says so, ``irq`` must be low and
       every rise must have been taken.
   * - responses
     - Each transfer expects OKAY, ERROR, either, OKAY until the first ERROR
       and ERROR after it, or the reverse. IDLE and BUSY transfers must be
       answered OKAY with no wait state.
   * - live page
     - Reads and writes of a page between its first bank read and the end of
       its tracker pass must get ERROR, and a refused write must not change
       the results.
   * - latency
     - The two fields of ``LATENCY`` must be equal, nonzero and at most 2,112.
   * - slot count
     - With the driver paused, ``SLOT_COUNT`` must equal the slots driven
       since the core came out of reset. After a core reset in mid-traffic the
       slot in the cycle where the release leaves the synchronizer may be
       counted or not.
   * - status
     - ``STATUS`` error bits must be clear at the end of every run and where a
       case expects them set. ``BUSY`` and ``LIVE`` are checked where they
       cannot be changing.

Runs
----

Frames have K = 6 wherever the item allows it, so that each run is short.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - four back-to-back frames, P 96, RP 64, nominal slots, full random map
       on both pages, random seeds for all modems
     - every page read in full during the next frame and finished before that
       page becomes live again, the figures
     - throughput, no drop, latency, power activity, R11
   * - ``limits``
     - P 640 with RP 224, then P 96 with RP 0, then P 96 with RP 96,
       back to back
     - every page in full, the offsets
     - R1, prefix change between frames (R10)
   * - ``pilots``
     - subcarrier-0 pilots of one modem in consecutive slots, orders A B A and
       A B A C, a modem that leaves the map, three frames
     - live-page ERROR for bank and table reads and a map write, reads of the
       idle page's bank and table words and map writes to both pages across
       the end of a frame and its page flip, the held upper half dropped by a
       write, by the page becoming live and by a read of another page
     - R3, R4, R5, R6, S1, S2, S4, Kakinada-UPA interface (Where requests
       meet, Result pages)
   * - ``saturation``
     - one frame of K 36 with DC at I 2047, Q -2048 and valid every cycle,
       then a frame of K 6 with random samples, then a frame of K 10 that
       repeats one designed symbol (below)
     - signal, pilot and error sums at their limits, the K 36 to 6 change,
       the phase-slope sums of modems 5 and 6 at +32,767 and -32,768 with a
       deadband of 32,767, so that only modem 6 takes a step
     - R15, R10
   * - ``core_reset``
     - ``rst_n`` alone, once after one frame and once after two, each in the
       middle of a frame with transfers in flight and a posted write, then
       ``rst_n`` and ``hresetn`` once each with ``test_mode`` set
     - ERROR for a core access in the first ``hclk`` cycle after release, no
       interrupt, reset values, interrupt status and enable kept, slot count,
       later frames exact from page 0, the link ready again and the register
       reset values in test mode
     - R8, S5, Kakinada-UPA specification (Resets), Kakinada-UPA interface
       (Where requests meet)
   * - ``fabric_reset``
     - ``hresetn`` alone, after one frame and after two, mid-frame with a
       memory write and reads in flight
     - a fabric read taken in the first cycle after release, ERROR for a
       core access and for the upper half held before the reset, interrupt
       status and enable at reset values, no interrupt, no replayed write,
       frames continue
     - R7, R8, S2, S5
   * - ``reset_pins``
     - a sample every cycle and one frame, then ``rst_n`` falling 7.5 ns after
       a ``clk`` edge during symbol 0's bins of the next frame with 48 host
       writes to the bank map streaming, then ``hresetn`` falling 7 ns after an
       ``hclk`` edge in the middle of 32 host writes
     - every bank and table word of the page read back through the host, each
       word written across a reset old or new; with the probes (below), no
       SRAM enable, write enable, read enable, address, data or mask pin and
       no FIFO storage write enable or address changes except on a rising
       edge of its own clock, and a FIFO word published by a push unchanged
       since the edge before
     - Kakinada-UPA specification (Clocks and resets, Resets)
   * - ``short_fabric_reset``
     - ``hresetn`` alone for the 40 ns minimum, low at two rising ``hclk``
       edges and released in step with the second, five times with the link
       idle, each followed in the first cycle by one transfer: a posted
       ``THRESHOLD`` write, a seed, a ``LINK`` read, a ``PREFIX`` read and an
       ``IRQ_ENABLE`` write
     - ERROR for the core accesses and the old value in the register each
       addressed, ``CORE_READY`` read as 0 in the first cycle and 1 again
       within 20 ``hclk`` cycles, the fabric accesses taken with no wait
       state, interrupt status and enable at reset values
     - Kakinada-UPA specification (Clocks and resets, Resets), Kakinada-UPA
       interface (AHB-Lite transfers, Where requests meet)
   * - ``enable``
     - ``ENABLE`` cleared 1,000 slots after a frame's last sample and again in
       the middle of a frame, a frame strobe while disabled, K and prefix
       changes between back-to-back frames (P 200 with RP 192, then P 96 with
       RP 0), a seed during a frame for a modem that owns no minislot
     - frames complete, ignored strobes start nothing, ``BUSY`` falls after
       the interrupt, the seed in field 1 and in the next frame's pilots
     - R9, R10
   * - ``strobes``
     - a missing and an extra symbol strobe, a frame strobe 100 slots before
       a frame ends, strobes with P 95, P 641, K 5, K 37 and RP above P, bus
       errors, unused register bits, a frame left uncleared, ``IRQ_ENABLE``
       clear
     - ``SYMBOL_ERROR``, ``FRAME_ERROR``, ``SETTING_ERROR`` and their clearing,
       the frame rule, ERROR for other sizes, unaligned and unmapped addresses
       and writes to lower halves and the modem table, ``OVERRUN``, ``irq``
       only while enabled
     - S6, Kakinada-UPA specification (Frame timing), Kakinada-UPA interface
       (AHB-Lite transfers, Register map, Interrupt)
   * - ``irregular``
     - valid every cycle, eight slots and a gap, ``1101``, gaps of 1, 2 and
       300 cycles inside frames, 4,000 idle cycles before a frame's last
       results, strobes high outside slots
     - every page in full, the slot count
     - R2, S3

A strobe that starts no frame (``ENABLE`` clear or settings out of range) is
driven as ``stb_frame`` alone, because the specification counts a
``stb_symbol`` outside a frame as a symbol error.

Every roll-off from 0 to 7 is used by at least one run.

Slope frame
-----------

A DC or random input cannot saturate the phase-slope sum. A pilot's slope term
is at most about 362 (a bin of 2,896 shifted by SD = 3), DC reaches bin 0
only, and random samples give terms of either sign. The third frame of the
``saturation`` run therefore repeats one symbol that the generator designs
for it. Minislots alternate between modem 5 (offset 300), whose sum must
rise, and modem 6 (offset -420), whose sum must fall. Every sample is
+2,047 or -2,047 on I and on Q. Starting from random signs, the generator
keeps the bins whose slope term (from the model's ``bin_terms``) already has
the wanted sign and gives each sample the sign of the gradient of their sum.
It repeats this 40 times, using integer twiddles so that the case does not
depend on a floating-point FFT. Each minislot's pilot mask then selects the
bins that help its owner, except in every 32nd minislot, whose mask 0xFF adds
pilots that pull the sum back off its limit. Unsaturated, the sums would reach
about +41,800 and -40,600 over the ten symbols.

Figures
-------

The workload run prints:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - ``sustained_msps``
     - slots from the first frame strobe to the end of the last frame, less
       the dropped samples, divided by the time between the two in
       microseconds
   * - ``dropped_samples``
     - slots driven minus ``SLOT_COUNT``, read with the driver paused
   * - ``latency_samples``
     - the largest latency in ``LATENCY``
   * - ``page_read_us``
     - the longest time to read one result page (512 bank halves and 128
       modem words) from the interrupt on
   * - ``workload_start_ns``, ``workload_end_ns``
     - the window of the first figure, for the power analysis

Case files
----------

A case file holds one record a line. The first line names the generator,
lines beginning with ``#`` are ignored, numbers of addresses and data are
hexadecimal and all others decimal. Driver records may come in any order.
Host records run in file order.

.. list-table::
   :header-rows: 1

   * - record
     - meaning
   * - ``seed X``
     - generator seed
   * - ``watchdog US``
     - run time limit in microseconds
   * - ``stop N``
     - no slot from N on
   * - ``window A B``
     - slots of the throughput window
   * - ``junk 1``
     - strobes high outside slots
   * - ``src N KIND I Q``
     - from slot N, generator samples (0), the constant I, Q (1) or the
       sample table (2)
   * - ``table I Q``
     - the next sample of the table, in order
   * - ``pat N TEXT``
     - from slot N, ``n`` for nominal or a fixed pattern
   * - ``gap N CYCLES``
     - empty cycles before slot N
   * - ``hold N``
     - hold the driver before slot N until released
   * - ``s N BITS``
     - strobes in slot N, 1 for ``stb_symbol``, 2 for ``stb_frame``
   * - ``w A D E``
     - write D to A, response E (``o``, ``e``, ``x``, ``oe``, ``eo``, or
       ``z`` for OKAY with no wait state)
   * - ``r A D M E``
     - read A, compare with D under mask M when the response is OKAY
   * - ``wz A D SIZE E``, ``rz A SIZE E``
     - the same with another ``ahb_hsize``
   * - ``t TRANS``
     - an IDLE (0) or BUSY (1) transfer, which must get a zero-wait OKAY
   * - ``sync``
     - wait for every response
   * - ``slot N``
     - wait until N slots have been driven
   * - ``deadline N``
     - fail if slot N has been driven before the earlier records completed
   * - ``release N``
     - let the driver pass the hold at slot N
   * - ``loop_slot N``, ``end``
     - repeat the records between until N slots have been driven
   * - ``poll A M V``
     - read A until the value under mask M is V
   * - ``irq P C S K``
     - wait for ``irq``, expect status S with ``DONE_PAGE`` P, write K to
       clear, expect ``FRAME_COUNT`` C
   * - ``noirq``
     - ``irq`` low and every rise taken
   * - ``hreset N``, ``creset N``
     - assert ``hresetn`` for N ``hclk`` cycles or ``rst_n`` for N ``clk``
       cycles, asynchronously, and release on a clock edge. The next record
       starts in the first ``hclk`` cycle after the release.
   * - ``hreset_edge N``
     - assert ``hresetn`` just after a rising ``hclk`` edge and release it
       just after the Nth edge that follows, so that it is low at exactly N
       edges. The next record starts in the first ``hclk`` cycle after the
       release.
   * - ``ready N``
     - read ``LINK`` until ``CORE_READY`` is 1, and fail if that takes more
       than N ``hclk`` cycles from the last ``hresetn`` release
   * - ``creset_at S N``, ``hreset_at T N``
     - from a process of its own while the host records go on, assert
       ``rst_n`` 7.5 ns after the first ``clk`` edge at slot S, for N ``clk``
       cycles, or ``hresetn`` 7 ns after the ``hclk`` edge at which T more
       requests have been taken, for N ``hclk`` cycles
   * - ``r2 A V W M``
     - read A and expect V or W under mask M, for a word written across a
       reset
   * - ``slotcount``, ``latency``, ``figures``
     - the slot count, latency and figure checks above
   * - ``timer_start``, ``timer_stop``
     - time a page read
   * - ``page_start``, ``page_stop``
     - count the upper halves with wait states in between and fail if more
       than one had any
   * - ``test_mode V``
     - drive ``test_mode`` to V once every response has arrived
   * - ``phase TEXT``
     - print a progress line

Pin probes
----------

The bench does not reach inside ``dut``, because the sign-off also runs it on
the netlists. Built with ``UPA_TB_PROBES``, it binds a probe to both ports of
every SRAM macro and to the write side of both FIFOs, and fails on a change
between clock edges, as listed for ``reset_pins``. The sign-off runs this
build of ``reset_pins`` as an extra bench in its coverage and mutants checks.
Before the reset mend (013b368) it fails on 30 signals, among them the banks'
and the modem table's enables and addresses and the request FIFO's storage
write. On the flattened netlist of the mutants check no FIFO is left to bind
to, so that run watches the SRAM pins alone.

Limits of the checks
--------------------

A seed written during a tracker pass is not tested, because its outcome in
field 1 depends on timing. The first slot after a core reset release is
allowed to be counted or not, as noted above. In test mode only registers are
read, because the memories are held off.

Four points of the RTL cannot be reached from the ports and stay uncovered:

.. list-table::
   :header-rows: 1

   * - place
     - reason
   * - ``upa_fft_stage``, ``negate`` of the most negative word
     - The front end keeps I and Q within 2^(W - 2), so no transform word
       exceeds 2^(W - 2) x sqrt(2) in magnitude (2,896 at W = 13), and the
       most negative word, -2^(W - 1), never occurs.
   * - ``upa_rotator``, saturation of ``dim``
     - ``dim`` is a transform bin turned by a twiddle of unit magnitude, so
       it stays within the same bound.
   * - ``upa_twiddle_table``, ``default`` of the cosine and sine cases
     - The transform and the rotator both fold every exponent onto the first
       octant before the table, so the index never exceeds 256.
