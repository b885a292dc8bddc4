ECO with strong buffers and unrouted changes
============================================

``make signoff`` was started on a clean checkout of 69cf977 (registered host
response, clock gate copies legalized before the tree, ECO strong-buffer
step) with 8 threads. Layout to the routed database completed; the ECO
stopped as ``repair_timing`` began::

    eco: 75 strong buffers on nets over the electrical limits
    0* | ... | -1.329 | -15.0 | -71.1 | 276 | u_frontend/u_window_ram/gen_256x64.u_macro/A_WEN
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The freeze run's second ECO round had stopped with the same message. In both,
routed nets had been changed by buffer insertion while their old wires were
still in the database, and the incremental global route could not match a
pin to them. Commit 9e47940 compares each cell by place, master and the net
of every pin, removes the wires of every changed cell's nets before
``repair_timing`` and again before routing, and leaves out pin swaps and
buffer removal, which reconnect nets without changing a cell. The strong
buffer step there also takes nets within a fifth of the limits. The ECO, the
views, the sign-off command (``--record``) and the project's checks were then
run on the same routed database with the script of 9e47940, by hand, in the
same checkout.

Lines from its logs::

    global route report_wns   wns max -0.07
    finish report_wns   wns max -0.77, tns max -16.40
    eco round 1, before repair: worst slack max -1.41, tns max -102.78, worst slack min -0.14
    eco: 242 strong buffers on nets over the electrical limits
    eco round 1: 2565 net wires removed ahead of timing repair
    [INFO RSZ-0032] Inserted 31 hold buffers.
    eco round 1: 157 net wires removed for rerouting
    [INFO DRT-0199]   Number of violations = 0.
    ECO variant, finish report: wns max -0.09, tns max -0.37
    SIGNOFF FAIL upa (not signed off): 25 passed; failed: clocks; open: slack, electrical

.. list-table:: Sign-off against the clean run of the freeze RTL
   :header-rows: 1

   * - figure
     - e8e0ded (clean_run.rst)
     - 69cf977 layout, 9e47940 ECO
   * - setup, func, slow
     - -1.127 ns, 28 endpoints
     - -0.196 ns, 30 endpoints, 2.355 ns in all
   * - worst setup path
     - host read into the response FIFO
     - modem table A_DOUT[6] to u_tracker/slope_sum[6]
   * - hold
     - +0.059 ns
     - +0.046 ns
   * - slew misses, slow corner
     - 50 (worst 5.256 ns)
     - 7 (worst u_regs/place22697/A 2.654 ns against 2.507)
   * - capacitance misses, slow corner
     - 40 (worst 355 fF)
     - 1 (fanout31435/X 317.9 fF against 300)
   * - slew misses, fast corner
     - 9 (SRAM address pins)
     - 0
   * - clock pin slew
     - passed
     - 1 hclk pin at the typical corner, 184 ps against 150
   * - cell area
     - 1,433,717 um2
     - 1,433,470 um2
   * - power
     - 147.5 mW
     - 143.0 mW
   * - clock insertion delay and skew
     - 2.131 and 0.565 ns
     - 2.154 and 0.505 ns
   * - stage balance spread
     - 3.605 ns
     - 3.620 ns

DRC, LVS, gate-level simulation, equivalence, crossings, antennas and IR
drop passed, and so did the latency, four-state, scan shift, clock tree and
floorplan scripts.

The one clock pin over its slew limit, ``u_ahb/ahb_hrdata[27]`` on the hclk
leaf ``clkbuf_5_27__f_hclk``, is the far one of that leaf's five registers,
443 um from the buffer (Manhattan), where the other four are within 115 um. The
tree was the same before the ECO. It is listed in signoff/pending.

Settings writes registered
--------------------------

Commit f43a16e registered the settings writes in ``u_regs``, for the path
that missed by 0.363 ns in the run of e596c54 (``u_regs/access_address[11]``
to ``u_regs/prefix[4]``). ``make signoff`` on a clean checkout of f43a16e
was brought to 9e47940 (``flow/eco.tcl`` alone) before its ECO began, so it
ran the same ECO as above. Its layout came out worse at every stage after
global routing:

.. list-table::
   :header-rows: 1

   * - figure
     - 69cf977 layout, 9e47940 ECO
     - f43a16e layout, 9e47940 ECO
   * - global route, WNS / TNS
     - -0.07 / -0.07 ns
     - -0.06 / -0.41 ns
   * - routed, flow's extraction, WNS / TNS
     - -0.77 / -16.40 ns
     - -2.24 / -842.45 ns
   * - ECO input, ECO's extraction
     - -1.41 / -102.78 ns
     - -3.24 / -1998.49 ns
   * - sign-off setup, func, slow
     - -0.196 ns, 30 endpoints
     - -2.290 ns, 383 endpoints, 175.7 ns in all
   * - sign-off hold
     - +0.046 ns
     - -0.130 ns at the fast corner (7 hclk endpoints)
   * - slew and capacitance misses, slow corner
     - 7 and 1
     - 17 and 5

Its worst path runs from ``u_frontend/position[0]`` to the window's
``stage1_difference[11]`` through repair buffers of the smallest size that
drive 351 and 365 fF with 2.2 ns slews, behind an ECO strong buffer
(``eco_drive_7031968``, 320 fF). The settings path itself was not among the
misses of the 69cf977 layout. The change was reverted, so that the
repository builds the best routed database, and the slow corner's spread
between layouts of nearly the same netlist is itself an open question for
the next runs.
