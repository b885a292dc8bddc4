Standard-cell Liberty revision
==============================

The block is signed off with the OpenROAD flow's copy of the kit's standard-cell Liberty,
``sg13g2_stdcell_slow_1p08V_125C.lib`` and ``sg13g2_stdcell_fast_1p32V_m40C.lib`` in
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, whose headers give revision 0.1.3 (dated 13 June 2025).
The kit's own ``libs.ref/sg13g2_stdcell/lib`` holds revision 0.1.4 (dated 4 November 2025). On
an earlier database, revision 0.1.4 gave 0.11 ns less setup slack at the slow corner (run
record Liberty views against the routed block). This record times the released database
(variant ``base_eco`` of a clean ``make signoff``) with both revisions in both modes at both
corners, and compares the cell data of the two revisions.

Method
------

``make library-revision`` runs ``scripts/library_revision.tcl`` through the flow's ``run``
target, one ``openroad`` session for each revision, mode and corner, because the clock
latencies of several corners mix in one session. Each session reads the standard-cell
Liberty of the directory given in ``LIBREV_LIBRARY_DIR``, the SRAM views that the flow lists in
``SLOW_LIB_FILES`` or ``FAST_LIB_FILES`` (``slow_1p08V_125C`` and ``fast_1p32V_m55C``),
``6_final.odb``, and the sign-off's extraction ``build/signoff/upa/parasitics/<corner>.spef``.
The constraints ``constraints/upa.sdc`` are read as the sign-off reads them, with
``SIGNOFF_MODE`` set to ``func`` or ``shift`` and the tree built, followed by propagated clocks,
on-chip variation and recovery, removal and gating checks. The 5% derates come from the SDC.
The SPEF is read again after the SDC, as in the sign-off. A session stops with a failure when a
file is missing, a Liberty file does not parse, its header has no revision, a loaded net has
no parasitics or no path is constrained.

``scripts/library_revision.py cells`` parses both Liberty files of a corner and compares, cell
by cell, the area, leakage, logic functions, pin capacitances and capacitance ranges, pin
limits, the delay, transition and constraint tables of every arc, and the internal power
tables. Functions are compared by truth table. ``scripts/library_revision.py slack`` sets the
two revisions' figures and endpoint slacks side by side. The commands, for each corner,
mode and revision::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
      FLOW_VARIANT=base_eco run RUN_SCRIPT=scripts/library_revision.tcl \
      LIBREV_LIBRARY_DIR=<lib dir> LIBREV_MODE=func LIBREV_CORNER=slow \
      LIBREV_PARASITICS=build/signoff/upa/parasitics LIBREV_OUT=<folder>
    python3 scripts/library_revision.py cells --old <flow lib> --new <kit lib> \
      --netlist 6_final.v --table cells_<corner>.tsv
    python3 scripts/library_revision.py slack --build build/library_revision \
      --cells cells_*.tsv --signoff build/signoff/upa/report.json

The target, with its folders pointed at the released run and ``NUM_CORES=3``, took 16 min 19 s
and, once more, 17 min 31 s, about 2 min for each of the eight sessions and a few seconds for
the comparisons.

With revision 0.1.3 every figure is the sign-off's own (``report.json``) to six decimals. A
separate comparison of ``endpoints.tsv`` with the sign-off's ``sta.tsv`` found the slack of
every endpoint the same to the last of its six decimals (48,310 endpoint checks in func mode
and 45,845 in shift mode at each corner).

Results
-------

Worst slack in ns (``slack.txt``). The last columns count the endpoints whose slack falls by
more than 1 ps with revision 0.1.4 and give the largest fall at any endpoint:

======  ======  =====  ========  =========  =========  =======  ==========  ========
mode    corner  check  sign-off  0.1.3      0.1.4      change   worse       largest
======  ======  =====  ========  =========  =========  =======  ==========  ========
func    slow    setup  +0.1147   +0.1147    -0.0075    -0.1222  all 24,174  -0.374
func    slow    hold   +0.1894   +0.1894    +0.1627    -0.0267  24,135      -0.145
func    fast    setup  +3.6500   +3.6500    +3.6205    -0.0294  24,170      -0.211
func    fast    hold   +0.0508   +0.0508    +0.0246    -0.0261  24,114      -0.074
shift   slow    setup  +0.9501   +0.9501    +0.9162    -0.0339  all 23,580  -0.374
shift   slow    hold   +0.3173   +0.3173    +0.2729    -0.0445  22,264      -0.145
shift   fast    setup  +5.3620   +5.3620    +5.3046    -0.0574  23,578      -0.211
shift   fast    hold   +0.0869   +0.0869    +0.0636    -0.0233  22,243      -0.074
======  ======  =====  ========  =========  =========  =======  ==========  ========

With revision 0.1.4 one endpoint fails setup in func mode at the slow corner, and every other
check still passes.

.. list-table:: Worst paths with revision 0.1.4
   :header-rows: 1

   * - mode
     - corner
     - check
     - slack (ns)
     - start
     - end
   * - func
     - slow
     - setup
     - -0.0075
     - ``u_regs/access_address[2]$_DFFE_PP_``
     - ``u_regs/response_data[8]$_DFFE_PP_/D``
   * - func
     - slow
     - hold
     - +0.1627
     - ``u_frontend/in_i[9]$_DFF_P_``
     - ``u_frontend/u_window_ram/gen_256x64.u_macro/A_DIN[9]``
   * - func
     - fast
     - setup
     - +3.6205
     - ``stb_frame``
     - ``u_frontend/in_frame$_DFF_P_/D``
   * - func
     - fast
     - hold
     - +0.0246
     - ``u_frontend/u_window/folded[6]$_DFF_P_``
     - ``u_fft/u_stage1/gen_delay.u_delay_ram/gen_512x64.u_macro/A_DIN[32]``
   * - shift
     - slow
     - setup
     - +0.9162
     - ``rst_n``
     - ``u_tracker/gen_offset[20].value[4]$_DFF_PN0_/RESET_B``
   * - shift
     - slow
     - hold
     - +0.2729
     - ``u_fft/u_stage5/gen_delay.line_im[653]$_DFF_P_``
     - ``u_fft/u_stage5/gen_delay.line_im[666]$_DFF_P_/D``
   * - shift
     - fast
     - setup
     - +5.3046
     - ``ahb_haddr[13]``
     - ``u_ahb/ahb_hrdata[1]$_DFFE_PP_/D``
   * - shift
     - fast
     - hold
     - +0.0636
     - ``u_fft/u_stage5/gen_delay.line_re[16]$_DFF_P_``
     - ``u_fft/u_stage5/gen_delay.line_re[468]$_DFF_P_/SCD``

Every path but the first ends where the sign-off's worst path ends. The failing path is a
register read through the tracker's logic. It has 20 cells, from an ``sdfrbpq_2`` through seven
buffers and eleven ``nand2``, ``nand3``, ``nand2b``, ``o21ai`` and ``a22oi`` gates to an
``sdfrbpq_1``. With revision 0.1.3 its slack is +0.1232 ns. Reported alone with each revision,
most of the loss is in the data path, and the rest comes from the clock tree:

=================================  =======  =======  ========
figure (ns)                        0.1.3    0.1.4    change
=================================  =======  =======  ========
launch clock at ``CLK``            1.9214   1.9414   +0.0200
data arrival at ``D``              9.8464   9.9705   +0.1241
capture clock at ``CLK``           10.5021  10.4790  -0.0231
reconvergence pessimism            0.0898   0.1074   +0.0176
setup time                         0.3623   0.3634   +0.0011
slack                              +0.1232  -0.0075  -0.1307
=================================  =======  =======  ========

Every standard cell on the eight paths (16 cells) differs between the revisions in its
capacitance ranges, and ``a22oi_1`` and ``o21ai_1`` also in their delay and transition tables.

Cell data
---------

The two revisions have the same 84 cells and, at library level, differ only in ``date`` and
``revision``. No cell differs in area or in its pin limits. The released netlist
(``6_final.v``) has 99,171 instances of 49 standard cells. The table gives, for each kind of
data, the cells of the 84 that differ, those of them in the netlist, and the largest
difference:

.. list-table:: Cell data of revision 0.1.4 against 0.1.3, slow corner (fast corner in brackets where it differs)
   :header-rows: 1

   * - data
     - cells that differ
     - in the netlist
     - largest difference
   * - capacitance range, lower bound
     - 75
     - 47 cells, 86,994 instances
     - -11.13 fF (-26.5%) on ``inv_16`` A, fast -11.94 fF (-25.5%). Largest relative -80.8% on ``antennanp``, which is not used.
   * - capacitance range, upper bound
     - 75
     - 47 cells, 86,994 instances
     - +7.86 fF (+19.5%) on ``inv_16`` A, fast +12.31 fF (+27.0%). Largest relative +64.7% on ``slgcp_1`` GATE, fast +55.2%.
   * - pin capacitance
     - 9 (10)
     - 6 cells, 9,148 instances
     - +0.003 fF (+0.06%) on ``nor4_2`` in use. Elsewhere -0.22 fF (-4.2%) on ``sdfrbp_1``, fast +0.31 fF (+5.7%) on ``sdfrbp_2``.
   * - delay tables
     - 10
     - 6 cells, 9,148 instances
     - -4.22 ps (-0.23%) on ``a21oi_2`` B1 to Y, fast -1.45 ps on ``nor4_2``.
   * - transition tables
     - 10
     - 6 cells, 9,148 instances
     - +14.7 ps (+0.39%) on ``a21oi_1``, largest relative -0.49% on ``a22oi_1``. Fast +6.6 ps, +0.66%.
   * - setup
     - 2
     - none
     - -2.57 ps (-1.5%) on ``sdfrbp_1``, fast -2.83 ps on ``dfrbpq_2``.
   * - hold
     - 4 (1)
     - none
     - -2.70 ps on ``dfrbpq_1``, fast +2.70 ps.
   * - recovery
     - 1
     - none
     - +2.45 ps (+1.2%) on ``dfrbpq_2``, fast -2.62 ps on ``dfrbpq_1``.
   * - removal
     - 3 (0)
     - none
     - +2.70 ps on ``dfrbpq_1``.
   * - leakage
     - 6 (8)
     - 5 cells, 8,969 instances
     - +0.02 pW (+0.02%) on ``a22oi_1``.
   * - function
     - 13
     - 2 cells, 8,894 instances
     - Notation only. All 27 expressions have the same truth table.
   * - internal power
     - 11 (10)
     - 7 (6) cells
     - Up to +29% on small entries. Not used in timing.

The six cells in use whose tables differ are ``a21oi_1`` (4,160 instances), ``o21ai_1``
(3,539), ``a22oi_1`` (891), ``a21oi_2`` (377), ``nand4_1`` (179) and ``nor4_2`` (2). The
function texts changed in notation only, such as ``RESET_B'`` to ``!RESET_B`` (``sdfrbpq_1``,
8,812 instances, and ``sdfrbpq_2``, 82). The only cells in use with the same capacitance
ranges are ``tiehi`` and ``tielo``, which have no inputs.

The cause is the capacitance ranges. In revision 0.1.3 all 412 ``rise_capacitance_range`` and
``fall_capacitance_range`` entries have equal bounds, and in 0.1.4 392 of them have not.
OpenSTA reads the ranges (it gives ``inv_16`` A a capacitance of 0.0485 pF, the upper bound of
its rise range in 0.1.4) and takes the upper bound for late paths and the lower bound for
early ones. Setup paths therefore see more load and hold paths less, and the early and late
arrivals of the clock tree move apart. In the func reports at the slow corner, the net driven
by ``u_regs/access_address[2]$_DFFE_PP_/Q`` loads 0.1534 pF on the late path against 0.1515 pF
with 0.1.3, and the one driven by ``u_frontend/in_i[9]$_DFF_P_/Q`` 0.0085 pF on the early path
against 0.0088 pF. A run-time copy of revision 0.1.4 with the range lines
deleted gave, in func mode, the 0.1.3 figures: +0.1147 and +0.1894 ns at the slow corner,
+3.6500 and +0.0507 ns at the fast corner (hold 0.03 ps less than with 0.1.3).

Not checked
-----------

The typical corner was not timed. Pulse width, slew, capacitance and fanout limits were not
reported with either revision. The SRAM views were the same in both runs. The design was not
repaired for revision 0.1.4, and whether the chip will use it was not decided here. Internal
power and leakage changes were not carried into a power figure. The ranges were not checked
against the kit's characterization data.
