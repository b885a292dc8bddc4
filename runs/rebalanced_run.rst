Rebalanced transform with fitted layer RC
=========================================

``make signoff`` on a clean checkout of 42ee924, 8 threads, 2 h 20 min end to end. The
commit holds the rebalanced transform (Transform pipeline rebalanced), the layer RC fitted to
the extraction with a 15% electrical repair margin (Estimated against extracted parasitics),
stage balance measured at the unit boundaries and two ECO rounds. The clock tree changes
(hclk leaves, SRAM pin buffers and pad slack) came after it.

Estimates against extraction
----------------------------

The aim of the layer RC was a routed setup slack within about 0.2 ns of global routing. With
the new values the global route's own figure and the first extraction of the routed database
agree within 0.03 ns, where the layout of 69cf977 had read -0.07 ns and -1.41 ns.

.. list-table:: Setup at the slow corner, func mode
   :header-rows: 1

   * - point
     - 69cf977 (platform RC)
     - 42ee924 (fitted RC)
   * - global route, after repair (flow's estimate)
     - -0.07 / -0.07 ns
     - -0.363 / -1.00 ns
   * - routed, flow's nominal extraction
     - -0.77 / -16.40 ns
     - -0.247 / -0.53 ns
   * - routed, ECO's extraction (1.12 on capacitance)
     - -1.41 / -102.78 ns
     - -0.34 / -5.29 ns
   * - pins over the slew or capacitance limit, same point
     - 207 lines of violators
     - 8 slew, 1 capacitance
   * - after the ECO, sign-off
     - -0.196 ns (one round)
     - -0.367 ns, 100 endpoints, -14.36 ns (two rounds)

Eight of the nine electrical misses at the ECO's input were SRAM inputs over the macros'
0.6 ns transition limit (``u_modem_acc/u_table_ram/.../B_DIN[1]`` at 0.89 ns) and one was a
rotator register driving 330 fF.

ECO rounds
----------

The first round found 67 failing endpoints, added 201 strong buffers, removed the wires of
1,897 nets and repaired to +0.116 ns on placement estimates for those nets. The extraction
after its own reroute read -0.59 ns (TNS -5.85 ns, hold -0.07 ns), so the second round started
worse than the first::

    eco round 1, before repair: setup and hold, worst over both corners
    worst slack max -0.34
    eco round 2, before repair: setup and hold, worst over both corners
    worst slack max -0.59

Every miss at the second round's input was a read of the modem table into a capture register
that global placement had put north of the macro, while the ``A_DOUT`` pins are on its south
edge::

    u_modem_acc/u_table_ram/gen_512x32.u_macro/A_DOUT[2]  (858.99, 158.89) um
    u_tracker/slope_sum[2]                                (1169.8, 778.7) um
    u_modem_acc/table_read_data[2]                        (1166.9, 703.1) um
      6.987   8.980 ^ .../A_DOUT[2] (RM_IHPSG13_2P_512x32_c2_bm_bist)
      0.185   9.508 ^ eco_drive_2534232/X (sg13g2_buf_8)     412 fF
      0.835  10.343 ^ wire29073/X (sg13g2_buf_4)
     -0.587   slack (VIOLATED)

The read alone takes 6.99 ns of the cycle at the slow corner (Liberty view
``RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C``), so the wire round the macro cannot be
bought back by buffering. Commit fdbe9c6 therefore places every register that an SRAM output
reaches through buffers alone next to its pin, outside the halo, ahead of the placement repair
(652 registers), so the distance sits on a register-to-register path with a whole cycle.

The same ECO on the routed database of 69cf977 (its run record ECO with strong buffers and
unrouted changes), with two rounds at 2 threads, went from -1.41 ns to -0.20 ns at the second
round's input, and its second round repaired without the GRT-0703 stop of earlier runs. That
run was stopped by hand during its second reroute to free the threads, so its final figure was
not measured.

Sign-off
--------

SIGNOFF FAIL, 25 groups passed. Slack and electrical were open under their pending rows. The
clocks group failed only because the two hclk slew rows had nothing left under them, and the
record group because the figures moved from the recorded run (cells, power, wire length and
endpoints all grew with the rebalanced transform).

After the ECO the worst setup path was no longer a read. It runs from the host's access
address through the seed-write decode into the enables of the tracker's offset clock gates,
behind weak drivers (``u_tracker/_8581_`` an ``o21ai_1`` with 107 fF, 1.35 ns)::

    Startpoint: u_regs/access_address[7]$_DFFE_PP_
    Endpoint: u_tracker/gen_offset[25].u_gate/u_cell_1 (GATE)
    -0.3670   slack (VIOLATED)

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - result
   * - latency
     - 2,088 slots for every symbol, PASS
   * - four-state
     - PASS
   * - scan shift on the final netlist
     - 10 chains, 8,894 flops, PASS
   * - clock tree
     - insertion 2.046 ns, skew 0.399 ns, PASS
   * - stage balance at the boundaries
     - 2.335 ns (``u_stage3``) to 4.595 ns (``u_stage9``), spread 2.260 ns, FAIL
   * - floorplan
     - PASS

Other figures: 99,852 placed cells, 1,547,690 um2 of cells (68.6% of the core with the
macros), 4.156 m of wire, 0 router violations, DRC and LVS clean, 157.9 mW (clock 79.4 mW),
static IR drop 0.10%.

Not checked: the views of this run were built but not compared, and the stage balance was not
traced path by path. The boundary slacks before routing spread 0.46 ns on the synthesized
netlist, so most of the 2.26 ns comes from the placement and wiring between units.
