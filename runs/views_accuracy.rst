Accuracy of the Liberty views
=============================

The Liberty views of ``upa`` were optimistic against flat timing of the routed block (run
record Liberty views against the routed block). They are now held to it the way the chip will
use them. ``scripts/compare_views.tcl`` reads the hand-off SDC of each mode, with the budgets
counted from the clock pins instead of the block's mean clock arrival, once on the routed
database with ``upa_slow.spef`` or ``upa_fast.spef`` and once on the model alone in a top of its
own. Both sides keep the SDC's derates (``set_timing_derate -early 0.95 -late 1.05``) and
propagated clocks, and set the clock uncertainty to zero. Each side is timed twice, first with
ideal port edges and then with the SDC's ``sg13g2_buf_4`` on every input, clocks included, and
20 fF on every port. The figure is the model's slack less the flat slack for each port, clock,
check and edge at the port, so a positive figure is optimistic for the chip. A port whose every
end is under ``set_max_delay`` only is held on its worst end whatever the clock (marked bound).

All figures below are from ``make -f flow/flow.mk views views-compare FLOW_VARIANT=base_eco
NUM_CORES=4`` run on the released database of the clean ``make signoff`` run (variant
``base_eco``, ``6_final.odb`` and ``6_final.spef`` of that run, read through symbolic links).
The SRAMs are timed with the kit's RM_IHPSG13_*_c2_bm_bist views at slow_1p08V_125C and
fast_1p32V_m55C.

Causes
------

**Derates.** ``write_timing_model`` leaves the derates out of every arc. A model written with
the SDC's derates and one written after ``set_timing_derate -early 1.0 -late 1.0`` in the same
session are identical byte for byte (``cmp`` reports no difference). Both give ``smp_valid``
a setup constraint of 0.20880 ns, which is its derated flat path of the earlier comparison
with the derates divided out (1.3037 / 1.05 + 0.6378 - 1.5871 / 0.95 ns). In a top, the chip's derates
then apply to the delay arcs but not to the scalar setup and hold constraints, since
``set_timing_derate`` without ``-cell_check`` leaves checks alone. A top with the model showed
the same required time with and without the derates::

    u_upa/smp_valid (upa)                   6.16    1.00    5.16 (MET)

The setup and hold of every input therefore lacked 5% of both the data and the clock path, up to
0.257 ns on ``ahb_haddr[12]`` at the slow corner.

**Earliest clock-to-output.** A model has one delay table for each arc, taken from the late
path. With the chip's derates its earliest clock-to-output is that table times 0.95, later than
the early path. At the slow corner ``irq`` rose no earlier than 2.0076 ns in the model against
1.9604 ns flat. A second arc between the same pins does not help, because OpenSTA keeps only
the first: with both arcs in one file the earliest ``irq`` arrival stayed at 1.62 ns, and with
the early arc in a library read by ``read_liberty -min`` it fell to 1.58 ns.

**Internal output nets.** The model gives each output its internal net as a pin capacitance,
and the top adds that capacitance to the load at which it reads the table. The last stage of
``ahb_hrdata[9]`` is a buffer on a long net to the south edge, whose resistance the lumped
capacitance cannot show (flat, slow corner, no derates)::

       Cap      Slew     Delay      Time   Description
    0.3893    0.2819    0.2357    1.5817 ^ wire29479/X (sg13g2_buf_8)
              0.5354    0.2362    1.8179 ^ ahb_hrdata[9] (out)

The model has ``capacitance : 0.3693`` on that pin. With the chip's derates the latest
clock-to-output of the model was 0.030 ns early on ``ahb_hrdata[9]`` and up to 0.060 ns late on
other outputs, depending on how much of the net's delay lies in its wire.

**Resets and bounds.** The SDC bounds ``rst_n`` and ``hresetn`` with ``set_max_delay 8.0
-ignore_clock_latency``. The model's arcs for them are setup constraints that subtract the
clock latency inside the block, so under the same bound in a top the reset's delay came out
about one clock latency short: 1.122 ns optimistic on ``rst_n`` and 1.746 ns on ``hresetn`` at
the slow corner. The functional-mode bound on the scan inputs has the same form, and some of
their ends are unclocked pins that a model cannot hold, so ``scan_in_2`` was 1.323 ns
optimistic.

**Port drive.** With ``sg13g2_buf_4`` on the ports the input slew reaches 0.33 ns on ``rst_n``
and 0.31 ns on ``hclk`` at the slow corner, and the first cell behind ``rst_n`` then takes
0.26 ns instead of 0.20 ns. The models are written with ideal edges and have no slew index on
their constraints, so this part of the difference exists only with the drivers.

Fix
---

``write_timing_model`` cannot carry derated checks, a separate early delay or a bound without
the clock latency, so ``make views`` now completes its models from measurement. Each corner and
mode (``func`` and ``shift``) is written in an openroad session of its own as before. Flat
timing of the mode is then taken once with both port drives, the raw model is timed in its top,
and ``scripts/views_guard.py`` adds to each arc the larger of the two measured differences plus
a guard of 0.005 ns for every port group. For the outputs it writes a second library,
``*_early.lib``, with the early paths' delays, which the chip reads with ``read_liberty -min``.
Delay tables are shifted by the difference divided by the SDC's derate, because the chip's
derate applies to them. The generated header states this. ``make views-compare`` times the
finished models again and fails on any arc more than 0.010 ns optimistic or more than 0.100 ns
pessimistic, and on any port or arc found on one side only.

Results
-------

The table gives the model's slack less the flat slack, largest and smallest over every arc and
both port drives. Before is the model of ``write_timing_model`` alone, after is the hand-off
model. No scan shift model existed before, so the shift rows before are the raw models of the
new shift sessions.

.. list-table:: Model less flat slack (ns), both port drives
   :header-rows: 1

   * - corner
     - mode
     - ports
     - before, largest
     - before, smallest
     - after, largest
     - after, smallest
   * - slow
     - func
     - samples
     - +0.175
     - +0.085
     - -0.005
     - -0.034
   * - slow
     - func
     - strobes
     - +0.134
     - +0.103
     - -0.005
     - -0.023
   * - slow
     - func
     - AHB-Lite inputs
     - +0.270
     - +0.037
     - -0.005
     - -0.040
   * - slow
     - func
     - AHB-Lite outputs
     - +0.090
     - -0.099
     - -0.005
     - -0.044
   * - slow
     - func
     - irq
     - +0.083
     - -0.091
     - -0.005
     - -0.044
   * - slow
     - func
     - scan inputs
     - +1.323
     - -0.002
     - -0.005
     - -0.098
   * - slow
     - func
     - scan outputs
     - +0.083
     - -0.091
     - -0.005
     - -0.044
   * - slow
     - func
     - rst_n
     - +1.122
     - +1.049
     - -0.005
     - -0.072
   * - slow
     - func
     - hresetn
     - +1.746
     - +0.904
     - -0.005
     - -0.042
   * - slow
     - shift
     - samples
     - +0.175
     - +0.085
     - -0.005
     - -0.034
   * - slow
     - shift
     - strobes
     - +0.134
     - +0.103
     - -0.005
     - -0.023
   * - slow
     - shift
     - AHB-Lite inputs
     - +0.270
     - +0.037
     - -0.005
     - -0.061
   * - slow
     - shift
     - AHB-Lite outputs
     - +0.090
     - -0.099
     - -0.005
     - -0.044
   * - slow
     - shift
     - irq
     - +0.083
     - -0.091
     - -0.005
     - -0.044
   * - slow
     - shift
     - scan inputs
     - +0.183
     - -0.002
     - -0.005
     - -0.099
   * - slow
     - shift
     - scan outputs
     - +0.083
     - -0.091
     - -0.005
     - -0.044
   * - slow
     - shift
     - rst_n
     - +3.985
     - +2.007
     - -0.005
     - -0.071
   * - slow
     - shift
     - hresetn
     - +1.746
     - +1.338
     - -0.005
     - -0.042
   * - fast
     - func
     - samples
     - +0.062
     - +0.038
     - -0.005
     - -0.011
   * - fast
     - func
     - strobes
     - +0.051
     - +0.048
     - -0.005
     - -0.006
   * - fast
     - func
     - AHB-Lite inputs
     - +0.115
     - +0.017
     - -0.005
     - -0.019
   * - fast
     - func
     - AHB-Lite outputs
     - +0.047
     - -0.052
     - -0.005
     - -0.015
   * - fast
     - func
     - irq
     - +0.042
     - -0.047
     - -0.005
     - -0.015
   * - fast
     - func
     - scan inputs
     - +0.627
     - +0.009
     - -0.005
     - -0.041
   * - fast
     - func
     - scan outputs
     - +0.034
     - -0.037
     - -0.005
     - -0.015
   * - fast
     - func
     - rst_n
     - +0.527
     - +0.521
     - -0.005
     - -0.008
   * - fast
     - func
     - hresetn
     - +0.749
     - +0.446
     - -0.005
     - -0.008
   * - fast
     - shift
     - samples
     - +0.171
     - +0.038
     - -0.005
     - -0.024
   * - fast
     - shift
     - strobes
     - +0.051
     - +0.048
     - -0.005
     - -0.006
   * - fast
     - shift
     - AHB-Lite inputs
     - +0.144
     - +0.017
     - -0.005
     - -0.080
   * - fast
     - shift
     - AHB-Lite outputs
     - +0.047
     - -0.052
     - -0.005
     - -0.015
   * - fast
     - shift
     - irq
     - +0.042
     - -0.047
     - -0.005
     - -0.015
   * - fast
     - shift
     - scan inputs
     - +0.076
     - +0.009
     - -0.005
     - -0.041
   * - fast
     - shift
     - scan outputs
     - +0.034
     - -0.037
     - -0.005
     - -0.015
   * - fast
     - shift
     - rst_n
     - +1.539
     - +0.851
     - -0.005
     - -0.008
   * - fast
     - shift
     - hresetn
     - +0.749
     - +0.626
     - -0.005
     - -0.008

``test_mode`` and ``scan_en`` have no arc and no path in either mode. The largest pessimism left
is 0.099 ns on ``scan_in_9`` in shift mode at the slow corner, with the drivers. That input's
difference with ideal edges is 0.094 ns larger than with the drivers, and the model carries the
larger. ``make views views-compare`` took 11 min 46 s with four threads, of which ``make
views-compare`` alone takes about 2 s, since the flat timing is done in ``make views``.

``views-compare`` was shown to fail on a scratch copy of the views. With the setup constraint of
``smp_valid`` in ``upa_slow_1p08V_125C.lib`` lowered by hand from 0.38870 to 0.33870 ns it
exited with an error::

    compare-views: slow_func_ideal: smp_valid max rise with clk: model slack 4.8563, flat 4.8406, optimistic by 0.0157 ns
    compare-views: slow_func_sdc: smp_valid max rise with clk: model slack 4.7426, flat 4.6976, optimistic by 0.0450 ns
    compare-views: 2 arcs outside +0.010 to -0.100 ns or without a counterpart

With ``flat_fast_shift_sdc.tsv`` removed it stopped with ``compare-views: no
.../compare/flat_fast_shift_sdc.tsv``.

Not checked
-----------

The models were compared at 20 fF on the outputs only. The output tables keep the slope of
the lumped load, so at other loads they can differ from flat timing by more than the bounds.
Input slews other than those of ``sg13g2_buf_4`` and of an ideal edge were not tried, nor
clock slews from a real chip tree. The comparison uses OpenSTA alone; other timers were not
tried with the separate ``*_early.lib``. The typical corner has no view. ``make signoff`` was not
run from a clean checkout with these changes, only ``make -f flow/flow.mk views views-compare``
on the released database.
