Clean run of 63d3d19
====================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 63d3d19, 8 threads, from
synthesis to the views with no step by hand, 1 h 53 min (07:42 to 09:35) while trial runs
shared the machine. The commit adds the stage balance margin to the flow of 21f5d54 (Stage
balance margin). Its figures are in ``runs/signoff.csv``, and the layout picture
``runs/routed.png`` and the excerpt Worst paths of the clean run come from it.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 120 s
    PASS  clocks       16 of 16 items passed, 213 s
    PASS  lvs          14 of 14 items passed, 838 s
    PASS  drc          3 of 3 items passed, 883 s
    SIGNOFF PASS upa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run read the commit's pending list, whose one row was ``stage_balance``. The verdict is
PASS and not OPEN, so nothing that the command judged rested on that row. It was removed after
the run, since the project's own check passed.

Own checks
----------

All ran after the sign-off in the same ``make signoff`` and passed::

    check_latency: PASS, largest latency 2088 of at most 2112 slots, runs workload, irregular passed
    four_state: PASS, no unknown control output or read data
    scan_shift: pass, 10 chains, 8894 flops, 4064 shifts at 40 ns
    ok   insertion delay 1.971 ns, limit 2.700 ns
    ok   skew 0.356 ns, limit 0.600 ns
    check-clock: pass
    u_stage3          27     3.632  u_fft/u_stage3/out_im[11]$_DFF_P_/D                               100     2.329
    u_stage9          27     4.563  u_fft/u_stage9/out_im[11]$_DFF_P_/D                               116     4.184
    ok   spread 0.932 ns, limit 1.000 ns
    check-balance: pass
    check_floorplan: pass

.. list-table:: Against the best database before (layout of the clean run of 3319134, ECO of 21f5d54)
   :header-rows: 1

   * - figure
     - before
     - 63d3d19
   * - setup, func, slow corner (sign-off)
     - +0.124 ns
     - +0.115 ns
   * - hold, worst corner (sign-off)
     - +0.058 ns
     - +0.051 ns
   * - clock pin slew, worst (sign-off, typical)
     - 101.4 ps
     - 96.5 ps
   * - insertion delay and skew over every ``clk`` sink
     - 1.957 and 0.492 ns
     - 1.971 and 0.356 ns
   * - stage balance spread
     - 1.901 ns, FAIL
     - 0.932 ns, pass
   * - placed cells, cell area
     - 98,515, 1,518,578 um2
     - 99,310, 1,531,849 um2
   * - utilization with macros
     - 67.8%
     - 68.2%
   * - wire
     - 4.13 m
     - 4.11 m
   * - power (clock tree)
     - 149.8 mW (71.5 mW)
     - 153.5 mW (74.9 mW)
   * - static IR drop
     - 0.10%
     - 0.09%

The margin repair added about 800 cells and 13,000 um2 of cell area (0.9%). The power grows by
2.4% (3.7 mW), of which 3.4 mW is in the clock tree.

ECO
---

The two ECO rounds ran as in 21f5d54::

    eco round 1, before repair: setup and hold, worst over both corners
    worst slack max -0.02
    worst slack min -0.07
    eco: 1 strong buffers on nets over the electrical limits
    eco round 2, before repair: setup and hold, worst over both corners
    worst slack max -0.21
    worst slack min 0.05
    eco: 0 strong buffers on nets over the electrical limits

The routed database came to the ECO at -0.02 ns setup and -0.07 ns hold on the sign-off's
extraction. The first round's hold repair and reroute moved setup to -0.21 ns, which the
second round repaired. Its hold buffer on the net from ``u_stage2`` into ``u_stage3`` took the
``u_stage3`` boundary from 4.178 ns (routed, before the ECO) to 3.632 ns, as in trial M6
(Stage balance margin), and leaves the stage balance 0.068 ns inside its limit.

Views
-----

``make views`` and ``make views-compare`` built the hand-off from this database. Taken port by
port, the models ask for less setup than flat timing of the routed block by up to 0.27 ns at
the slow corner and 0.10 ns at the fast one (the AHB-Lite inputs), and for less hold by up to
0.13 ns and 0.05 ns. Their earliest clock-to-output is later by up to 0.23 ns and 0.09 ns and
their latest earlier by up to 0.20 ns and 0.08 ns (the scan outputs). Every difference is
optimistic for the chip, as on the earlier database (Liberty views against the routed block).
The views' arrival table, timed on the sign-off's scaled extraction (``upa_slow.spef``), gives
``clk`` 2.017 ns latest and 0.373 ns skew at the slow corner, where ``make check-clock`` on the
flow's extraction gives 1.971 ns and 0.356 ns.

Release and CI
--------------

``signoff run signoff/upa.toml --release`` from commit d8e2a9d on this database::

    PASS  drc          3 of 3 items passed, 1037 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upa: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a clean checkout of d8e2a9d with an empty ``HOME`` passed in 503 s. Its first
attempt failed 47 s in, in the sign-off command's mutants group, before any mutant ran::

    ERROR mutants      0 of 1 items passed, 39 s
            error run: the bench did not start: prlimit: failed to execute .../build/signoff/function/mutants/bench0/test=enable.sh: Text file busy

A second attempt on a fresh clone of the same commit passed the group (2 of 2). 'Text file
busy' is the error for executing a file that is still open for writing, and the script is one
that the command writes itself. A clean run and a release run shared the machine at the time.

Repeat on the released commit
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of d8e2a9d (the flow, RTL,
constraints and sign-off configuration of 63d3d19, with the pending list emptied), 8 threads,
1 h 45 min, gave the same verdict and the same own checks::

    SIGNOFF PASS upa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    ok   spread 0.932 ns, limit 1.000 ns
    check-balance: pass

Its final DEF is byte for byte that of the clean run of 63d3d19, and its ``runs/signoff.csv``
is the same file.

Not checked
-----------

The trial M6 and this run
differ from global routing on, with the same settings (Stage balance margin). The reset tree
into the tracker's offset registers, a chain of nine ``sg13g2_buf_1``, leaves its recovery
check at 0.699 ns (Worst paths of the clean run), which is met and was not changed.
