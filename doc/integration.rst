Kakinada-UPA integration
========================

``upa`` is a hard macro of 1,510.56 x 2,391.48 um in IHP SG13G2. It takes samples and strobes
from the channelizer and the timing block on the 115 MHz core clock ``clk`` and is read by the
host over AHB-Lite on the 50 MHz fabric clock ``hclk``, which is asynchronous to ``clk``. Its
signal pins are on Metal2 and Metal3 at three of its edges, and it is supplied through its
TopMetal1 straps. The ports and registers are described in the interface description
(Kakinada-UPA interface).

The figures below are from the kit-library ECO's database (variant ``kitlib``) of the clean run
of 6c63b5a (run record Reset mend and release 1.2), unless stated otherwise. Where a figure
depends on the standard-cell Liberty revision, the revision is named. Figures that rest on the
Liberty models or on the typical corner alone are marked as estimates.

Hand-off
--------

``make views FLOW_VARIANT=<variant>`` builds the hand-off from the routed database of that
variant into ``build/flow/views``. None of it is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``upa.gds``
     - the layout that the sign-off judged (``6_final.gds``)
   * - ``upa.lef``
     - abstract: outline, signal pins, supply pins, obstructions
   * - ``upa_slow_1p08V_125C.lib``, ``upa_fast_1p32V_m40C.lib``
     - timing model, functional mode, slow and fast corner
   * - ``upa_slow_1p08V_125C_early.lib``, ``upa_fast_1p32V_m40C_early.lib``
     - the same models with the earliest clock-to-output, read with ``-min``
   * - ``upa_shift_slow_1p08V_125C.lib``, ``upa_shift_fast_1p32V_m40C.lib``, and their
       ``_early.lib``
     - timing model, scan shift mode (25 MHz on both clocks), slow and fast corner
   * - ``upa.v``
     - final gate-level netlist, without physical-only cells
   * - ``upa_slow.spef``, ``upa_fast.spef``
     - extracted parasitics, capacitance scaled by 1.12 and 0.88
   * - ``upa_func.sdc``, ``upa_shift.sdc``
     - the block's constraints in functional and scan shift mode
   * - ``insertion_delay.txt``
     - measured clock arrival at the sinks of ``clk`` and ``hclk``

``make views`` also checks the abstract against the database (``scripts/check_lef.py``) and
each SDC against the project's constraints, and stops on a difference. It then times each
model against the routed block and writes the hand-off models with the measured differences
(run record Accuracy of the Liberty views). ``make views-compare`` times the hand-off models
once more and fails if any arc is more than 0.010 ns optimistic or 0.100 ns pessimistic against
flat timing. The folder ``compare/`` holds the raw models and the timing behind both steps.

The GDS passes the kit's main DRC rules in every sign-off run, and the kit's extra rules
(maximum rule set, latch-up, slot and fill rules, 862 rules in all) pass on the GDS of release
1.2 (``make extra-drc``, run record Reset mend and release 1.2). The density rules were not
run, since the block carries no metal fill.

Outline and pins
----------------

The tables below are the output of ``openroad -python scripts/pin_table.py 6_final.odb``,
pasted unchanged.

Outline 1510.56 x 2391.48 um, origin at (0.00, 0.00).

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - layer
     - port
     - direction
     - pins
     - position along the edge (um)
   * - west
     - Metal3
     - ``clk``
     - input
     - 1
     - 1215.06
   * - west
     - Metal3
     - ``smp_valid``
     - input
     - 1
     - 1793.82
   * - west
     - Metal3
     - ``stb_frame``
     - input
     - 1
     - 1794.66
   * - west
     - Metal3
     - ``stb_symbol``
     - input
     - 1
     - 1795.50
   * - west
     - Metal3
     - ``rst_n``
     - input
     - 1
     - 1796.34
   * - west
     - Metal3
     - ``smp_i[11:0]``
     - input
     - 12
     - 2154.18 to 2233.14
   * - west
     - Metal3
     - ``smp_q[11:0]``
     - input
     - 12
     - 2170.98 to 2228.10
   * - north
     - Metal2
     - ``scan_in_0``
     - input
     - 1
     - 127.20
   * - north
     - Metal2
     - ``scan_out_5``
     - output
     - 1
     - 128.16
   * - north
     - Metal2
     - ``scan_in_6``
     - input
     - 1
     - 129.12
   * - north
     - Metal2
     - ``scan_in_1``
     - input
     - 1
     - 278.88
   * - north
     - Metal2
     - ``scan_out_0``
     - output
     - 1
     - 292.32
   * - north
     - Metal2
     - ``scan_in_5``
     - input
     - 1
     - 348.00
   * - north
     - Metal2
     - ``scan_out_4``
     - output
     - 1
     - 359.52
   * - north
     - Metal2
     - ``scan_in_3``
     - input
     - 1
     - 373.92
   * - north
     - Metal2
     - ``scan_out_2``
     - output
     - 1
     - 386.40
   * - north
     - Metal2
     - ``scan_in_4``
     - input
     - 1
     - 403.68
   * - north
     - Metal2
     - ``scan_out_3``
     - output
     - 1
     - 416.16
   * - north
     - Metal2
     - ``scan_in_8``
     - input
     - 1
     - 600.48
   * - north
     - Metal2
     - ``scan_out_7``
     - output
     - 1
     - 610.08
   * - north
     - Metal2
     - ``scan_en``
     - input
     - 1
     - 697.44
   * - north
     - Metal2
     - ``test_mode``
     - input
     - 1
     - 698.40
   * - north
     - Metal2
     - ``scan_in_7``
     - input
     - 1
     - 699.36
   * - north
     - Metal2
     - ``scan_out_6``
     - output
     - 1
     - 700.32
   * - north
     - Metal2
     - ``scan_out_9``
     - output
     - 1
     - 701.28
   * - north
     - Metal2
     - ``scan_in_2``
     - input
     - 1
     - 702.24
   * - north
     - Metal2
     - ``scan_out_8``
     - output
     - 1
     - 703.20
   * - north
     - Metal2
     - ``scan_out_1``
     - output
     - 1
     - 704.16
   * - north
     - Metal2
     - ``scan_in_9``
     - input
     - 1
     - 705.12
   * - south
     - Metal2
     - ``ahb_htrans[1:0]``
     - input
     - 2
     - 20.64 to 653.28
   * - south
     - Metal2
     - ``ahb_haddr[15:0]``
     - input
     - 16
     - 617.76 to 705.12
   * - south
     - Metal2
     - ``irq``
     - output
     - 1
     - 618.72
   * - south
     - Metal2
     - ``hresetn``
     - input
     - 1
     - 619.68
   * - south
     - Metal2
     - ``hclk``
     - input
     - 1
     - 620.64
   * - south
     - Metal2
     - ``ahb_hwrite``
     - input
     - 1
     - 621.60
   * - south
     - Metal2
     - ``ahb_hwdata[31:0]``
     - input
     - 32
     - 622.56 to 652.32
   * - south
     - Metal2
     - ``ahb_hsize[2:0]``
     - input
     - 3
     - 654.24 to 656.16
   * - south
     - Metal2
     - ``ahb_hsel``
     - input
     - 1
     - 657.12
   * - south
     - Metal2
     - ``ahb_hresp``
     - output
     - 1
     - 658.08
   * - south
     - Metal2
     - ``ahb_hreadyout``
     - output
     - 1
     - 659.04
   * - south
     - Metal2
     - ``ahb_hready``
     - input
     - 1
     - 660.00
   * - south
     - Metal2
     - ``ahb_hrdata[31:0]``
     - output
     - 32
     - 660.96 to 690.72

Positions are pin centres, measured along the edge from the south-west corner.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - layer
     - shapes
     - width (um)
     - centres x (um)
     - pitch (um)
     - y (um)
   * - VDD
     - TopMetal1
     - 29
     - 2.20
     - 70.56 to 1481.76
     - 50.40
     - 6.18 to 2386.56
   * - VDD
     - TopMetal1
     - 2
     - 5.00
     - 6.16 to 1504.40
     -
     - 6.18 to 2386.56
   * - VSS
     - TopMetal1
     - 29
     - 2.20
     - 45.36 to 1456.56
     - 50.40
     - 6.18 to 2386.56
   * - VSS
     - TopMetal1
     - 2
     - 5.00
     - 13.16 to 1497.40
     -
     - 13.18 to 2379.56

Signal pins are 0.20 um wide and reach 0.72 um into the outline. On the west edge they lie on Metal3, on the north and south edges
on Metal2. No pin is on the east edge, which is the back of the SRAM column.

Supply and power grid
---------------------

The supply pins are the TopMetal1 straps of the block's grid, VDD and VSS alternating every
25.2 um, each net at a pitch of 50.4 um. Each net also has the two vertical sides of the 5 um
ring at its pins. The straps run over the whole height of the block, from y = 6.18 to 2,386.56
um, and the chip connects to them from TopMetal2 through TopVia2.

The static IR drop of the sign-off is 0.11% of the supply (1.35 mV under revision 0.1.3, 1.38 mV
under 0.1.4) at the typical corner's power of 153.7 and 156.1 mW on the bench workload, with
each net fed over every TopMetal1 pin along its whole length. The feed from the chip's straps
was analysed on the release 1.0 and 1.1 database (run record Supply feed from the chip's
straps), whose TopMetal1 straps are those above. Fed there only where horizontal TopMetal2
straps of the chip, 2.2 um wide, cross the block's straps, and with a contact of negligible
resistance at each crossing, the drop stays within 3% of 1.2 V up to a chip strap pitch of 2,000
um at every offset of the chip's grid that was run. With a single TopVia2 cut at each crossing
the limit holds up to 1,600 um. These figures are the block's own drop, which adds to the drop
in the chip's grid up to the crossings, so the chip must keep its pitch well below these values
to leave itself a share of the limit. Chip straps parallel to the block's straps feed it only
where they lie over a strap of the same net, so they must be placed on the block's strap
positions (VDD at x = 70.56 + 50.4 k um, VSS 25.2 um to the west of each).

.. list-table:: Worst static drop with only the chip's crossings as the feed, at the worst offset run, release 1.0 and 1.1 database
   :header-rows: 1

   * - chip strap pitch (um)
     - VDD (mV)
     - VSS (mV)
     - worst (% of 1.2 V)
   * - 50
     - 0.85
     - 1.10
     - 0.09
   * - 100
     - 0.87
     - 1.13
     - 0.09
   * - 200
     - 0.99
     - 1.26
     - 0.11
   * - 400
     - 1.45
     - 1.80
     - 0.15
   * - 800
     - 4.35
     - 4.30
     - 0.36
   * - 1,600
     - 21.47
     - 21.23
     - 1.79
   * - 2,000
     - 33.07
     - 32.59
     - 2.76
   * - 2,400
     - 36.20
     - 35.68
     - 3.02

Keep-outs and layers
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - over the block
   * - Metal1 to Metal5
     - obstructed over the whole outline
   * - TopMetal1
     - the block's supply straps only, given as pins. The gaps between the straps hold nothing
       of the block and carry no obstruction, so chip wiring there must keep the layer's
       spacing to the straps.
   * - TopMetal2
     - free for the chip

Signal pins are reached from outside the outline on their own layer, so the chip must leave
routing room in front of the west, north and south edges.

Clocks
------

``clk`` enters near the middle of the west edge, ``hclk`` among the AHB-Lite pins on the south
edge. The table gives the arrival of the rising edge at the sinks under each standard-cell
Liberty revision (Views and corners), in functional mode with the derates of the constraints
(0.95 early, 1.05 late). The sinks are the 8,740 register clock pins and the ten SRAM clock pins
on ``clk`` and the 161 register clock pins on ``hclk``. Earliest is the earliest early arrival,
latest the latest late arrival, and the mean is taken over each sink's midpoint between early
and late. The clock ports are driven as in the constraints (``sg13g2_buf_4``). The SRAM pins are
timed with the kit's Liberty views RM_IHPSG13_1P_256x64_c2_bm_bist, 1P_512x64, 1P_64x64,
2P_256x32 and 2P_512x32 at slow_1p08V_125C and at fast_1p32V_m55C.

.. list-table:: Clock arrival at the sinks (ns)
   :header-rows: 1

   * - clock
     - corner
     - revision
     - earliest
     - mean
     - latest
     - skew
   * - ``clk``
     - slow
     - 0.1.3
     - 1.556
     - 1.799
     - 2.008
     - 0.453
   * - ``clk``
     - slow
     - 0.1.4
     - 1.537
     - 1.798
     - 2.030
     - 0.492
   * - ``clk``
     - fast
     - 0.1.3
     - 0.692
     - 0.786
     - 0.887
     - 0.194
   * - ``clk``
     - fast
     - 0.1.4
     - 0.680
     - 0.786
     - 0.902
     - 0.222
   * - ``hclk``
     - slow
     - 0.1.3
     - 1.007
     - 1.096
     - 1.345
     - 0.339
   * - ``hclk``
     - slow
     - 0.1.4
     - 0.999
     - 1.095
     - 1.353
     - 0.354
   * - ``hclk``
     - fast
     - 0.1.3
     - 0.433
     - 0.489
     - 0.615
     - 0.182
   * - ``hclk``
     - fast
     - 0.1.4
     - 0.427
     - 0.488
     - 0.620
     - 0.193

The means under the two revisions are within 1 ps of each other, and under 0.1.4 the arrivals
spread by up to 39 ps more. The ten SRAM clock pins lie inside the register spread (1.615 to
1.974 ns at the slow corner under 0.1.3, 1.591 to 1.993 ns under 0.1.4). Without a driving cell
at the port, as in the Liberty models, every arrival is earlier by about 0.1 ns on ``clk`` and
0.3 ns on ``hclk`` at the slow corner (mean 1.700 and 0.796 ns under 0.1.3), and by 0.04 ns and
0.08 ns at the fast corner, under either revision. The models carry the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` on their clock pins, taken without the
derates. In the 0.1.3 set these are 1.538 and 1.813 ns on ``clk`` and 0.760 and 0.982 ns on
``hclk`` at the slow corner, and 0.692 and 0.808 ns and 0.372 and 0.502 ns at the fast corner.
In the 0.1.4 set they are 1.521 and 1.831 ns and 0.752 and 0.988 ns at the slow corner, and
0.681 and 0.821 ns and 0.367 and 0.507 ns at the fast corner (estimates).

The port budgets count from the mean arrival. The registers of the channelizer and the timing
block that launch ``smp_*`` and ``stb_*`` must therefore be clocked at the block's mean
``clk`` arrival, 1.80 ns after the edge at the block's pin at the slow corner and 0.79 ns at the
fast corner, and the AHB-Lite fabric at the mean ``hclk`` arrival. An offset between the chip's
clock at those registers and the block's mean arrival comes off the budgets below.

Port budgets
------------

The block is signed off with these budgets (``constraints/upa.sdc``), counted from the mean
clock arrival of the port's clock at the block's registers. An input budget is the latest
arrival at the pin, an output budget the time that the receiver needs before its next clock
edge. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - clock
     - latest (ns)
     - earliest (ns)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - ``clk``
     - 3.5 after the edge
     - 0.0
   * - ``stb_symbol``, ``stb_frame``
     - ``clk``
     - 4.3 after the edge
     - 0.0
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``
     - ``hclk``
     - 9.0 after the edge
     - 0.0
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - ``hclk``
     - 9.0 before the next edge
     - 0.0
   * - ``rst_n``
     - none
     - 8.0 from the pin to the registers
     -
   * - ``hresetn``
     - ``hclk``
     - 9.0 after the edge
     - 0.0
   * - ``scan_in_*``, ``scan_out_*``
     - of the chain
     - 0.0, and bounded at 8.0; tied and unread in the application
     - 0.0

The ``hresetn`` budget is checked as recovery and removal at every ``hclk`` register that it
clears, and as setup and hold at the two registers that sample it.

``test_mode`` and ``scan_en`` are held low in the application and have no budget. In scan
shift mode both clock ports carry 25 MHz, the scan ports have 16.0 ns on the clock of their
chain, and every functional port is bounded at 8.0 ns. The setup uncertainty is 0.26 ns on
``clk`` and 0.6 ns on ``hclk``, the hold uncertainty 0.05 ns on both. ``upa_func.sdc`` and
``upa_shift.sdc`` hold all of it for the block's netlist.

Resets
------

``rst_n`` can fall and rise at any time. Two-flop synchronizers sample it as data on ``clk`` and
``hclk``, so it clears and releases the core and both sides of the link on clock edges, and
``clk`` must run while it is low. ``hresetn`` is asserted asynchronously and must be released in
step with ``hclk``, as AMBA requires, within the AHB-Lite input budget (Port budgets). It clears
the AHB-Lite slave, the interrupt status and enable directly and the link through synchronizers.
Either reset must be held low for at least 40 ns (two ``hclk`` cycles). The specification
(Kakinada-UPA specification, Clocks and resets and Resets) gives the full behaviour.

.. list-table:: One reset alone
   :header-rows: 1

   * - reset
     - core (``clk``)
     - fabric (``hclk``)
   * - ``rst_n``
     - pipeline emptied, frame in progress lost, core registers at reset values, ``ENABLE``
       clear
     - accesses that need the core get ERROR until ``CORE_READY`` is 1 again; interrupt status
       and enable kept
   * - ``hresetn``
     - frames continue; an access that the core has already taken completes and its response is
       dropped, and frame-done events in the meantime are not reported
     - slave, interrupt status and enable at reset values

No reset raises an interrupt, and memory contents survive both.

Test
----

The block has full scan with ten chains. Chain *n* runs from ``scan_in_n`` to ``scan_out_n``,
and no chain mixes the two clocks.

.. list-table:: Scan chains of the final netlist
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 8
     - ``clk``
     - 971 or 972 (8,740 flops in all)
   * - 9
     - ``hclk``
     - 161

For shift, ``test_mode`` and ``scan_en`` are held high and both clock ports carry the 25 MHz
shift clock. ``scan_en`` selects the scan inputs of the flops and enables every clock gate.
``test_mode`` bypasses both reset synchronizers, so that the tester drives every clear straight
from ``rst_n`` and ``hresetn``, and holds the SRAM enables off, so that neither scan capture nor
shift disturbs the arrays. In the application the chip ties ``test_mode``, ``scan_en`` and
every ``scan_in_*`` to constants and leaves the ``scan_out_*`` unconnected.

The SRAMs are not reachable from the ports for test. The SRAM wrappers tie their BIST and
unused pins as follows, so the arrays are covered neither by scan nor by a BIST of the chip.

.. list-table:: SRAM tie-offs
   :header-rows: 1

   * - SRAMs
     - pins
     - tied to
   * - all
     - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
       ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
   * - all
     - ``A_DLY`` (and ``B_DLY`` on two-port macros)
     - 1
   * - two-port (read on A, write on B)
     - ``A_WEN``, ``A_DIN``, ``A_BM``, ``B_REN``
     - 0
   * - two-port
     - ``B_BM``
     - all ones; ``B_DOUT`` unused

Views and corners
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - block view
     - SRAM timing inside the view
   * - setup
     - slow, 1.08 V, 125 C
     - ``upa_slow_1p08V_125C.lib``, or ``upa.v`` with ``upa_slow.spef``
     - RM_IHPSG13_*_c2_bm_bist_slow_1p08V_125C
   * - hold
     - fast, 1.32 V, -40 C
     - ``upa_fast_1p32V_m40C.lib``, or ``upa.v`` with ``upa_fast.spef``
     - RM_IHPSG13_*_c2_bm_bist_fast_1p32V_m55C
   * - typical
     - 1.20 V, 25 C
     - none
     -

The kit has no SRAM view at -40 C, so the fast view pairs the standard cells at -40 C with the
SRAMs at -55 C. The views are written in functional mode (``test_mode`` and ``scan_en`` low)
and in scan shift mode (both high), each corner and mode in a session of its own, from the
constraints without the ports' driving cells.

The block is timed with either standard-cell Liberty revision: the flow's copy
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3) or the kit's ``libs.ref`` (revision
0.1.4), whose capacitance ranges make the timer take the upper bound of each input pin's
capacitance on late paths and the lower bound on early ones. The database of the kit-library
ECO (``make eco-kitlib``) passes the sign-off under both, ``--release`` included, and ``make
views`` builds a model set for each. The chip reads the set that matches the Liberty it times
its own cells with:

.. list-table::
   :header-rows: 1

   * - chip's standard-cell Liberty
     - model set
     - built by
   * - flow's copy, revision 0.1.3
     - ``build/flow/views``
     - ``make views views-compare FLOW_VARIANT=kitlib``
   * - kit's ``libs.ref``, revision 0.1.4
     - ``build/flow/views_kitlib``
     - ``make views views-compare FLOW_VARIANT=kitlib UPA_STDCELL_LIB_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib VIEWS_DIR=build/flow/views_kitlib``

.. list-table:: Worst slack (ns) of the kit-library ECO's database by standard-cell Liberty revision, from the sign-off
   :header-rows: 1

   * - mode
     - corner
     - check
     - 0.1.3
     - 0.1.4
   * - functional
     - slow
     - setup
     - +0.135
     - +0.102
   * - functional
     - slow
     - hold
     - +0.183
     - +0.162
   * - functional
     - typical
     - hold
     - +0.111
     - +0.096
   * - functional
     - fast
     - setup
     - +3.544
     - +3.517
   * - functional
     - fast
     - hold
     - +0.069
     - +0.051
   * - scan shift
     - slow
     - setup
     - +2.024
     - +1.998
   * - scan shift
     - slow
     - hold
     - +0.330
     - +0.285
   * - scan shift
     - fast
     - setup
     - +5.470
     - +5.389
   * - scan shift
     - fast
     - hold
     - +0.094
     - +0.066

The clock arrival at the sinks under each revision, from the ``insertion_delay.txt`` of its model
set, is given in Clocks.

Timing models
~~~~~~~~~~~~~

Each corner and mode has a model and an early model, and the chip reads both for the corner:

.. code-block:: tcl

   read_liberty -corner slow upa_slow_1p08V_125C.lib
   read_liberty -corner slow -min upa_slow_1p08V_125C_early.lib

.. list-table::
   :header-rows: 1

   * - chip timing
     - models
   * - functional setup and hold, slow corner
     - ``upa_slow_1p08V_125C.lib`` with ``upa_slow_1p08V_125C_early.lib``
   * - functional hold, fast corner
     - ``upa_fast_1p32V_m40C.lib`` with ``upa_fast_1p32V_m40C_early.lib``
   * - scan shift at 25 MHz, slow corner
     - ``upa_shift_slow_1p08V_125C.lib`` with ``upa_shift_slow_1p08V_125C_early.lib``
   * - scan shift at 25 MHz, fast corner
     - ``upa_shift_fast_1p32V_m40C.lib`` with ``upa_shift_fast_1p32V_m40C_early.lib``

The functional models hold ``test_mode`` and ``scan_en`` low and the shift models hold them
high, so neither pin has an arc. The models are valid only as they were compared:

* clocks propagated to ``clk`` and ``hclk`` (with ideal clocks the timer takes the model's
  clock tree path off every clock-to-output);
* ``set_timing_derate -early 0.95 -late 1.05`` on cell and net delays, without ``-cell_check``,
  because the setup and hold constraints already carry the block's derates and the delay tables
  do not;
* ``rst_n`` bounded by ``set_max_delay 8.0 -ignore_clock_latency`` from the pin, with no hold
  check. Its arcs hold the delay from the pin plus the setup time without the clock latency, so
  they mean nothing under a setup check against the clock. ``hresetn`` has the AHB-Lite budget
  in the functional models, with setup, hold, recovery and removal arcs against ``hclk``, and
  is bounded like ``rst_n`` in the shift models. The functional
  models' scan inputs and outputs, and the shift models' functional ports, are likewise only
  bounded at 8.0 ns, from the pin or to it, with the clock latency counted.

Every arc carries the difference to flat timing of the routed block that ``make views``
measured, with the SDC's drivers (``sg13g2_buf_4``) and with ideal port edges, the larger of the
two, plus the guard below. Where the driver makes an input's difference larger, its setup or
hold constraint is instead a table on the pin's slew, with the ideal edge's difference at 0 ns
and the driver's at the slew that the driver gives on the pin's capacitance. The chip's slack
on the block's ports is therefore the flat slack less the guard and less the remaining
differences, at 20 fF on the outputs.

.. list-table:: Guard by port group
   :header-rows: 1

   * - ports
     - guard (ns)
   * - ``smp_i``, ``smp_q``, ``smp_valid``
     - 0.005
   * - ``stb_symbol``, ``stb_frame``
     - 0.005
   * - AHB-Lite inputs
     - 0.005
   * - AHB-Lite outputs
     - 0.005
   * - ``irq``
     - 0.005
   * - ``scan_in_*``
     - 0.005
   * - ``scan_out_*``
     - 0.005
   * - ``rst_n``
     - 0.005
   * - ``hresetn``
     - 0.005

.. list-table:: Model less flat slack (ns), largest pessimism left on any arc, either port drive
   :header-rows: 1

   * - ports
     - slow, func
     - slow, shift
     - fast, func
     - fast, shift
   * - samples
     - 0.026
     - 0.026
     - 0.011
     - 0.011
   * - strobes
     - 0.012
     - 0.012
     - 0.009
     - 0.009
   * - AHB-Lite inputs
     - 0.029
     - 0.029
     - 0.020
     - 0.020
   * - AHB-Lite outputs
     - 0.037
     - 0.037
     - 0.018
     - 0.018
   * - ``irq``
     - 0.037
     - 0.037
     - 0.018
     - 0.018
   * - scan inputs
     - 0.057
     - 0.057
     - 0.023
     - 0.023
   * - scan outputs
     - 0.036
     - 0.037
     - 0.018
     - 0.018
   * - ``rst_n``
     - 0.005
     - 0.005
     - 0.007
     - 0.007
   * - ``hresetn``
     - 0.029
     - 0.005
     - 0.016
     - 0.007

The table is of the 0.1.3 set (``build/flow/views``), and the figures of the 0.1.4 set differ
from it by at most 0.004 ns. No arc of either set is optimistic, and every arc is pessimistic by
at least the guard. In every corner and mode the largest difference is on ``scan_in_9`` with the
port's driver. Between the two slews of an input table the constraint is interpolated, and
beyond the driver's slew it is extrapolated. The output tables keep the slope of a lumped load,
so at loads other than 20 fF the clock-to-output can differ from flat timing by more than this
table shows. For sign-off the chip should still time the block's netlist with its SPEF and
``upa_func.sdc`` or ``upa_shift.sdc``.
