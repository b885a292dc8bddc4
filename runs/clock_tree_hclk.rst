hclk leaves, SRAM pin buffers and pad slack
===========================================

The sign-off of the 69cf977 layout with the ECO of 9e47940 (run record ECO
with strong buffers and unrouted changes) failed one clock pin on slew at the
typical corner::

    slew/func/typ_1p20V_25C  fail  184.02 ps (at most 150), u_ahb/ahb_hrdata[27]$_DFFE_PP_/CLK; 1 of 7919 pins over

The builder's log of that run shows the cause. The ``hclk`` net has 158
sinks, and the builder clusters registers only on larger nets
(``clk_tap_rib_2_0_regs``, 160 sinks, has no leaf buffers either, and
``clk_tap_rib_2_1_regs``, 360 sinks, has 56). Below that it hangs the registers
straight on the end points of its H-tree, five to a point, and assigns them by
count rather than by distance::

    [INFO CTS-0010]  Clock net "hclk" has 158 sinks.
    [INFO CTS-0099]  Sinks 160
    [INFO CTS-0100]  Leaf buffers 0

``ahb_hrdata[27]`` was already 450 um from ``clkbuf_5_27__f_hclk`` in the
database after the tree, so routing did not cause it.

``flow/clock_trunk.tcl`` now splits the ``hclk`` registers into leaves of at
most eight within 80 um (half perimeter), with the same bisection as the gate
copies, and places an ``sg13g2_buf_8`` in the middle of each. The builder sees
37 sinks and builds its H-tree above the leaf buffers.

The slew estimate described below also showed the two clock pins of the
modem table SRAM at 470 and 416 ps after global routing. ``flow/clock_balance.tcl`` had hung them on
the nearest free leaf, 511 and 521 um away. Each SRAM pin now gets a buffer of
its own on the pin, and the buffer's input goes on the nearest net of the
builder's trees with room, at any level (58 and 68 um for the modem table).
On a leaf, the extra stage had raised the latest arrival of the first
balancing round from 2.139 to 2.204 ns, which an earlier attempt showed before
it was stopped.

Finally, the pads now bring each branch up to 0.1 ns below the latest
register rather than up to it (``UPA_CTS_PAD_SLACK``), which saves 483 of the
2,072 pads.

Every trial started from the placed database of the 69cf977 run and ran the
clock tree and global route with 2 threads. The clock figures are from
``make check-clock CHECK_STAGE=4_cts`` (slow corner, derates, placement
parasitics with the clock nets at Metal4's values). The slews are those that
OpenSTA gives at the register and SRAM clock pins with the typical-corner
Liberty and parasitics estimated from the global route, read in a session of
its own. The base column is that run's own logs and databases.

.. list-table:: Trials on the placed database of 69cf977, 4 registers a gate copy
   :header-rows: 1

   * - figure
     - base
     - hclk leaves
     - and SRAM buffers
     - and pad slack 0.15 ns
     - and pad slack 0.1 ns
   * - pads
     - 2,072
     - 2,072
     - 2,080
     - 1,601
     - 1,589
   * - ``clk`` insertion delay (ns)
     - 2.168
     - 2.168
     - 2.168
     - 2.005
     - 2.066
   * - ``clk`` skew (ns)
     - 0.565
     - 0.565
     - 0.472
     - 0.468
     - 0.447
   * - ``hclk`` latest and skew (ns)
     - 1.103, 0.204
     - 1.105, 0.201
     - 1.105, 0.201
     - 1.105, 0.201
     - 1.105, 0.201
   * - worst ``hclk`` clock pin, typical (ps)
     - 107.7 (``ahb_hrdata[27]``)
     - 33.4
     - 32.2
     - 33.1
     - 31.2
   * - worst register clock pin of ``clk``, typical (ps)
     - 108.1
     - 136.0
     - 108.1
     - 108.4
     - 108.1
   * - modem table ``A_CLK``, ``B_CLK``, typical (ps)
     - 470.2, 415.6
     - 433.8, 346.6
     - below 106
     - below 107
     - 25.4, 25.5
   * - global route wire length (um)
     - 5,318,481
     - 5,298,782
     - 5,289,458
     - 5,277,988
     - 5,270,572
   * - global route usage, extra iterations
     - 26.70%, 11
     - 26.59%, 10
     - 26.61%, 11
     - 26.59%, 10
     - 26.46%, 10
   * - setup WNS / TNS after global route (ns)
     - -0.067 / -0.071
     - -0.282 / -0.503
     - -0.318 / -0.722
     - -0.017 / -0.049
     - -0.157 / -0.295
   * - hold WNS after global route (ns)
     - +0.058
     - +0.082
     - +0.101
     - +0.101
     - +0.101

The last column is the committed setting. Lines from its logs::

    clock trunk: 17 stations 400 um apart, 5 channels, 3909 gates after 3781 clones, 37 hclk leaves, 18 nets for the builder
    clock balance: u_modem_acc/u_table_ram/gen_512x32.u_macro/A_CLK on clknet_4_6__leaf_clk_tap_rib_1_1, 68 um from its driver
    clock balance: round 1, registers from 0.889 to 2.139 ns, 690 pad buffers
    clock balance: round 2, registers from 1.829 to 2.117 ns, 837 pad buffers
    clock balance: round 3, registers from 1.879 to 2.117 ns, 62 pad buffers
    ok   insertion delay 2.066 ns, limit 2.700 ns
    ok   skew 0.447 ns, limit 0.600 ns
    [INFO GRT-0018] Total wirelength: 5270572 um

Every global route ended with no overflow. The setup misses after global
route are in ``clk`` (``u_fft/u_twiddle3/low_zero[1]``,
``u_fft/u_stage2/gen_output.u_rotate/out_re[9]`` and the enable of
``u_fft/u_first_entry_gate``) and move from trial to trial by a few tenths of
a nanosecond, and none of them ends at an ``hclk`` register or an SRAM. The
``clk`` skew fell with the SRAM buffers, as the base's earliest register,
``u_regs/symbol_error_flag`` at 1.604 ns, came up above 1.697 ns. The reason
was not traced.

Copies of up to eight registers
-------------------------------

Gate copies of up to eight registers within 45 um were tried with the hclk
leaves and the SRAM pins on leaves as before, once with the pads as before
and once with a pad slack of 0.15 ns.

.. list-table:: Gate copies of four and of eight
   :header-rows: 1

   * - figure
     - 4 (hclk leaves)
     - 8, pad slack 0
     - 8, pad slack 0.15 ns
   * - gates after cloning
     - 3,909
     - 2,982
     - 2,982
   * - enable buffers from ``repair_design``
     - 1,394 in 183 nets
     - 1,046 in 171 nets
     - 1,046 in 171 nets
   * - pads
     - 2,072
     - 2,480
     - 1,808
   * - ``clk`` insertion delay, skew (ns)
     - 2.168, 0.565
     - 2.219, 0.508
     - 2.074, 0.553
   * - register clock pins over 150 ps, typical
     - 0
     - 479 (worst 172.1 ps)
     - 480 (worst 172.4 ps)
   * - global route wire length (um)
     - 5,298,782
     - 5,226,336
     - 5,189,817
   * - setup WNS / TNS after global route (ns)
     - -0.282 / -0.503
     - -0.446 / -2.840
     - -0.256 / -0.396

Insertion delay and skew stay within target, and the enables' buffers and
the wire length go down, but the copies are not taken. The kit's clock gates
(``sg13g2_slgcp_1``, ``sg13g2_lgcp_1``) come in one drive strength only, and a
copy with seven registers over 42 um (``u_fft/u_stage7/u_slot_gate/u_cell_43``)
gives them a clock slew of 172 ps at the typical corner, against the limit of
150 ps. Under placement parasitics the worst was still 149.5 ps (pad slack
0.15 ns), so only the global route shows it. More pads are needed with eight a
copy, since the later gated registers set a later target.

What was not checked
--------------------

No trial was routed in detail or taken through the sign-off command, so the
figures above are estimates, and the sign-off command decides on the final
database. The estimate does not reproduce the sign-off figure for the failing
pin: on the base run's global route it gives 107.7 ps for
``ahb_hrdata[27]``, where the sign-off command reported 184.02 ps on the routed
and extracted layout. It comes close on the SRAM pins (415.6 ps for ``B_CLK``,
against 0.417 ns in the sign-off command's slew report at the typical
corner). The inputs of the ``hclk`` builder's upper buffers
(``clkbuf_0_hclk``, ``clkbuf_2_*_hclk``) are at 390 to 490 ps in the base run
and in every trial. They are not register clock pins and were left as they
are. The shift mode and the fast corner were not timed here.
