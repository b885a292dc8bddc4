Reset mend and release 1.2
==========================

The resets were changed so that they meet the clocks only on their edges, and the block was laid
out again. This record gives the mend and its test, the clean run of the mended RTL, the fault that
run left in the released variant and its fix, and the layout that was signed off.

The faults and the mend
-----------------------

An asserting ``rst_n`` cleared the core's registers between ``clk`` edges, and with them the
enables, addresses and masks that the minislot banks and the modem table decode from them, so an
access at the next edge could fall inside the SRAM's setup and hold window (the slow corner's
Liberty needs ``A_MEN`` and ``A_WEN`` stable from 0.85 ns before the edge to 0.46 ns after it).
``hresetn`` cleared the request FIFO's write pointer and the slave's push between ``hclk`` edges
while the storage was written on the next edge. And ``hresetn`` was bounded from its pin, with no
hold check, although the specification releases it in step with ``hclk``.

The mend (013b368 to 046796f):

- ``upa_reset_sync`` samples ``rst_n`` as data in both flops, so the core is cleared on the second
  ``clk`` edge after ``rst_n`` falls and released on the second after it rises.
- The fabric side of the link is cleared from a register after a two-flop synchronizer of
  ``rst_n`` and ``hresetn`` on ``hclk``, on the third edge. The core side is cleared with the core,
  and takes the synchronized fabric reset through a two-flop synchronizer on ``clk``, one ``hclk``
  edge before the fabric side clears, so it is cleared before the fabric side's cleared pointers
  reach it. The slave's registers, the interrupt status and the enable still take ``hresetn``
  directly.
- ``upa_async_fifo`` writes the free word at the write pointer on every edge while there is room,
  and a push only publishes it, so the storage write no longer follows the push.
- ``hresetn`` has the AHB-Lite budget (9 ns after the mean ``hclk`` arrival, 0 ns earliest) in the
  functional mode, so recovery and removal are timed at the thirteen registers that it clears and
  setup and hold at the two that sample it. A first version (ed1613e) took ``hresetn`` into the
  core side's synchronizer directly, which needed a bound of 17 ns (8 ns after the 9 ns budget);
  the early sign-off refused it (``set_max_delay: 17 (at most 8)``), hence the second version.

The test
--------

The bench run ``reset_pins`` asserts ``rst_n`` 7.5 ns after a ``clk`` edge during symbol 0's
bins with host writes streaming, then ``hresetn`` 7 ns after an ``hclk`` edge in the middle of
host writes, and reads every bank and table word of the page back through the host. Built with
``UPA_TB_PROBES`` it binds probes to every SRAM macro pin and to the FIFOs' write sides; the
sign-off runs that build as an extra bench in its coverage and mutants checks (the verification
plan, Pin probes).

With the RTL of 013b368 (before the mend) and the bench of 7bee808, ``signoff run --only
lock,design,bench,coverage`` failed coverage on 30 signals, among them::

    BENCH FAIL 220882 ns, reset_pins: dut.u_minislot_acc.u_bank1.gen_256x64.u_macro.A_WEN changed at 220882.237 ns, not on a rising edge ...
    BENCH FAIL 220882 ns, reset_pins: dut.u_modem_acc.u_table_ram.gen_512x32.u_macro.B_ADDR changed at 220882.237 ns, not on a rising edge ...
    BENCH FAIL 359440 ns, reset_pins: dut.u_cdc.u_request_fifo.storage_write changed at 359440.100 ns, not on a rising edge of hclk ...
    BENCH FAIL 30 failures

On 7bee808 the five function groups passed, the extra bench included (``make function``).
The main bench without probes passes on both, since the kit's SRAM models act only on the clock
edge: only the probes see the fault in simulation. A FIFO word's data is judged only where a push
publishes it, because the mended FIFO rewrites its free word on every edge.

The clean run of 7bee808
------------------------

``make signoff SIGNOFF_ARGS=--record`` of 7bee808, from a clean clone with ``build/`` a link to an
empty folder under ``/var/cache`` and an empty ``HOME``, at 8 threads on an AMD EPYC machine with
15 cores, started at 00:01:41 UTC. The stages ended at these times (log dates): synthesis 00:02,
global placement 00:08, clock tree 00:20, global route 00:38 (no overflow), detailed route 01:12
(0 violations), final report 01:17, base ECO 01:54, kit-library ECO 02:20.

The base ECO's rounds, from ``6_eco_1.log`` and ``6_eco_2.log``::

    eco round 1, before repair: worst slack max -0.20, worst slack min -0.02
    eco: 9 strong buffers on nets over the electrical limits
    [INFO RSZ-0094] Found 40 endpoints with setup violations.
    eco round 2, before repair: worst slack max 0.00, worst slack min 0.06
    eco: 0 strong buffers on nets over the electrical limits
    [INFO DRT-0199]   Number of violations = 0.

The sign-off's timing and electrical groups on the base ECO's database (``signoff run --only
timing`` with ``results`` at the run's ``base_eco`` folder, an output folder of each own), worst
slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - 0.1.3 (``signoff/upa.toml``)
     - 0.1.4 (``signoff/upa_kitlib.toml``)
   * - func
     - slow
     - setup
     - +0.115
     - -0.014
   * - func
     - slow
     - hold
     - +0.233
     - +0.173
   * - func
     - typical
     - hold
     - +0.125
     - +0.084
   * - func
     - fast
     - hold
     - +0.056
     - +0.027
   * - shift
     - slow
     - setup
     - +0.319
     - +0.268
   * - shift
     - fast
     - hold
     - +0.081
     - +0.056

Both failed the electrical group on one pin, which the kit-library ECO then left as it was::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tracker/threshold[18]$_DFF_P_/Q 300.7 fF (at most 300)

The driver is a scan flop whose net runs about 420 um to two gates and a scan input and carries
four antenna diodes.
The base ECO checks the limits only ahead of its own repair, and its second round began with 0
strong buffers to place, so the net went over in that round's repair or reroute. ``signoff
run signoff/upa.toml --only electrical`` on the kit-library ECO's database gave the same line, so
the run was stopped at 02:25, before its sign-off runs ended.

First fix and restart
---------------------

8491216 makes the kit-library ECO check the limits on each round's extraction and give each net
over them a strong buffer beside its driver, as the base ECO does. The chain was restarted from
the run's ``base_eco`` folder in a scratch checkout of 8491216 (``make eco-kitlib``, then what
``make signoff`` runs after it). Round 1 found the net::

    eco_kitlib: strong buffer on u_tracker/threshold\[18\]
    eco_kitlib round 1: 1 strong buffers on nets over the electrical limits

Under 0.1.3 the sign-off passed every group that had ended when it was stopped (23 of them,
gatesim and power included, not yet drc, lvs, routing and record). Under 0.1.4 the electrical
group failed on a new pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fft/u_stage4/gen_delay.u_delay_ram/gen_64x64.u_macro/A_DOUT[41] 64.15 fF (at most 64)

The setup repair had sized up a load of that SRAM output, and revision 0.1.4 gives the larger
cell's input more capacitance than 0.1.3 does. A clean run of 8491216, started beside the restart
at 02:27, and the restart were both stopped.

Second fix and restart
----------------------

abf7afc holds a resized cell at its old size, as one that does not fit, when its input is on a
net over the limits after a setup pass, and prints the count of nets over the limits after each
round's repair.
Restart of abf7afc from the run's ``base_eco`` folder, in a scratch checkout, 03:21 to 04:33 UTC.
Round 1 held 8 resized cells, round 2 held 18, and both rounds ended with the line::

    eco_kitlib round 2, after repair: 0 nets over the electrical limits
    eco_kitlib round 2: 0 cells added (), 5 resized, 51 nets to route again (0 of them unrouted by this stage)

The sign-off on the result:

.. list-table::
   :header-rows: 1

   * - group
     - 0.1.3 (``signoff/upa.toml``)
     - 0.1.4 (``signoff/upa_kitlib.toml``)
   * - verdict
     - SIGNOFF FAIL, 28 passed, failed rtl
     - SIGNOFF FAIL, 28 passed, failed rtl and electrical
   * - setup, func, slow
     - +0.116
     - +0.087
   * - hold, func, fast
     - +0.074
     - +0.053
   * - hold, shift, fast
     - +0.081
     - +0.056
   * - power (typical, bench workload)
     - 150.9 mW
     - 153.2 mW
   * - static IR drop
     - 1.11 mV (0.09%)
     - 1.13 mV (0.09%)
   * - frozen and goals
     - not applicable
     - passed: 10 added, 0 removed, 10 resized, 0 moved, 136 nets rerouted

Every other group passed under both, drc, lvs, routing, antenna, gatesim, equiv and crossings
among them. The record was not compared, since ``--record`` wrote the figures (they are not
committed). The electrical group under 0.1.4 failed on the SRAM output again, at the same
64.15 fF: the net itself was not rerouted, and its extracted capacitance had moved with its
neighbours' reroute in round 2, after the round's own check. The flow's extraction of the ECO's
``6_final.spef`` gives 52.2 fF of wire (58.5 fF at the slow corner's 1.12) and 5.7 fF of pins.

The rtl group failed under both::

    fail registers: 4704 of 8954 registers' next states differ from the RTL: u_ahb.ahb_hrdata[0], ...
    fail macros: 3 of 2310 macro inputs differ from the RTL: u_fft.u_stage4.gen_delay.u_delay_ram.gen_64x64.u_macro/A_MEN, .../A_REN, .../A_WEN
    note: 41 registers of the RTL have no partner: u_frontend.frame_begin[11], u_fft.u_stage5.gen_output.u_rotate.plain[1][11], ...
    note: 28 registers of the final netlist have no partner: u_cdc.u_request_fifo.read_pointer[0], u_cdc.u_request_fifo.read_pointer[1], ...

The equiv group (final netlist against synthesis) and gatesim (every bench run on both netlists)
passed, so the difference lies between the RTL as the check reads it and the flow's synthesis of
it, through registers that the check could not pair. The group alone on the synthesized netlist
(``1_synth.odb`` of ``make synth``, with a scratch copy of the configuration that leaves out the
``[[inserted]]`` scan ports, which that netlist lacks) gives the same failure on the mended RTL
(4,704 registers, the same unpaired names) and passes on the RTL of 90610ed, before the mend
(7 of 7 items, 13 of 29,192 points on random cycles), with the same sign-off command. So the
mend is what the check cannot follow. The cause was then found by putting back one part of the
mend at a time (section The rtl group's cause below).

The own checks on that database passed under both revisions: latency 2,088 slots, four-state,
scan shift (10 chains, 8,897 flops), floorplan (60.0% of the core), and

.. list-table::
   :header-rows: 1

   * - check
     - 0.1.3
     - 0.1.4
   * - ``clk`` insertion delay and skew
     - 1.949 and 0.375 ns
     - 1.973 and 0.417 ns
   * - stage balance spread
     - 0.631 ns
     - 0.575 ns

``make views-compare`` failed under both revisions on one port::

    compare-views: slow_func_ideal: scan_in_9 max fall with bound: model slack 7.6564, flat 7.8110, pessimistic by 0.1546 ns
    compare-views: 2 arcs outside +0.010 to -0.100 ns or without a counterpart

``make stage-digests`` on the 7bee808 run's stages (every stage differs from release 1.1, whose
RTL is older)::

    514ea71066aca00f50d5e278de97bb97  2_floorplan.def
    dbc59aa05a416fa9f6dab20c43deaae5  3_3_place_gp.def
    1f5cc254846c98bb1420f5dfa24f2115  3_4_place_resized.def
    8afe5f77c2e9c3391bd184656745310e  3_5_place_dp.def
    3829b6ef3022193095e88e77082433b3  4_cts.def
    0c00ae0c00186a9005552e4dc1a74a2d  5_1_grt.def
    7c6c745d2e56509fcb3dce0dc2956b2c  5_2_route.def
    41e7ee32631e1cbff433ad1ebedef9f3  base_eco/6_final.def
    8908b4d458d1673f40310489dba96336  kitlib/6_final.def (restart of abf7afc)

Third fix
---------

f439cc9 adds a third round to the kit-library ECO that extracts the second round's routing
again and only places strong buffers on nets over the limits. Its restart from the same
``base_eco`` folder started at 04:00 UTC. Rounds 1 and 2 repeated the restart of abf7afc, and
round 3 found nothing to mend::

    eco_kitlib round 3: 0 strong buffers on nets over the electrical limits
    eco_kitlib round 3: 0 cells added (), 0 resized, 0 nets to route again (0 of them unrouted by this stage)

So the flow's timer, on its own extraction of the routed result, does not see the SRAM output
over 64 fF where the sign-off reads 64.15 fF; the difference between the two was not measured.
The third round does not mend this pin, and its sign-off had not ended at the time of this
record.


The rtl group's cause
---------------------

The rtl group alone, on the synthesized netlist of ``make synth`` in scratch checkouts, with one
part of the mend taken back at a time (each about 4 minutes of synthesis and check):

.. list-table::
   :header-rows: 1

   * - RTL
     - rtl group
   * - mended (046796f)
     - FAIL, 4,704 registers, the same unpaired names as on the layout
   * - mended, ``upa_reset_sync`` of 90610ed
     - FAIL, the same
   * - mended, ``upa_async_fifo`` of 90610ed
     - PASS, 7 of 7
   * - mended, the binary write pointer a register again beside the Gray one
     - PASS, 7 of 7 (12 of 29,207 points on random cycles)
   * - ``design.json`` with ``rst_n`` as a synchronous reset
     - FAIL, the same

So the reset synchronizers were never the cause. The mended FIFO decoded its write pointer from
the Gray pointer instead of keeping it in a register, and with that the check could not pair the
registers that synthesis merges, anywhere in the design. 00767b5 keeps the register; the storage
is still written at it on every edge with room, and a push only advances both pointers.

The capacitance that the flow missed
------------------------------------

On the views' extraction of the abf7afc restart, OpenSTA's net report gives the SRAM output's
net as ``Total capacitance: 0.063-0.064`` (pins 0.005 to 0.006 pF), and the net's largest
capacitance is 64.15 fF, the sign-off's figure. The flow's ``report_check_types
-max_capacitance -violators`` does not list the pin, and a pin limit set 2 fF lower showed as
violated only in the report's ``-verbose`` form. 0d97a39 therefore checks every SRAM output in
the kit-library ECO against its Liberty limit (64 fF on every SRAM of the kit) on the net's
largest capacitance, less 1%. On the abf7afc restart that flags this pin alone; the next SRAM
output stands at 60.3 fF.

The views' bound
----------------

The views' input constraints were scalars, so one value served both port drives, the larger
difference of the two. On ``scan_in_9`` the raw model was 0.118 ns optimistic with no driver and
0.268 ns with the constraints' ``sg13g2_buf_4``, so the ideal edge was left 0.155 ns
pessimistic. 7c6f319 writes such a constraint as a table on the pin's slew, with the ideal
edge's difference at 0 ns and the driver's at the slew the driver gives on the pin (0.661 ns rise
on ``scan_in_9``'s 393 fF). ``make views-guard views-compare`` on the views of the abf7afc
restart then passed (every arc within +0.010 to -0.100 ns, the largest pessimism 0.066 ns on
``scan_in_9`` in shift mode with the driver).

A short ``hresetn``
-------------------

After ``hresetn`` low at exactly two ``hclk`` edges, the slave leaves reset on the next edge, but
the link's fabric side is cleared from a register after its synchronizer only on that same edge.
So in the first cycle the slave still saw ``CORE_READY`` from before the reset, took a posted
core write with OKAY and pushed it into a FIFO that was being cleared. The bench run
``short_fabric_reset`` (2cb51a4) gives five such resets, each followed in the first cycle by a
posted ``THRESHOLD`` write, a seed, a ``LINK`` read, a ``PREFIX`` read or an ``IRQ_ENABLE``
write. On the RTL before the mend::

    BENCH FAIL 3083 ns, short_fabric_reset line 35: 0114: OKAY response, ERROR expected
    BENCH FAIL 3603 ns, short_fabric_reset line 44: 0294: OKAY response, ERROR expected
    BENCH FAIL 4143 ns, short_fabric_reset line 53: 000c: read 00000001, expected 00000000 under mask 00000001

a2459c5 has the slave take ``CORE_READY`` as 0, and ignore the frame-done and page-live events,
for two ``hclk`` cycles after the release, from a two-flop shift register that ``hresetn``
clears. The request FIFO's fill and the response are only looked at for an access that was not
refused, so they are covered too. With it every bench run passes, and coverage and mutants pass
(CI on 0d97a39: bench 15 of 15, mutants 2 of 2).

A stop in global routing
------------------------

The first clean run of the commits above (7c6f319, from 06:01 UTC) stopped at 06:33 in the
global-route step's balance repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (17, 197) usage=65535 limit=2800

The balance repair ran inside a ``global_route -start_incremental`` of the hook, while
``repair_timing`` on global-route parasitics keeps its own incremental routing, so changes were
counted twice until a usage fell below zero. a74bdd3 runs the repair outside such a session, as
the stock step does, and keeps one only around the legalisation after it. A check on the
``4_cts`` database of that run: after ``remove_buffers`` outside a session, the guides of each
merged net covered all of its pins.

The clean run of 6c63b5a
------------------------

``make signoff SIGNOFF_ARGS="--record --release"`` of 6c63b5a on a clean checkout, 8 threads,
started 07:11 UTC. The flow's scripts are those of a74bdd3; 6c63b5a only adds text to the
integration notes.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - note
   * - synthesis
     - 07:12
     - 74,645 cells
   * - clock tree
     - 07:26
     -
   * - global route and balance repair
     - 07:39
     - no overflow, worst slack +0.009 ns, stage balance spread 0.354 ns
   * - detailed route, final report
     - 08:10
     - 0 violations
   * - base ECO, two rounds
     - 08:43
     - round 1 before repair -0.10 ns setup and -0.03 ns hold on the extraction
   * - kit-library ECO, three rounds
     - 09:16
     - 12 cells added, 4 resized, none moved, 96 nets rerouted
   * - own checks and views of both revisions
     - 09:51
     - every one passed

The kit-library ECO's new SRAM check found one output over its limit before repair, and the
third round found none::

    eco_kitlib: strong buffer on u_fft/u_stage4/gen_delay.read_data\[32\]
    eco_kitlib round 1: 12 cells added (sg13g2_dlygate4sd3_1 11 sg13g2_buf_8 1), 1 resized, 25 nets to route again (13 of them unrouted by this stage)
    eco_kitlib round 3: 0 strong buffers on nets over the electrical limits

The command refused the make target's sign-off arguments at once, under both configurations::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the two sign-off runs were started by hand at 09:17 with the make target's own command and
``--record`` (``signoff run signoff/upa.toml --record``, the same for ``upa_kitlib.toml``), on
the same database, while the make target went on with the own checks and the views. Both passed
every group but one::

    SIGNOFF FAIL upa (not signed off): 28 passed; failed: crossings; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL upa_kitlib (not signed off): 29 passed; failed: crossings; not applicable: rebuilt, levels, faults, record
    fail unlisted/func: 2 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_ahb.link_settle[1] (hclk)

The slave's new settle register takes ``hresetn`` as its clear, like the slave's other registers,
and the configuration did not list it. d9e0f7a lists it as a reset chain, which the check
verifies (``--only crossings`` on the same database: 14 of 14 items). rtl passed under both (7
of 7 items), and so did electrical (19 of 19; the worst capacitance is a FIFO driver at 295.5
fF against 300 under 0.1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - 0.1.3
     - 0.1.4
   * - setup slack, slow corner
     - +0.135 ns
     - +0.102 ns
   * - hold slack, fast corner
     - +0.069 ns
     - +0.051 ns
   * - clock pin slew, worst
     - 97.0 ps
     - 100.2 ps
   * - ``clk`` insertion delay and skew (``make check-clock``)
     - 1.962 and 0.447 ns
     - 1.984 and 0.487 ns
   * - stage balance spread (``make check-balance``)
     - 0.450 ns
     - 0.438 ns
   * - views against flat timing, largest pessimism
     - 0.057 ns
     - 0.055 ns
   * - power
     - 153.7 mW
     - 156.1 mW
   * - IR drop
     - 0.11%, 1.35 mV
     - 0.11%, 1.38 mV

The other own checks: latency 2,088 slots for every symbol, four-state pass, scan shift of 10
chains and 8,901 flops, floorplan 60.0% of the core. ``make stage-digests``::

    74fe58887a02ef2f44fe08c91c14a21c  2_floorplan.def
    39accaba22108cb6c135220ccb32c157  3_3_place_gp.def
    4b82aa19250be8b23b0f1ad0b90b2436  3_4_place_resized.def
    1f8c139821411c5a4df8c68c635a5df2  3_5_place_dp.def
    f94dbb6b7c65a309e865387fa856badc  4_cts.def
    e21fe7c6e206dbc734b98d267ebadf99  5_1_grt.def
    a2071dbb82f7a7c9496dbbee84ebf228  5_2_route.def
    9468981d99738d3740b496c14bf9e801  base_eco/6_final.def
    958b0adf5b6d457ccda75e1c54077545  kitlib/6_final.def

The figures were committed in 0875341 (``runs/signoff.csv``).

Release 1.2
-----------

``signoff run signoff/upa.toml --release`` and ``signoff run signoff/upa_kitlib.toml
--release``, each with its own ``--out``, from commit 0875341 (the record of the run committed
and the crossing listed) on the kit-library ECO's database of the clean run, 09:51 to 10:19
UTC::

    SIGNOFF PASS upa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS upa_kitlib: 31 passed; not applicable: rebuilt, levels, faults

The record passed under both, against the figures of 0875341. ``make extra-drc`` (the kit's
extra rules, which the command leaves out of a release of over 10,000 cells) on the same GDS,
from commit 95012a4, whose target switches the rules on where the setting now stands, 09:19 to
10:02 UTC::

    PASS  drc          3 of 3 items passed, 2606 s
    deck pass ran 862 KLayout rules

The density rules were not run, since the block carries no metal fill. That database is release
1.2. The hand-off views of both revisions were built from it in the make target (``make views
views-compare``, every arc within +0.010 to -0.100 ns), and the integration notes give its
figures.

Not done
--------

The make target's own sign-off runs did not run (the command refused ``--record`` beside
``--release``), so SIGNOFF PASS comes from the release runs above, not from inside ``make
signoff``. The chip-strap supply feed (``make supply-feed``) was not run on this database.
