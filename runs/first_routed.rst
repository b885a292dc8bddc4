First routed layout
===================

Commit cdda791 (scan chains stitched, designed clock trunk with gate copies
and pads) was taken from synthesis to GDS by ``make final`` in a separate
checkout at 8 threads, in 59 minutes: placement 4.4 minutes, clock tree 6.4,
global routing with repair 8.3, detailed routing 27.6 and the final report
4.9.

.. image:: routed.png

Lines from the flow's logs::

    [INFO GRT-0018] Total wirelength: 5304772 um
    Total          1980461        528294           26.68%             0 /  0 /  0
        final | ... |    0.003 |      -10.4 |        0.0 |      0 | u_tracker/gen_offset\[57\].u_gate/u_cell/GATE
    [INFO DRT-0199]   Number of violations = 0.
    finish report_wns
    wns max -2.83
    Design area 2241920 um^2 65% utilization.

Global routing had no overflow and the repair after it reached +0.003 ns.
Detailed routing converged to no violation. With the extracted parasitics the
worst setup slack fell to -2.83 ns in the flow's report and -3.96 ns in the
sign-off's own timing, with 604 of 20,275 endpoints missing in func at the
slow corner.

The worst path runs from ``u_regs/access_address[0]`` through the core
registers' read multiplexer to the response FIFO. Two of its gates
(``u_regs/_1141_``, a ``nor2_1``, and ``u_regs/_1378_``) drive 0.25 to
0.27 pF of routed wire, with slews of 2.9 to 3.5 ns: the read data of the
host interface goes out to the banks' channel and around the SRAM column and
back. The placement estimate gave those nets a fraction of their routed load,
so the repair before routing left weak drivers on them. The sign-off's
electrical check shows the same nets (77 pins over the slew limit at the slow
corner, 71 over the capacitance limit).

Clock tree on the routed database, by ``make check-clock`` with the extracted
SPEF::

    sinks: 7695 registers and 10 SRAM clock pins; 3963 clock gates on the way
    mean arrival    2.015 ns (late)
    ok   insertion delay 2.134 ns, limit 2.700 ns
    ok   skew 0.475 ns, limit 0.600 ns

Stage balance, by ``make check-balance``, missed::

    u_stage2           224     -0.104  u_fft/u_stage2/gen_output.u_rotate/out_re[5]$_DFF_P_/D
    u_stage11           67      4.197  u_fft/u_stage11/gen_delay.line_re[0][4]$_DFF_P_/D
    u_twiddle3         135      0.428  u_fft/u_twiddle3/low_zero[1]$_DFF_P_/D
    MISS spread 4.301 ns, limit 1.000 ns

The spread comes from the stages' own logic. The late stages are a
butterfly between flop delays and keep about 4 ns, while the stages with a
W8 rotation or a twiddle multiplier keep under 1.2 ns. Meeting 1.0 ns needs
the pipeline rebalanced in the RTL, which is listed as open.

The sign-off's timing group on this layout (``--only timing``) also showed:
1,402 nets without parasitics, all named like a cell (``clk_pad27018``), since
the clock balancing named each pad buffer and its net alike, which the netlist
cannot hold; and 8 clock pins of ``hclk`` registers over the 150 ps slew limit
at the typical corner (306.8 ps at ``u_ahb/ahb_hrdata[11]``). Hold, the
corners, the constraints and the exceptions passed.

Fixes that followed: the pad nets get their own names in
``flow/clock_balance.tcl``; the ECO stage ``flow/eco.tcl`` (``make eco``)
renames such nets on a routed database, mends the electrical limits and
repairs setup and hold on the extracted delays, and reroutes the touched nets
(runs/first_eco.rst).
