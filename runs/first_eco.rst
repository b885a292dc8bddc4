First ECO round
===============

``make eco`` (``flow/eco.tcl``) was run on the routed database of the run
record First routed layout: it read the routed design's own SPEF, renamed the
1,984 nets that carried a cell's name, ran ``repair_design``, repaired setup
to a 50 ps margin and hold, legalized, removed the wiring of the 237 nets
whose cells moved or changed, and routed them again. It then streamed the GDS
as a variant of its own (``base_eco``). Lines from its log::

    worst slack max -2.83
    tns max -60.36
    eco: 1984 nets renamed apart from cells
    eco: 237 net wires removed for rerouting
        final | ... |    0.055 |      -10.0 |        0.0 |      0 | u_tracker/modem_offset\[11\]$_DFF_P_/D
    [INFO DRT-0199]   Number of violations = 0.
    wns max -0.35
    tns max -5.30

.. list-table:: Before and after, sign-off's own timing (func, slow corner)
   :header-rows: 1

   * - figure
     - routed
     - after the ECO round
   * - worst setup slack
     - -3.961 ns
     - -0.977 ns
   * - endpoints missing, total
     - 604, -284.7 ns
     - 139, -45.6 ns
   * - nets without parasitics
     - 1,402
     - 0
   * - slew and capacitance misses, slow corner
     - 77 and 71 pins
     - 57 and 68 pins
   * - worst hold slack (all corners)
     - met
     - +0.030 ns (fast)

The worst path is now ``u_frontend/fe_slot`` to the enable of a clock-gate
copy in ``u_fft/u_twiddle9``. The front end's slot bit enables every clock
gate of the transform as one net, and with 3,963 gate copies its buffer tree
reaches across the die. The RTL should give the transform its own registered
copy of the slot bit for each group of stages, as the plan asks of every
unit. The remaining electrical misses are on nets that the repair estimated
before they were rerouted.

Sign-off groups run on this database (``--only``): placement, grid, routing
(no marker, no open or short), macros, power (143.8 mW with the workload's
activity) and static IR drop (0.09%, fed over every block pin, so an estimate
that the chip's own feed points will raise) passed. Antenna failed on 8
rerouted nets, which led to antenna repair in the ECO stage. Equivalence with
the synthesized netlist and size passed; the comparison with the RTL found
208 registers of stage 5's imaginary flop delay that differ in its random
runs, which is not yet explained. DRC (the kit's main rules; the extra rules
run at a release) passed with no marker in 1,171 s, and LVS passed 14 of 14
items with the kit's SRAMs as black boxes. Gate-level simulation was not
run.
