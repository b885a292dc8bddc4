Full run at RTL freeze
======================

``make signoff SIGNOFF_ARGS=--record`` was started on a clean checkout of
commit dbfc03e (RTL of commit 1c383b2, the freeze) with an empty home
folder, on 8 threads. Synthesis, floorplan, placement, the clock tree,
global and detailed routing and the first ECO round completed. The second
ECO round stopped, so ``make signoff`` ended there with an error. The
remaining steps of the target (final report, GDS, views, the sign-off
command and the project's own checks) were then run by hand in the same
checkout on the database of the first round, which is what ``ECO_ROUNDS =
1`` in flow.mk now makes the default.

Lines from its logs::

    Chip area for top module '\upa': 1796445.335800
        73491  1.8E+06 cells
    global route report_wns   wns max -0.30
    global route report_tns   tns max -3.21
    [INFO DRT-0199]   Number of violations = 0.
    finish report_wns   wns max -3.02
    finish report_tns   tns max -135.42
    eco: clock buffer clkbuf_0_clk_tap_rib_3_1_regs drove 32 loads; 3 copies take groups of at most 8
    eco round 1, before repair: worst slack max -4.13, tns max -477.14, worst slack min -0.13
    eco round 1: 323 net wires removed for rerouting
    eco round 2, before repair: worst slack max -1.39, tns max -14.52, worst slack min 0.03
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 204 GRT-0703

.. list-table:: Timing through the run (worst over both corners; the flow's and the ECO's own extraction)
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - global route (placement estimates)
     - -0.30
     - -3.21
     - met
   * - routed, final report
     - -3.02
     - -135.42
     - -0.106
   * - routed, ECO extraction
     - -4.13
     - -477.14
     - -0.13
   * - after ECO round 1, ECO extraction
     - -1.39
     - -14.52
     - +0.03

The global route and the routed database are the same, figure for figure,
as those of the run on the freeze commit made earlier on another machine of
the same kind (WNS -0.30 and TNS -3.21 at global route, 0 router violations),
so the flow repeats at 8 threads.

The slot-bit copies of the freeze commit took the front end's slot bit off
the list of worst paths. The clock buffer split of the ECO took the two
clock buffers that drove 16 and 32 loads to at most 8 each. The worst slew
misses before the first round were on long nets of the register file driven
by small gates (u_regs/_2096_/Y at 5.65 ns against 2.51 ns), which
``repair_design`` judged on its placement estimates and mostly left alone.

The second round failed in ``repair_timing``: the incremental global route
found a pin of the first round's rerouted database with no routed segment.
Which net it was was not found. A step that gives each net over the slew or
capacitance limit on its extracted wires a strong driver was written but not
run to the end, and is not in the repository.

The sign-off figures of this database are in the table of runs and in
signoff/pending once the sign-off command has completed on it.
