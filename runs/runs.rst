Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis, width 14
     - 26bf27f
     - synthesis
     -
     -
     -
     -
     -
     - 1,053,352
     - first_synthesis.rst
   * - synthesis, width 13
     - 26bf27f
     - synthesis
     -
     -
     -
     -
     -
     - 973,226
     - first_synthesis.rst
   * - first placement, width 13
     - b3531fe
     - detailed placement
     - 0.00 (worst slack +0.57)
     - 0.00
     - -0.75 (ideal clocks)
     -
     -
     - 1,152,817
     - first_placement.rst
   * - first route attempt, stock tree
     - b160c45
     - global route, stopped in repair
     - -0.555
     - -15.5
     - 390 endpoints failing
     - 0
     -
     -
     - first_route_attempt.rst
   * - first routed layout
     - cdda791
     - GDS
     - -3.96 (sign-off, func, slow)
     - -284.7
     - met
     - 0
     - 0 (router)
     - 1,421,112
     - first_routed.rst
   * - first ECO round
     - cdda791, ECO of ec5f5e5
     - GDS
     - -0.977 (sign-off, func, slow)
     - -45.6
     - +0.030
     - 0
     - 0 (router)
     - 1,421,976
     - first_eco.rst
   * - second ECO round
     - ECO of ec5f5e5
     - GDS
     - -0.500 (sign-off, func, slow)
     - -20.5
     - met
     - 0
     - 0 (router)
     - 1,421,542
     - first_eco.rst
   * - freeze synthesis, clean checkout
     - dbfc03e (RTL 1c383b2)
     - synthesis
     -
     -
     -
     -
     -
     - 1,796,445 with macros, 73,491 cells
     - freeze_run.rst
   * - freeze run, global route
     - dbfc03e
     - global route
     - -0.30
     - -3.21
     - met
     - 0
     -
     - 1,431,740 cells
     - freeze_run.rst
   * - freeze run, routed
     - dbfc03e
     - GDS
     - -3.02 (flow's extraction)
     - -135.42
     - -0.106
     - 0
     - 0 (router)
     - 1,431,870 cells
     - freeze_run.rst
   * - freeze run, ECO round 1
     - dbfc03e
     - routed ECO
     - -1.39 (ECO's extraction)
     - -14.52
     - +0.03
     - 0
     - 0 (router)
     -
     - freeze_run.rst
   * - freeze run, ECO round 2
     - dbfc03e
     - failed in repair (GRT-0703)
     -
     -
     -
     -
     -
     -
     - freeze_run.rst
   * - clean run, routed
     - e8e0ded
     - GDS
     - -3.04 (flow's extraction)
     - -140.89
     -
     - 0
     - 0 (router)
     - 1,433,717 (sign-off)
     - clean_run.rst
   * - clean run, ECO round 1
     - e8e0ded
     - GDS, sign-off
     - -1.127 (sign-off, func, slow)
     - -12.63
     - +0.059
     - 0
     - 0 (DRC deck)
     - 1,433,717
     - clean_run.rst
   * - registered response, routed
     - e596c54
     - GDS
     - -0.74 (flow's extraction)
     - -17.33
     -
     - 0
     - 0 (router)
     -
     - response_register.rst
   * - registered response, ECO round 1
     - e596c54
     - GDS, sign-off (failed on a dropped clock sink)
     - -0.363 (sign-off, func, slow)
     -
     - +0.052
     - 0
     - 0 (DRC deck)
     - 1,428,160
     - response_register.rst
   * - registered response, ECO with strong buffers
     - e596c54 routed, 69cf977 ECO
     - routed ECO, slack and electrical only
     - -1.606 (sign-off, func, slow)
     - -30.9
     -
     - 0
     - 0 (router)
     -
     - response_register.rst
   * - gate copies legalized, routed
     - 69cf977
     - GDS; its own ECO stopped with GRT-0703
     - -0.77 (flow's extraction)
     - -16.40
     -
     - 0
     - 0 (router)
     -
     - eco_rework.rst
   * - gate copies legalized, ECO of 9e47940
     - 69cf977 routed, 9e47940 ECO
     - GDS, sign-off
     - -0.196 (sign-off, func, slow)
     - -2.355
     - +0.046
     - 0
     - 0 (DRC deck)
     - 1,433,470
     - eco_rework.rst
   * - settings writes registered, ECO of 9e47940
     - f43a16e routed, 9e47940 ECO
     - GDS, sign-off
     - -2.290 (sign-off, func, slow)
     - -175.7
     - -0.130
     - 0
     - 0 (DRC deck)
     -
     - eco_rework.rst
   * - transform rebalanced, synthesis
     - d67f349
     - synthesis, unit boundaries timed without wires
     - boundary slacks 5.021 to 5.484
     -
     -
     -
     -
     - 1,848,931 (with SRAMs)
     - stage_pipeline.rst
   * - fitted layer RC, trial on the 69cf977 placement
     - 69cf977 with flow/layer_rc.tcl
     - global route
     - -0.092 (fitted RC)
     - -0.20
     - +0.100
     - 0
     -
     - 1,428,370
     - rc_correlation.rst
   * - hclk leaves and SRAM pin buffers, trial on the 69cf977 placement
     - 69cf977 with the clock changes of 3319134
     - global route
     - -0.157 (platform RC)
     - -0.295
     - +0.101
     - 0
     -
     -
     - clock_tree_hclk.rst
   * - gate copies of eight registers, trial (rejected)
     - 69cf977 with copies of 8
     - global route
     -
     -
     -
     - 0
     -
     -
     - clock_tree_hclk.rst
   * - two ECO rounds on the 69cf977 layout
     - 69cf977 routed, 42ee924 ECO
     - second round's reroute, stopped by hand
     - -0.20 (ECO extraction, second round's input)
     - -2.36
     - +0.05
     -
     -
     -
     - rebalanced_run.rst
   * - rebalanced transform, fitted RC, global route
     - 42ee924
     - global route
     - -0.363 (fitted RC)
     - -1.00
     - +0.100
     - 0
     -
     -
     - rebalanced_run.rst
   * - rebalanced transform, fitted RC, routed
     - 42ee924
     - routed, ECO's extraction
     - -0.34
     - -5.29
     - +0.04
     - 0
     - 0 (router)
     -
     - rebalanced_run.rst
   * - rebalanced transform, fitted RC, two ECO rounds
     - 42ee924
     - GDS, sign-off
     - -0.367 (sign-off, func, slow)
     - -14.36
     - +0.055
     - 0
     - 0 (DRC deck)
     - 1,547,690
     - rebalanced_run.rst
   * - SRAM capture placement, first start
     - fdbe9c6
     - stopped at placement repair (no ``MACRO_PLACE_HALO`` in that stage)
     -
     -
     -
     -
     -
     -
     - final_run.rst
   * - SRAM capture placement
     - 4fee8f4
     - global route, stopped with one Metal5 overflow (GRT-0116)
     -
     -
     -
     - 1
     -
     -
     - final_run.rst
   * - clean run, global route
     - 3319134
     - global route
     - -0.157 (fitted RC)
     - -0.79
     - +0.101
     - 0
     -
     -
     - final_run.rst
   * - clean run, routed
     - 3319134
     - routed, ECO's extraction
     - -0.30
     - -5.29
     - +0.03
     - 0
     - 0 (router)
     -
     - final_run.rst
   * - clean run, two ECO rounds
     - 3319134
     - GDS, sign-off, views
     - -0.312 (sign-off, func, slow)
     - -11.02
     - +0.057
     - 0
     - 0 (DRC deck)
     - 1,527,387
     - final_run.rst
   * - SRAM capture placement, 60 congestion iterations
     - 816eeaf (trial branch)
     - global route, stopped with 104 Metal4 overflows (GRT-0116)
     -
     -
     -
     - 104
     -
     -
     - final_run.rst
   * - clean run's routed database, ECO of 21f5d54
     - 3319134 routed, 21f5d54 ECO
     - GDS, sign-off PASS
     - +0.124 (sign-off, func, slow)
     - 0.00
     - +0.058
     - 0
     - 0 (DRC deck)
     - 1,518,578
     - final_run.rst
   * - clean run of the ECO taking only nets over the limits
     - 21f5d54
     - GDS, sign-off (failed only on the setup and electrical pending rows, with nothing under them)
     - +0.124 (sign-off, func, slow)
     - 0.00
     - +0.058
     - 0
     - 0 (DRC deck)
     - 1,518,578
     - final_run.rst
   * - stage balance trial M2, margin in the ordinary repair
     - working tree before 63d3d19
     - global route
     - -0.295 (estimate)
     - -0.31
     - +0.100
     - +0.101
     -
     - 2,341,423 (with macros)
     - stage_balance.rst
   * - stage balance trial M1, margin at placement and in the ordinary repair
     - working tree before 63d3d19
     - global route
     - -0.126 (estimate)
     - -0.69
     - +0.100
     - 0
     -
     - 2,351,695 (with macros)
     - stage_balance.rst
   * - stage balance trial M3, second repair without buffering
     - working tree before 63d3d19
     - global route
     - +0.006 (estimate)
     - 0.00
     - +0.100
     - 0
     -
     - 2,339,056 (with macros)
     - stage_balance.rst
   * - stage balance trial M4, as M3 with the margin at placement
     - working tree before 63d3d19
     - global route
     - +0.001 (estimate)
     - 0.00
     - +0.101
     - 0
     -
     - 2,348,191 (with macros)
     - stage_balance.rst
   * - stage balance trial M5, second repair with buffering, chains out
     - working tree before 63d3d19
     - global route
     - +0.008 (estimate)
     - 0.00
     - +0.100
     - 0
     -
     - 2,339,437 (with macros)
     - stage_balance.rst
   * - stage balance trial M6, as M5 with the margin at placement
     - working tree before 63d3d19
     - routed, ECO
     - +0.120 (sign-off, func, slow)
     - 0.00
     - +0.058
     - 0
     - 0 (router)
     - 2,351,678 (with macros, routed)
     - stage_balance.rst
   * - clean run with the stage balance margin
     - 63d3d19
     - GDS, sign-off PASS, own checks pass
     - +0.115 (sign-off, func, slow)
     - 0.00
     - +0.051
     - 0
     - 0 (DRC deck)
     - 1,531,849
     - balanced_run.rst
   * - clean run of the released commit
     - d8e2a9d
     - GDS, sign-off PASS, own checks pass, DEF equal to 63d3d19's
     - +0.115 (sign-off, func, slow)
     - 0.00
     - +0.051
     - 0
     - 0 (DRC deck)
     - 1,531,849
     - balanced_run.rst
   * - kit's extra DRC rules on the GDS of release 1.0
     - d9a9fd9 (configuration), layout of 63d3d19
     - DRC only, 862 rules
     -
     -
     -
     -
     - 0
     -
     - extra_drc.rst
   * - rebuild of d9a9fd9 on a second machine (Intel Xeon)
     - d9a9fd9
     - GDS, sign-off FAIL on the record's excepted endpoints only; first differs at global route
     - +0.128 (sign-off)
     -
     - +0.052
     -
     -
     -
     - rebuild.rst
   * - global route again from the release's clock tree, five trials
     - d9a9fd9
     - global route, equal to the release in every trial
     -
     -
     -
     -
     -
     -
     - rebuild.rst
   * - views against flat timing, functional and scan shift, release 1.0 database
     - a6ace82
     - views, every arc within +0.010 and -0.100 ns of flat timing
     -
     -
     -
     -
     -
     -
     - views_accuracy.rst
   * - release 1.0 database under the kit's Liberty revision 0.1.4
     - 722965f
     - timing only
     - -0.008 (func, slow)
     -
     - +0.025 (fast)
     -
     -
     -
     - library_revision.rst
   * - IR drop fed at the chip's TopMetal2 crossings, release 1.0 database
     - 83ccecd
     - IR only, 3% kept up to a 2,000 um chip pitch
     -
     -
     -
     -
     -
     -
     - supply_feed.rst
   * - release 1.1, clean run of the release commit
     - 722965f
     - GDS, sign-off PASS, own checks and views check pass, DEF equal to 63d3d19's; --release PASS (30 groups)
     - +0.115 (sign-off, func, slow)
     - 0.00
     - +0.051
     - 0
     - 0 (DRC deck)
     - 1,531,849
     - release_1_1.rst
   * - third machine (AMD EPYC): released variant rebuilt, timed with both Liberty revisions
     - ec0f582 flow, 437e6dc analysis
     - GDS of the released variant; first differs from the release at global route
     - -0.016 (0.1.4), +0.108 (0.1.3), func, slow
     -
     - +0.024 (0.1.4), +0.050 (0.1.3)
     -
     - 0 (router)
     -
     - kitlib_eco.rst
   * - kit-library ECO on that database, both sign-off configurations
     - 997acc2 ECO, 437e6dc sign-off
     - GDS, SIGNOFF PASS under 0.1.3 (29 groups) and 0.1.4 (30 groups), own checks pass under both
     - +0.104 (0.1.4), +0.137 (0.1.3), func, slow
     - 0.00
     - +0.051 (0.1.4), +0.070 (0.1.3)
     - 0
     - 0 (DRC deck)
     - 1,532,083
     - kitlib_eco.rst
   * - release 1.2, first clean run (stopped)
     - 578c0f6
     - base ECO's GDS; stopped in the kit-library ECO, round 1 (RSZ-0074 in rebuffering); first differs from the release at global route
     - +0.112 (0.1.3), -0.015 (0.1.4), func, slow, before the kit ECO (sign-off timing alone)
     -
     - +0.049 (0.1.3), +0.023 (0.1.4)
     -
     - 0 (router)
     -
     - release_1_2_first_run.rst
   * - kit-library ECO without rebuffering, trial on that run's database
     - 2589082 setting on 578c0f6
     - both rounds routed with 0 violations, 18 cells added, 9 resized; final report and GDS not yet written at the record, no sign-off
     -
     -
     -
     -
     -
     -
     - release_1_2_first_run.rst
   * - reset mend, clean run (stopped after the kit-library ECO)
     - 7bee808
     - kit-library ECO's GDS; electrical failed on u_tracker/threshold[18] (300.7 fF against 300) under both revisions
     - +0.115 (0.1.3), -0.014 (0.1.4), func, slow, before the kit ECO (sign-off timing alone)
     -
     - +0.056 (0.1.3), +0.027 (0.1.4)
     - 0
     - 0 (router)
     -
     - release_1_2.rst
   * - reset mend, kit-library ECO restarted from that run's base ECO
     - abf7afc
     - GDS; SIGNOFF FAIL under both (rtl; 0.1.4 also electrical, an SRAM output at 64.15 fF against 64), own checks pass, views-compare fails on scan_in_9
     - +0.116 (0.1.3), +0.087 (0.1.4), func, slow
     - 0.00
     - +0.074 (0.1.3), +0.053 (0.1.4)
     - 0
     - 0 (DRC deck)
     - 1,525,313
     - release_1_2.rst
   * - reset mends, first clean run (stopped in global routing, GRT-0229)
     - 7c6f319
     - global route
     -
     -
     -
     - 0
     -
     -
     - release_1_2.rst
   * - reset mends, clean run
     - 6c63b5a
     - GDS; crossings failed under both (one register unlisted), every other group and every own check passed
     - +0.135 (0.1.3), +0.102 (0.1.4), func, slow
     - 0.00
     - +0.069 (0.1.3), +0.051 (0.1.4)
     - 0
     - 0 (DRC deck)
     - 1,532,812
     - release_1_2.rst
   * - release 1.2, the same database
     - 0875341
     - GDS; SIGNOFF PASS under both with --release (30 and 31 groups), extra DRC rules pass
     - +0.135 (0.1.3), +0.102 (0.1.4), func, slow
     - 0.00
     - +0.069 (0.1.3), +0.051 (0.1.4)
     - 0
     - 0 (DRC deck)
     - 1,532,812
     - release_1_2.rst
