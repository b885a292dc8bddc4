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

Second round
------------

The same stage, now with antenna repair after rerouting, was run once more on
the first round's database (``make eco FLOW_VARIANT=base_eco``). Its repair
saw +0.055 ns again on its own estimates and rerouted 35 nets; antenna repair
then fixed the 8 nets left by the first round. The flow's final report read
``wns max 0.00``, and the sign-off's own timing on the new database::

    fail setup/func/slow_1p08V_125C: -0.49972 ns (at least 0), u_subcarrier/in_first$_DFF_PN0_/Q to u_modem_acc/u_table_ram/gen_512x32.u_macro/A_MEN; 97 of 20275 endpoints miss, by 20.47 ns in all
    fail setup/shift/slow_1p08V_125C: -1.46 ns (at least 0), ahb_haddr[13] to u_ahb/ahb_hrdata[3]$_DFFE_PP_/D

.. list-table:: Second round, sign-off's figures
   :header-rows: 1

   * - figure
     - after the first round
     - after the second round
   * - worst setup slack, func, slow
     - -0.977 ns (139 endpoints, -45.6 ns)
     - -0.500 ns (97 endpoints, -20.5 ns)
   * - slew and capacitance misses, slow corner
     - 57 and 68 pins
     - 55 and 65 pins
   * - antenna
     - 8 nets
     - pass
   * - routing, crossings
     - pass
     - pass

The gap between the repair's own view and the extracted timing shows that the
ECO's estimates for rerouted nets are too short; the next round should read
the SPEF written after its own reroute, or repair the electrical limits on
the extracted parasitics before the reroute. DRC and LVS were run on the
first round's GDS, not on the second's.
