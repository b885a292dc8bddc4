Clean run of make signoff
=========================

``make signoff SIGNOFF_ARGS=--record`` was started on a clean checkout of
commit e8e0ded (RTL of the freeze, commit 1c383b2, and one ECO round by
default) with 8 threads, and ran to its end without a step by hand: layout to
a routed and filled GDS, one ECO round, the hand-off views, the sign-off
command in both modes and the project's own checks. It took 1 h 51 min
on one machine.

.. list-table:: Time by step
   :header-rows: 1

   * - step
     - minutes
   * - synthesis, floorplan, placement
     - 10
   * - clock tree and post-tree repair
     - 6
   * - global route with repair
     - 6
   * - detailed route, fill, final report, GDS
     - 35
   * - ECO round, report and GDS of the variant
     - 29
   * - views, sign-off command, own checks
     - 25

Lines from its logs::

    global route report_wns   wns max -0.30
    global route report_tns   tns max -3.21
    [INFO DRT-0199]   Number of violations = 0.
    finish report_wns   wns max -3.04
    finish report_tns   tns max -140.89
    eco: clock buffer clkbuf_0_clk_tap_rib_3_1_regs drove 32 loads; 3 copies take groups of at most 8
    eco round 1, before repair:   worst slack max -4.15, tns max -474.86, worst slack min -0.15
    eco round 1: 339 net wires removed for rerouting
    ECO variant, finish report:   wns max -0.35, tns max -1.77
    SIGNOFF OPEN upa (not signed off): 26 passed; open: slack, electrical
    check-clock: insertion delay 2.131 ns, skew 0.565 ns, pass
    check-balance: MISS spread 3.605 ns, limit 1.000 ns
    make: *** [Makefile:57: signoff] Error 1

The target ends with an error because the stage balance script fails, which
is one of the listed misses. Every other project check passed: latency (2,076
slots for every symbol), the four-state simulation, the shift of all nine
scan chains on the final netlist, the clock tree and the floorplan.

The sign-off command passed 26 groups, gate-level simulation, equivalence,
crossings, DRC, LVS, antennas, routing and IR drop among them, and left two
open, both listed in signoff/pending:

.. list-table:: Sign-off figures of the ECO variant
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow corner
     - -1.127 ns, 28 of 20,286 endpoints, u_regs/access_address[3] to
       u_cdc/u_response_fifo/storage[1][3]
   * - hold, worst over modes and corners
     - +0.059 ns
   * - slew, slow corner
     - 50 pins over, worst u_regs/_1955_/D 5.256 ns against 2.507 ns
   * - capacitance, slow corner
     - 40 pins over, worst u_cdc/core_side_ready Q 355 fF against 300 fF
   * - slew, fast corner
     - 9 pins over, worst modem table A_ADDR[7] 0.508 ns against 0.38 ns
   * - cell area
     - 1,433,717 um2 in 96,074 placed cells, 65.3% of the core with macros
   * - wire length
     - 3,820,104 um, no Metal1 or TopMetal wiring
   * - power with the workload's activity
     - 147.5 mW (clock tree 74.5 mW)
   * - static IR drop, fed over every block pin
     - 0.10% (1.26 mV)

Global route and the router's result match the freeze run (runs/freeze_run.rst)
figure for figure up to detailed routing; after it, the flow's final WNS was
-3.04 ns here against -3.02 ns there, and the sign-off setup slack -1.127 ns
against -1.391 ns. Both runs used 8 threads on machines of the same kind, so
detailed routing does not repeat exactly from one machine to the next.

The worst setup path is the host read path, which the commit after this run
registers ahead of the response FIFO (runs/response_register.rst).
