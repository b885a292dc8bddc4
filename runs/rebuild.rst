A rebuild on a second machine
=============================

Release 1.0 is the database of the clean ``make signoff`` of 63d3d19 on this machine (an AMD
EPYC with 15 cores, 8 threads), which the clean run of d8e2a9d repeated byte for byte. A clean
``make signoff`` of d9a9fd9, which has the same flow, RTL and constraints, was run on a second
machine of the same kind but with an Intel Xeon at 2.00 GHz (15 cores, 8 threads, nothing else
running). It took 4 h 14 min, against 1 h 45 min here, and ended::

    FAIL  record       20 of 21 items passed
            fail excepted_endpoints: 3381, recorded as 3362 (within 0.02)
    SIGNOFF FAIL upa (not signed off): 28 passed; failed: record

Every other group passed there, and so did every one of the project's own checks.

First differing stage
---------------------

The synthesized netlist of both runs has the md5 bf4e31d030c4b93b6a8c0fa7a9551453. Each
stage's database of variant ``base`` was written as DEF and hashed (``make stage-digests``
now does this at the end of ``make signoff``):

.. list-table::
   :header-rows: 1

   * - stage
     - release (clean run of 63d3d19)
     - second machine
   * - 2_floorplan
     - 7a51c39996d21f987e8fe11575f0459c
     - equal
   * - 3_3_place_gp
     - 849bea38ec36486262ec3a8dc886f002
     - equal
   * - 3_4_place_resized
     - 4e14a1ddb2fc3f3a91d5d785bf954eb8
     - equal
   * - 3_5_place_dp
     - ff3f979f6eb525d85232f67db7c45774
     - equal
   * - 4_cts
     - 08d860fdbcd6de86f6d315ec7664cb39
     - equal
   * - 5_1_grt
     - 263f0713b4c8a4bb48e48cfd98ef653e
     - 16771659f804d37a6de20514fca8d6da
   * - 5_2_route
     - 600f178b28b120f5b822174693317a9e
     - 4fe970c1131aeca6c866ae64bcd3c832
   * - 6_final (base_eco, the flow's own DEF)
     - 06ed6d75567fd4e68897a5a48113c1bd
     - ae2b717ba1b7e11262edc1ea639383cc

The first stage that differs is global routing. It takes the equal clock tree database and runs
the flow's global route, the stock repair of design and timing on the global-route
parasitics, antenna repair with diodes (104 in the release), then the stage balance repair
inside an incremental route (``flow/global_route_done.tcl``). The ECO then read -0.27 ns of
setup at its first round and -0.05 ns at its second on the second machine, against -0.02 and
-0.21 ns in the release run.

The global-route stage was run again here five times from the release's ``4_cts.odb``, with
the committed flow, each in a work folder of its own:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - 5_1_grt md5
   * - A
     - none, 8 threads, four runs side by side (load average up to 29)
     - 263f0713..., the release's
   * - B
     - 4 threads
     - the release's
   * - C
     - the C library's AVX, AVX2 and FMA code paths switched off (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``)
     - the release's
   * - D
     - address space randomization off (``setarch -R``)
     - the release's
   * - E
     - an empty environment but for PATH, the kit and flow paths and a missing HOME
     - the release's

The OpenROAD binary contains no FMA, AVX-512 or approximate reciprocal instructions, and its
only floating-point code chosen by processor at run time is the C library's, which trial C
covers. The stage is known to move on small changes in the order of timing updates: a trial
that differed from the committed flow only by a timing printout inside the incremental route
gave another routed database (runs/stage_balance.rst, trial M6). No cause in the project's
flow or scripts was found: the stage reads the same netlist, database and settings on both
machines, and here it repeats under every change tried. The difference is therefore left to
the tool, recorded as such, and the release stays the database of the clean run of 63d3d19.

The 19 extra endpoints
----------------------

The sign-off counts, for each exception, the endpoints of its paths. In the release run the
counts per constraint line equal the second machine's in functional mode (248). In shift mode
they differ on three lines of constraints/upa.sdc: the bound on the functional inputs
(line 85, 143 against 144) and the bound and hold false path from ``rst_n`` (lines 150 and 152,
1,284 against 1,293 each), which adds up to 19.

The same query on the release database in shift mode (``find_timing_paths -from`` the ports,
every endpoint) gives the sign-off's counts, and so does the structural fanout. Of the 1,284
endpoints from ``rst_n``, 1,275 are RESET_B pins, one is the D pin of
``u_cdc/u_fabric_link_reset/stage1``, and eight are the A pins of antenna diodes
(ANTENNA_77 to ANTENNA_84, on nets of the reset tree). Of the 143 endpoints from
the functional inputs, 138 are D pins and five are diode pins (on ``ahb_haddr[9]``,
``ahb_haddr[13]``, ``ahb_hwdata[1]``, ``ahb_hwdata[18]`` and ``smp_valid``). The registers and clock gate copies are the
same in both databases, since the clock tree stage that makes the last of them is equal, and no
later stage adds a register. The diodes, however, are placed by the antenna repair of the
global-route stage (104 there, 139 after the ECO), which is where the databases part. The 19 extra endpoints are therefore
diode pins: nine more on the nets of ``rst_n`` and one more on a functional input. This is an
inference from the release database; the second machine's database was not available here to
list them by name.

The exceptions are unchanged and the record is not renewed. A rebuild elsewhere gives the
figures below, and its only failing item is the record's count of excepted endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - release (clean run of 63d3d19, this machine)
     - rebuild of d9a9fd9 on the second machine
   * - verdict
     - SIGNOFF PASS, 28 groups
     - SIGNOFF FAIL, 28 passed, record failed
   * - excepted endpoints
     - 3,362
     - 3,381
   * - setup slack
     - +0.115 ns
     - +0.128 ns
   * - hold slack
     - +0.051 ns
     - +0.052 ns
   * - insertion delay and skew (clk)
     - 1.971 ns and 0.356 ns
     - 1.970 ns and 0.358 ns
   * - stage balance spread
     - 0.932 ns (u_stage3 3.632 to u_stage9 4.563)
     - 0.915 ns (u_stage3 3.642 to u_stage9 4.556)
   * - latency, scan chains
     - 2,088, ten chains shift
     - 2,088, ten chains shift
   * - run time, 8 threads
     - 1 h 53 min
     - 4 h 14 min

Not checked: the second machine's logs and databases were not read here, only the figures
above; no Intel machine was available to repeat its run, so the cause on that machine is not
known; whether the next stages would meet again after an equal global route was not tried.

A third machine
---------------

The flow of release 1.1 (commit ec0f582) was run again by ``make final`` and ``make eco`` on a
third machine, an AMD EPYC with 15 cores, at 8 threads (run record ECO for the kit's
standard-cell Liberty). Its ``3_5_place_dp`` and ``4_cts`` DEFs equal the release's
(ff3f979f... and 08d860fd...). Its ``5_1_grt`` is b007fa6ca13bdb9962336cac24492ec0, which is
neither the release's nor the second machine's, and its released variant's final DEF is
66dd809bb030d4cd8542dfd70f1c9aba. The base ECO read -0.42 and -0.27 ns of setup at its two
rounds. Under the flow's Liberty that variant has +0.108 ns of setup and +0.050 ns of hold,
and its record figures were not compared. The cause was not looked for on this machine.
