Clock insertion delay of the ECO'd layout
=========================================

The chip top balances the channelizer and the timing block against the block's own ``clk``
tree, and the port budgets count from the mean clock arrival at the block's registers, so the
hand-off carries the measured arrivals. ``scripts/insertion_delay.tcl`` measures them on the
routed database of the run record ECO with strong buffers and unrouted changes (layout of
69cf977, ECO of 9e47940, variant ``base_eco``). ``make views FLOW_VARIANT=base_eco`` runs it
once for each corner and port drive, each in a session of its own with only that corner's
Liberty loaded, and writes ``insertion_delay.txt`` into the views.

The sessions read the final extraction with its capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, as the ECO rounds and the sign-off do. Apart from the header, that
file equals the sign-off's own extraction at each corner. The constraints are the committed
ones in functional mode with propagated clocks and the derates (0.95 early, 1.05 late). The
sinks are every register clock pin and the SRAMs' clock pins. Clock gate pins are nodes of the
tree and are not counted. The SRAM pins are timed with the kit's views
RM_IHPSG13_{1P_256x64,1P_512x64,1P_64x64,2P_256x32,2P_512x32}_c2_bm_bist at slow_1p08V_125C
and fast_1p32V_m55C.

::

    clock  corner sinks          count  earliest    mean  latest    skew
    clk    slow   all             7771     1.684   1.949   2.227   0.543
    clk    slow   registers       7761     1.684   1.949   2.175   0.491
    clk    slow   SRAM pins         10     1.732   1.930   2.227   0.495
    hclk   slow   all              158     0.888   1.084   1.376   0.488
    clk earliest at u_fft/u_stage2/gen_output.u_rotate/second[1]$_DFF_P_/CLK, latest at u_modem_acc/u_table_ram/gen_512x32.u_macro/B_CLK

    clk    fast   all             7771     0.745   0.852   1.043   0.298
    clk    fast   SRAM pins         10     0.764   0.864   1.043   0.279
    hclk   fast   all              158     0.386   0.503   0.668   0.282

The mean over the registers agrees with the mean clock arrival that the sign-off reports for
the same database, and the slow corner meets the clock tree targets of the clocking document
(Clocking) over registers and SRAM pins together.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - this measurement
     - target
   * - ``clk`` mean arrival, slow
     - 1.949 ns
     - 1.949 ns
     -
   * - ``clk`` mean arrival, fast
     - 0.852 ns
     - 0.852 ns
     -
   * - ``hclk`` mean arrival, slow and fast
     - 1.084, 0.503 ns
     - 1.084, 0.503 ns
     -
   * - ``clk`` latest late arrival, slow
     -
     - 2.227 ns (modem table ``B_CLK``)
     - 2.7 ns
   * - ``clk`` skew, slow
     -
     - 0.543 ns
     - 0.6 ns

The latest sink is now an SRAM pin, 52 ps behind the latest register, which leaves 57 ps of
the skew target. With no driving cell at the clock ports, as in the Liberty views, every
arrival comes earlier: the ``clk`` mean by 0.097 ns at the slow corner (1.852 ns) and 0.036 ns
at the fast one, the ``hclk`` mean by 0.259 and 0.074 ns. The difference is the delay of the
``sg13g2_buf_4`` that the constraints put in front of each clock port, into the net from the
port to the root of the tree.

The 7,761 registers on ``clk`` and 158 on ``hclk`` are the 7,919 scan flops that the chains of
the final netlist hold. The typical corner and the scan shift mode were not measured.
