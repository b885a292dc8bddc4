Clean run of 3319134
====================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 3319134, 8 threads, from
synthesis to the views with no step by hand, 2 h 15 min while other runs shared the machine.
The commit holds the rebalanced transform, the fitted layer RC with the 15% electrical repair
margin, the hclk leaves bounded by distance, a buffer on every SRAM clock pin, pads to the
latest register less 0.1 ns and two ECO rounds. The flow, RTL and constraints of the current
commit are those of 3319134 (the SRAM capture placement tried after it was reverted, see
below), so ``make signoff`` of the current commit rebuilds this database. Its figures are in
``runs/signoff.csv``.

Sign-off
--------

The command gave SIGNOFF FAIL with 25 groups passed. The clocks group failed only because its
two pending rows for the hclk pin's slew had nothing left under them: every clock pin of both
clocks is now within the kit's 150 ps at the typical corner (worst 101.3 ps), where the layout
of 69cf977 had one hclk pin at 184 ps. The rows were removed, and the three open groups were
run again on the same database with the new list (``--only clocks,slack,electrical``).

.. list-table:: Against the best earlier database
   :header-rows: 1

   * - figure
     - 69cf977 layout, 9e47940 ECO
     - 3319134
   * - setup, func, slow corner
     - -0.196 ns, 30 endpoints
     - -0.312 ns, 85 endpoints, 11.02 ns in all
   * - hold, worst corner
     - +0.046 ns
     - +0.057 ns
   * - pins over the slew or capacitance limit
     - 7 and 1
     - 1 and 0 (an SRAM address pin)
   * - clock pins over 150 ps, typical corner
     - 1 (hclk)
     - 0
   * - clk insertion delay and skew (own check)
     - 2.154 and 0.505 ns
     - 1.946 and 0.481 ns
   * - stage balance at the unit boundaries
     - 3.228 ns
     - 1.918 ns
   * - placed cells, cell area
     - 96,213, 1,433,470 um2
     - 99,080, 1,527,387 um2
   * - power, clock tree
     - 143.0, 69.9 mW
     - 149.9, 71.5 mW

The setup misses are one path family: the tracker's offset step rule, from
``u_tracker/slope_sum`` through the step decision and its broadcast to the 64 offset
registers, with weak drivers left on long nets::

    Startpoint: u_tracker/slope_sum[2]$_DFF_P_
    Endpoint: u_tracker/gen_offset[27].value[5]$_DFF_PN0_
     1   86.7411    1.1852    1.0546    4.4898 v u_tracker/_4560_/Y (sg13g2_nand3_1)
     8  186.3260    1.1762    0.9626    9.1417 ^ fanout33584/X (sg13g2_buf_1)
    -0.3116   slack (VIOLATED)

The electrical miss is ``u_modem_acc/u_table_ram/gen_512x32.u_macro/B_ADDR[3]`` at 0.649 ns
against the macro's 0.595 ns at the slow corner (from its Liberty view
``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``).

Through the flow
----------------

.. list-table:: Setup at the slow corner, func mode (ns, WNS / TNS)
   :header-rows: 1

   * - point
     - figure
   * - global route, after repair (fitted RC)
     - -0.157 / -0.79, overflow 0
   * - routed, flow's nominal extraction
     - -0.015 / -0.03
   * - routed, ECO's extraction (capacitance times 1.12)
     - -0.30 / -5.29, hold +0.03
   * - after ECO round 1, ECO's extraction
     - -0.47 / -2.51, hold +0.06
   * - after ECO round 2, sign-off
     - -0.312 / -11.02, hold +0.057

Global route and the routed database agree within 0.15 ns, as the fitted RC meant them to
(Estimated against extracted parasitics). The ECO did not help this layout. Each round gave
strong buffers to every net within a fifth of the slew or capacitance limits (182 and 142),
removed the wires of every net that they and the repair touched (1,512 and 400), repaired
those nets on placement estimates and routed them again, and each reroute moved other paths:
the worst slack fell from -0.30 ns to -0.47 ns in the first round, and the total grew from
-5.29 ns to -11.02 ns over both. In the run of 42ee924 the first round went from -0.34 ns to
-0.59 ns the same way (Rebalanced transform with fitted RC). The step that buffers nets near
the limits was added when the main flow's estimates saw a fraction of the routed load, which
the fitted RC has since corrected. It is the next change to the ECO.

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - latency
     - 2,088 slots for every symbol, PASS
   * - four-state
     - PASS
   * - scan shift on the final netlist
     - 10 chains (9 on clk of at most 971 flops, 1 on hclk), 8,894 flops, PASS
   * - clock tree (flow's nominal SPEF)
     - insertion 1.946 ns, skew 0.481 ns over 8,736 registers and 10 SRAM pins, PASS
   * - stage balance at the boundaries (flow's nominal SPEF)
     - ``u_stage2`` 2.664 ns to ``u_stage9`` 4.581 ns, spread 1.918 ns, FAIL
   * - floorplan
     - PASS

SRAM capture placement
----------------------

In the run of 42ee924 every miss after the first ECO round was a modem-table read into a
capture register placed 620 um from the macro's pins. Commit fdbe9c6 moved the 652 registers
that SRAM outputs reach through buffers alone next to their pins before the placement repair.
Its first start stopped at the placement repair, because ORFS gives that stage no
``MACRO_PLACE_HALO``; the second (4fee8f4) reached global routing and stopped there::

    Metal5          717535        108561           15.13%             1 /  0 /  1
    [INFO GRT-0018] Total wirelength: 6119740 um
    [ERROR GRT-0116] Global routing finished with congestion.

One gcell stayed over after the 30 extra iterations, and the global route was 6.12 m long
against 5.74 m without the move, since every capture register's output now runs round its
macro to the logic it feeds. The change was reverted, so that the current commit rebuilds the
database above up to routing. A second trial on a branch of its own (816eeaf, never part of
the main line) gave the router 60 congestion iterations. It ended worse, with 104 gcells over
on Metal4 and 6.14 m of wire::

    Metal4          595567        174965           29.38%             0 /  1 / 104

Moving some 650 registers onto the pin edges of the macros crowds the channels there, and the
outputs that then run round the macros add about 7% of wire. The reads no longer need the move
in any case: in this run the worst paths moved away from the SRAM reads once the clock tree
gave every SRAM clock pin its own buffer.

ECO with only the nets over the limits
--------------------------------------

The ECO of the current commit (21f5d54) gives strong buffers only to nets over the slew or
capacitance limits, and ``UPA_ECO_NEAR_LIMIT=1`` restores the step that took nets within a
fifth of the limits as well. It was first run with that setting on this run's routed
database as a variant of its own (``make eco FLOW_VARIANT=base ECO_VARIANT=base_eco_exact
UPA_ECO_NEAR_LIMIT=0``, 8 threads)::

    eco round 1, before repair: setup and hold, worst over both corners
    worst slack max -0.30
    eco: 7 strong buffers on nets over the electrical limits
    eco round 1: 1087 net wires removed ahead of timing repair
    eco round 2, before repair: setup and hold, worst over both corners
    worst slack max 0.09
    tns max 0.00
    worst slack min 0.06
    eco: 1 strong buffers on nets over the electrical limits

.. list-table:: Same routed database, ECO's extraction after each round (ns)
   :header-rows: 1

   * - ECO
     - before
     - after round 1
     - sign-off after round 2
   * - strong buffers near the limits too (3319134)
     - -0.30 / -5.29
     - -0.47 / -2.51
     - -0.312 / -11.02
   * - only nets over the limits (21f5d54)
     - -0.30 / -5.29
     - +0.09 / 0.00
     - +0.124 / 0.00, SIGNOFF PASS

On that database the sign-off command, with setup and electrical taken off the pending list,
gave SIGNOFF PASS with 28 groups passed (setup +0.124 ns, hold +0.058 ns, no pin over the
electrical limits, clock pins at most 101.4 ps), recorded with ``--record``. The own checks on
it: clock tree 1.957 and 0.492 ns, pass; scan shift through the 10 chains, pass; stage balance
1.901 ns, FAIL. The database was made by ``make eco`` from a clean run's routed database and
the new ECO script. The clean ``make signoff`` of 21f5d54 that followed rebuilt it exactly:
its ECO printed the same figures in both rounds and its output equals this database's DEF line
for line (Repeatability of the flow). Its own sign-off step read that commit's pending list, which still had
the setup and electrical rows, and gave SIGNOFF FAIL with 26 groups passed for that reason
alone::

    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
    upa:slack:setup/func/slow_1p08V_125C: remove the row
    SIGNOFF FAIL upa (not signed off): 26 passed; failed: slack, electrical

The rows were removed in 59919ff, after which the same database gives SIGNOFF PASS.

Not checked: the views of this run were compared by ``make views-compare`` but the
comparison was not yet set against the earlier record (Liberty views against the routed
block). The own clock and balance checks read the flow's nominal extraction, not the
sign-off's scaled one.
