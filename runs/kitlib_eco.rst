ECO for the kit's standard-cell Liberty
=======================================

The released database was signed off with the OpenROAD flow's copy of the kit's standard-cell
Liberty, revision 0.1.3. The kit's own ``libs.ref`` holds revision 0.1.4, whose capacitance
ranges make OpenSTA take the upper bound of each input pin's capacitance on late paths and the
lower bound on early ones (run record Standard-cell Liberty revision). On the release 1.0
database that revision gave -0.0075 ns of setup in functional mode at the slow corner. This
record covers the timing ECO that closes the block under both revisions, ``make eco-kitlib``,
and its first run.

The database
------------

The release is the ``base_eco`` variant of a clean ``make signoff`` on the release machine.
This run was made on a third machine (AMD EPYC, 15 cores) in a working checkout, by hand and
stage by stage: ``make final`` and ``make eco`` from commit ec0f582 (the flow of release 1.1;
the new ``UPA_STDCELL_LIB_DIR`` setting of fba0636, whose default is the flow's own directory,
was added to the configuration while they ran), then ``make eco-kitlib`` of 997acc2, the
sign-off and the checks. They built every stage up to the clock tree equal to the release
(``4_cts`` DEF md5 08d860fd...), and a different global route
(``5_1_grt`` md5 b007fa6c..., against 263f0713... in the release and 16771659... on the second
machine of the run record A rebuild on a second machine). The released variant's final DEF is
66dd809b... against the release's 06ed6d75.... Its ECO rounds read -0.42 and -0.27 ns of setup
where the release read -0.02 and -0.21 ns. The kit-library ECO was therefore developed and run
on a database other than the release's, which is the case that the ECO must close.

Paths read
----------

``make library-revision``, pointed at the released variant of this machine's rebuild
(``SIGNOFF_VARIANT=base_eco``) and at the sign-off's extraction of it, timed that database with
both revisions, one session for each mode and corner, and wrote the hundred worst paths of
each side. ``scripts/library_revision.py paths`` sets each path under 0.1.4 beside the path to
the same endpoint under 0.1.3, splits the change into launch clock, data path, capture clock,
reconvergence pessimism and library time, and ranks the drivers on paths with the same
startpoint by the paths that they carry times the delay that they lose. Its summary lines for
the two sides that bind::

    func slow setup: 100 worst paths with kit, slack -0.0161 to +0.3390 ns, 93 among the flow report's worst
      mean change (ns): slack -0.1135, launch clock +0.0210, data path +0.0801, capture clock -0.0233, reconvergence +0.0122, library -0.0013
        u_tracker/_4723_/Y (sg13g2_inv_1): 40 paths, fanout 7, load 38.3 to 40.6 fF, delay lost 16.1 ps
        u_tracker/_4483_/Y (sg13g2_inv_1): 40 paths, fanout 2, load 6.9 to 7.5 fF, delay lost 12.5 ps
        u_tracker/_4751_/Y (sg13g2_nand2_2): 32 paths, fanout 4, load 36.7 to 39.7 fF, delay lost 13.7 ps
        fanout32340/X (sg13g2_buf_1): 8 paths, fanout 8, load 70.2 to 75.6 fF, delay lost 28.0 ps
    func fast hold: 100 worst paths with kit, slack +0.0240 to +0.0868 ns, 99 among the flow report's worst
      mean change (ns): slack -0.0330, launch clock -0.0128, data path -0.0072, capture clock +0.0131, reconvergence -0.0072, library +0.0071

On the setup side the loss is mostly in the data path (80 of 114 ps on average). It sits in
cell delays behind nets whose loads' upper capacitance bounds add up: the drivers that carry
the most paths are small inverters, nands and buffers of fanout 4 to 8 in the tracker's
offset update, each 10 to 28 ps slower, and 40 of the hundred paths run through the same
three of them. The clock tree adds 44 ps (launch 21 ps later, capture 23 ps earlier), of which
the reconvergence credit gives 12 ps back. On the hold side the early clock moves by the same
amounts the other way (26 ps, and 7 ps less reconvergence credit) and the data paths lose
only 7 ps, so most of the 33 ps that hold loses on average is shared by the tree. The tree is left as it stands (its insertion delay and skew are within
target under both revisions, below), so the repair sits in the data paths: the tracker's
drivers get larger cells, and the hold endpoints that fall below the margin get delay cells.

.. list-table:: Worst slack (ns) of this machine's released variant, by revision (``slack.txt``)
   :header-rows: 1

   * - mode
     - corner
     - check
     - 0.1.3
     - 0.1.4
     - endpoints worse by over 1 ps
   * - func
     - slow
     - setup
     - +0.1079
     - -0.0161
     - all 24,174, up to 0.374
   * - func
     - fast
     - hold
     - +0.0501
     - +0.0240
     - 24,113, up to 0.074
   * - shift
     - slow
     - setup
     - +0.9776
     - +0.9435
     - 23,579
   * - shift
     - fast
     - hold
     - +0.0891
     - +0.0659
     - 22,242

The stage balance moves too: ``make check-balance`` read a spread of 0.937 ns under 0.1.3 and
0.958 ns under 0.1.4 (``u_stage3`` 3.631 and 3.419 ns, ``u_stage9`` 4.568 and 4.377 ns), which
leaves 0.042 ns in hand under the kit's revision.

ECO
---

``flow/eco_kitlib.tcl`` runs in a flow variant of its own (``kitlib``), on a copy of the
released variant's ``6_final.odb``, with ``UPA_STDCELL_LIB_DIR`` pointing the flow's slow and
fast corners at the kit's ``libs.ref``. The script stops unless both standard-cell files carry
the revision given in ``KITLIB_REVISION``. Each of its two rounds starts from an extraction of
the round's database by ``flow/eco_extract.tcl``, the sign-off's own extraction rules and
scale, so the repair sees the sign-off's parasitics. A round then:

#. reads the worst setup slack at each transform unit's boundary registers, as ``make
   check-balance`` does, and puts setup uncertainty on every boundary clock pin so that a
   boundary slack of the highest boundary less 0.85 ns reads as zero. The pin uncertainty
   replaces the clock's 0.26 ns, which the script measures on the highest unit rather than
   assumes;
#. repairs setup to 0.1 ns with ``repair_timing -sequence sizeup,split,buffer`` and without
   pin swaps, clones, smaller sizes or buffer removal;
#. takes every start cell that has grown, checks it against its row and the cells beside it
   at its own origin, and where it does not fit, sets the old size back and holds the cell, so
   that the next of up to four passes repairs round it;
#. repairs hold to 0.05 ns with the boundary uncertainty still in place, so that no hold
   buffer takes a boundary below the floor;
#. locks every start cell, legalizes the new cells around them, removes the wires of every
   net of a new or resized cell and of both nets of every moved pin, routes, repairs antennas,
   fills, and stops if any start cell has moved.

The bounds are settings of ``make eco-kitlib`` (``KITLIB_SETUP_MARGIN``,
``KITLIB_HOLD_MARGIN``, ``KITLIB_SPREAD``, ``KITLIB_SEQUENCE``). No uncertainty, derate,
exception or port budget of the constraints changes. The ECO holds no instance or net name
of any run.

Run
---

``make eco-kitlib`` on that database took 33 minutes at 8 threads. Lines from the two rounds'
logs (``6_eco_kitlib_1.log``, ``6_eco_kitlib_2.log``), times in ns on the sign-off's
extraction with revision 0.1.4::

    eco_kitlib round 1, before repair: worst slack max -0.02, worst slack min 0.02
    eco_kitlib round 1, before repair: stage boundaries 3.322 to 4.303 ns, spread 0.981 ns
    eco_kitlib: stage boundary floor 3.453 ns (highest 4.303 less 0.850), 384 clock pins at 3.713 ns of setup uncertainty
    [INFO RSZ-0094] Found 28 endpoints with setup violations.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    eco_kitlib: setup pass 1, 2 resized cells did not fit in place and keep their size
    eco_kitlib: setup pass 2, 1 resized cells did not fit in place and keep their size
    eco_kitlib: setup pass 3, 0 resized cells did not fit in place and keep their size
    eco_kitlib round 1, after setup repair: worst slack max 0.10, worst slack min -0.03
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco_kitlib round 1, after repair: stage boundaries 3.573 to 4.303 ns, spread 0.730 ns
    eco_kitlib round 1: 16 cells added (sg13g2_dlygate4sd3_1 16), 7 resized, 0 nets unrouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco_kitlib round 2, before repair: worst slack max 0.10, worst slack min 0.05
    eco_kitlib round 2, before repair: stage boundaries 3.584 to 4.303 ns, spread 0.719 ns
    eco_kitlib round 2: 0 cells added (), 0 resized, 0 nets unrouted

Twenty-eight endpoints were below the setup margin or the boundary floor, among them the
``u_stage3`` boundary (``out_im[11]``) and the tracker's slope sums behind the drivers above.
Ten sizings up cleared them, of which three did not fit where their cells stood and were set
back, so seven cells changed, read from the two final DEFs: the tracker's
``deadband[5]`` register, which drives 276 fF, from ``sdfrbpq_1`` to ``sdfrbpq_2``, two
tracker buffers and two fanout buffers one size up, and two delay cells of the base ECO's
hold repair, one in ``u_stage3`` and one between the transform's units, turned into
``buf_1``. The paths through the two cells were not reported one by one, but the
``u_stage3`` boundary rose from 3.631 to 3.884 ns under 0.1.3 in the same ECO. The sizing took hold at the fast corner to -0.03 ns, and hold
repair put 16 delay cells at 13 places on 14 endpoints (in ``u_stage1`` to ``u_stage4`` and
the front end, SRAM data inputs of the delay lines among them) with every boundary kept above
the floor. Eight filler cells beside the larger cells became
smaller fillers. The script's own count of unrouted nets
reads 0 because the repair had already taken the wires off the nets that it changed. The
router rerouted them with no violation, and no antenna needed a diode. The second round, on
the extraction of the first round's routing, found nothing below either margin and changed
nothing.

The sign-off's ``frozen`` check against the released variant's ``6_final.odb``, with logic,
ports, pins, pin order, outline, clock tree and placement kept, passed with these figures, each
within the goals of ``signoff/upa_kitlib.toml``:

=================  =====  =====
figure             run    goal
=================  =====  =====
cells_added        16     42
cells_removed      0      0
cells_resized      7      56
cells_moved        0      0
nets_rerouted      85     392
=================  =====  =====

The goals come from what the paths needed on this database before the ECO: 28 setup and 14
hold endpoints below the margins, each allowed two larger cells and one new cell, and four
rerouted nets for each changed cell, its own and the neighbours that the router moves. No
cell of the start database moved, so no kind is left out of ``keep``.

Sign-off
--------

``signoff run signoff/upa.toml --record`` (revision 0.1.3) and ``signoff run
signoff/upa_kitlib.toml --record`` (revision 0.1.4, the kit's three corners) on the ECO's
variant, side by side::

    SIGNOFF PASS upa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS upa_kitlib: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Worst slack (ns) before and after the ECO, from the sign-off's figures
   :header-rows: 1

   * - mode
     - corner
     - check
     - before, 0.1.3
     - before, 0.1.4
     - after, 0.1.3
     - after, 0.1.4
   * - func
     - slow
     - setup
     - +0.108
     - -0.016
     - +0.137
     - +0.104
   * - func
     - slow
     - hold
     - +0.190
     - +0.163
     - +0.190
     - +0.163
   * - func
     - typical
     - hold
     - not timed
     - +0.090
     - +0.110
     - +0.090
   * - func
     - fast
     - hold
     - +0.050
     - +0.024
     - +0.070
     - +0.051
   * - shift
     - slow
     - setup
     - +0.978
     - +0.943
     - +0.980
     - +0.946
   * - shift
     - fast
     - hold
     - +0.089
     - +0.066
     - +0.089
     - +0.066

Before the ECO the sign-off was run under the kit configuration only (``--only
timing,frozen``). The column before the ECO under 0.1.3 is therefore ``make
library-revision``'s, which times the slow and fast corners and equals the sign-off to six
decimals (run record Standard-cell Liberty revision). Every other figure is the sign-off's.
Hold at the fast corner is back above the ECO's 0.05 ns margin under 0.1.4, and setup has
0.104 ns under 0.1.4 and 0.137 ns under 0.1.3, against 0.115 ns in release 1.1.

The project's checks on the ECO's variant, ``make own-checks`` with each revision for the
clock tree and the stage balance::

    check_latency: PASS, largest latency 2088 of at most 2112 slots, runs workload, irregular passed
    four_state: PASS, no unknown control output or read data
    scan_shift: pass, 10 chains, 8894 flops, 4064 shifts at 40 ns
    0.1.3: ok insertion delay 1.973 ns, ok skew 0.365 ns, ok spread 0.702 ns
    0.1.4: ok insertion delay 1.995 ns, ok skew 0.409 ns, ok spread 0.703 ns
    check_floorplan: pass

.. list-table:: Stage balance (``make check-balance``, ns)
   :header-rows: 1

   * - revision
     - before: lowest, highest, spread
     - after: lowest, highest, spread
     - in hand after
   * - 0.1.3
     - 3.631 (``u_stage3``), 4.568, 0.937
     - 3.866 (``u_twiddle6``), 4.568, 0.702
     - 0.298
   * - 0.1.4
     - 3.419 (``u_stage3``), 4.377, 0.958
     - 3.674 (``u_twiddle6``), 4.377, 0.703
     - 0.297

``u_stage3`` rose from 3.631 to 3.884 ns under 0.1.3 and from 3.419 to 3.694 ns under 0.1.4.

Views
-----

``make views views-compare FLOW_VARIANT=kitlib`` built the 0.1.3 model set into
``build/flow/views`` and compared it with flat timing of the routed block, over every arc of
both corners and modes with both port drives::

    compare-views: every arc within +0.010 to -0.100 ns

=====================  ==========================  ===================================
corner and mode        least pessimistic           most pessimistic
=====================  ==========================  ===================================
slow, functional       -0.005 (``smp_i[0]``)       -0.092 (``scan_in_9``, bound)
slow, scan shift       -0.005 (``smp_i[5]``)       -0.092 (``scan_in_9``, ``hclk``)
fast, functional       -0.005 (``smp_q[11]``)      -0.039 (``scan_in_9``, bound)
fast, scan shift       -0.005 (``smp_i[0]``)       -0.080 (``ahb_hwdata[18]``, bound)
=====================  ==========================  ===================================

The same target with ``UPA_STDCELL_LIB_DIR`` at the kit's ``libs.ref`` and ``VIEWS_DIR`` at
``build/flow/views_kitlib`` built the 0.1.4 model set, under the same file names, and compared
it with flat timing under 0.1.4, partly side by side with the first::

    compare-views: every arc within +0.010 to -0.100 ns

=====================  ==========================  ===================================
corner and mode        least pessimistic           most pessimistic
=====================  ==========================  ===================================
slow, functional       -0.005 (``smp_i[0]``)       -0.092 (``scan_in_9``, ``hclk``)
slow, scan shift       -0.005 (``smp_i[0]``)       -0.092 (``scan_in_9``, ``hclk``)
fast, functional       -0.005 (``smp_q[4]``)       -0.038 (``scan_in_9``, bound)
fast, scan shift       -0.005 (``smp_i[0]``)       -0.081 (``ahb_hwdata[18]``, bound)
=====================  ==========================  ===================================

No model arc of either set is optimistic. The two runs wrote logs of the same names into the
variant's log folder, so the logs of the first were overwritten where they overlapped; their
outputs are in separate folders. The measured insertion delay of each set is in the
integration notes (Views and corners).

``make library-revision`` on the ECO's variant, with the sign-off's extraction, gave the
sign-off's worst slacks under both revisions to the last of six decimals (setup +0.137161 and
+0.103556 ns in functional mode at the slow corner). Its hundred worst setup paths under 0.1.4
now start at +0.1036 ns, and each still loses 0.112 ns on average against 0.1.3: the ECO
repaired the paths that fell below the margins, not the revision's spread.

The release bars were then tried on the same variant from a checkout of 81968aa under
``/work``, with ``results`` (and, for the kit configuration, ``start_results``) set to this
build and an output folder of each own. This is a check of the database, not release 1.2::

    SIGNOFF PASS upa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS upa_kitlib: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` on a clean checkout of 437e6dc with an empty ``HOME`` passed in 1,710 s, with the
machine loaded by the sign-off runs and the views.

Not checked
-----------

Release 1.2 was not made: the release asks for one clean ``make signoff`` of the final commit
and ``--release`` under both configurations, and neither was run. The run here was made in a
working checkout stage by stage, from a released variant that is this machine's rebuild, not
the release's database, so the ECO has not been run on the release 1.1 database itself. The
kit's extra DRC rules were not run on this GDS. Power with revision 0.1.4 (155.8 mW) and 0.1.3
(153.5 mW) was read from the sign-off and not analysed. The typical corner has no view.
