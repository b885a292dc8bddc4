Stage balance margin
====================

The clean run of 21f5d54 met timing but left the worst boundary slacks of the transform units
1.90 ns apart (``u_stage2`` 2.68 ns to ``u_stage9`` 4.58 ns), against 1.0 ns allowed and
0.46 ns in the synthesized netlist. The ``u_stage2`` boundary lost its slack in one cell: the
last gate of the rotation's adder (``_1614_``, 1.36 ns) drives an output register placed
440 um away next to ``u_stage3``. In ``u_twiddle6`` the final adder, its last gates and the
output registers lie at y = 756, 1,247 and 1,784 um, since the unit fills the gap between
``u_stage6`` at the bottom of the die and ``u_stage7`` at the top. Timing repair leaves such
paths alone because their slack is positive, so the spread follows the placement.

The fix gives the clock pins of the boundary registers an extra setup uncertainty while the
flow places and repairs (Clocking, Stage balance). Six trials were run from the synthesis and
floorplan of that clean run, which the repeatability record shows are reproduced exactly, each
restarted at placement or at the tree, 8 threads. They were judged at global route by
``make check-balance`` on placement estimates.

.. list-table:: Trials, spread of the worst boundary slacks (ns)
   :header-rows: 1

   * - trial
     - margin at placement
     - repair with the margin
     - after the tree
     - after global route
     - worst setup at global route
     - limiting unit
   * - clean run of 21f5d54
     - no
     - none
     - 2.160
     - 2.160
     - -0.131
     - ``u_twiddle6`` 2.214
   * - M2
     - no
     - the ordinary repair, with the margin
     - 1.853
     - 1.313
     - -0.295
     - ``u_twiddle6`` 3.062
   * - M1
     - yes
     - the ordinary repair, with the margin
     - 0.979
     - 0.822
     - -0.126
     - ``u_twiddle6`` 3.530
   * - M3
     - no
     - a second repair, sizing, swaps and cloning only
     - 1.294
     - 1.300
     - +0.006
     - ``u_twiddle9`` 3.075
   * - M4
     - yes
     - as M3
     - 1.768
     - 1.810
     - +0.001
     - ``u_twiddle6`` 2.543
   * - M5
     - no
     - a second repair with buffering, chains out, then as M3
     - 1.049
     - 1.138
     - +0.008
     - ``u_twiddle9`` 3.236
   * - M6
     - yes
     - as M5
     - 0.789
     - 0.714
     - +0.004
     - ``u_twiddle6`` 3.638

In M2 the ordinary repair, run with the margin on, strung up to 26 ``sg13g2_buf_1`` cells in
series on ``u_twiddle6``'s adder (177 ``rebuffer`` cells in all, none in the clean run), and the
unit kept 2.52 ns. M1 reached the target at both stages, but with chains of up to 36 buffers
each driving only the next, all within 40 um (mean spacing 11 to 20 um), on side paths of
``u_twiddle6``'s trees. One of them left a register inside the unit at -0.982 ns after the
tree, and the ordinary repair with the margin on ended its global route at -0.126 ns. Without
buffering (M3, M4) the chains do not form, but the twiddle multipliers' long wires cannot be
mended by sizing, and with the margin at placement (M4) ``u_twiddle6`` fell back to 2.54 ns.

M6 keeps the ordinary repair as it was and adds a second repair with the margin. Its buffers
are allowed, and every chain of three or more is then taken out (70 buffers after the tree, none
after global route), and the rest is mended by sizing, swaps and cloning::

    final |       5 |     170 |      231 |      0 |    61 |    +0.1% |    0.003 |      -10.0 |        0.0 |      0 | u_fft/u_twiddle6/tree_carry\[16\]$_DFF_P_/D
    balance_repair: 70 buffers in chains of three or more
    final |       0 |       1 |      231 |      0 |     3 |    +0.0% |   -0.018 |      -10.1 |       -0.0 |      1 | u_fft/u_twiddle6/tree_carry\[16\]$_DFF_P_/D
    balance_margin: taken off 384 boundary registers
    worst slack max 0.009

The committed flow (63d3d19) takes out only chains whose buffers lie on average under 25 um
apart, so that a chain of repeaters on a long wire stays. A run of it from the same placement
(M7) took out the same 70 buffers after the tree and was then stopped as a copy of M6.

.. list-table:: M6 against the clean run of 21f5d54, global route
   :header-rows: 1

   * - figure
     - clean run of 21f5d54
     - M6
   * - cells
     - 98,434
     - 99,254
   * - wire (global route)
     - 5.66 m
     - 5.64 m
   * - overflow
     - 0
     - 0
   * - worst setup after repair
     - -0.131 ns
     - +0.004 ns
   * - boundary slacks
     - 2.214 to 4.375 ns
     - 3.638 to 4.353 ns

M6 was then routed (``make finish``, 8 threads, 0 router violations). On the flow's extraction
of the routed database, ``make check-balance`` passes::

    u_twiddle6        28     3.844  u_fft/u_twiddle6/tree_carry[16]$_DFF_P_/D                         269     2.461
    u_stage9          27     4.569  u_fft/u_stage9/out_im[11]$_DFF_P_/D                               116     4.174
    ok   spread 0.725 ns, limit 1.000 ns
    check-balance: pass

.. list-table:: Routed, before the ECO, flow's extraction
   :header-rows: 1

   * - figure
     - clean run of 21f5d54
     - M6
   * - stage balance spread
     - 1.900 ns (``u_stage2`` 2.682 to ``u_stage9`` 4.582)
     - 0.725 ns (``u_twiddle6`` 3.844 to ``u_stage9`` 4.569)
   * - lowest boundary below ``u_stage9``
     - ``u_stage2``, ``u_stage3``, ``u_twiddle6``
     - ``u_twiddle6``, ``u_stage2``, ``u_stage7``
   * - worst setup, flow's final report
     - -0.30 ns
     - +0.06 ns, no violating endpoint
   * - design area, utilization
     - 2,338,103 um2, 68%
     - 2,351,678 um2, 68%

Every boundary gained from routing, as in the clean run of 21f5d54, where the extracted slacks
were up to 0.8 ns above the placement estimates that judged the trials.

``make eco`` on M6's routed database then gave setup +0.120 ns and hold +0.058 ns (sign-off
command, ``--only slack,electrical,clocks``: all three pass), but the spread grew to 0.928 ns.
The ECO's hold repair put ``u_fft/hold34507`` on the net from ``u_stage2`` into ``u_stage3``,
which is also the start of ``u_stage3``'s worst boundary path, and that boundary fell from
4.171 ns to 3.644 ns::

    u_stage3          27     3.644  u_fft/u_stage3/out_im[11]$_DFF_P_/D                               100     2.332
    ok   spread 0.928 ns, limit 1.000 ns

The ECO repairs only hold and the last setup misses, and it does not see the boundaries, so
0.07 ns of the target was left in hand on this database.

The committed flow prints the spread twice inside the incremental global route. Its clean run
(Clean run of 63d3d19) has the same databases as M6 through the tree and differs from global
routing on (213,417 components in the final DEF against 213,418). The cause was not traced
further; the timing queries of the printout inside the incremental routing are the likely one.

ECO with the margin (trial, not kept)
-------------------------------------

To keep the ECO's hold repair off the boundaries, the clean run's routed database was given
the ECO with a 3.7 ns margin on the boundary registers during both repairs (``make eco``,
variant ``base_eco_margin``, 6 threads). After the first round the spread was 0.926 ns with
``u_stage3`` at 3.555 ns, so the hold repair still took the same net, and the run was stopped
there. The ECO in the flow was not changed.
