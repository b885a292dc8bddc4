Clock power by part
===================

The sign-off command gives the clock tree's power as one figure, 69.9 mW of
143.0 mW on the routed layout of 69cf977 with the ECO of 9e47940 (run record
ECO with strong buffers and unrouted changes), at the typical corner with the
workload's activity. The run record Clean run of make signoff gave 74.5 of
147.5 mW on an earlier layout. To see where it goes, ``scripts/clock_power.py``
walks both clocks from their ports through buffers, inverters and clock gates
in the routed database, sorts each cell into a part of the tree, and adds up
the sign-off command's per-instance power table for each part::

    openroad -python -no_splash -exit scripts/clock_power.py \
      --odb <routed database> --power <sign-off per-instance power table> \
      --activity <activity file of that power run> \
      --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

The cells of the tree add up to 69.94 mW, which is the sign-off command's
clock figure to the last digit, so no cell of the tree is missed or counted
twice.

.. list-table:: Power by part, 69cf977 layout with the ECO of 9e47940, typical corner
   :header-rows: 1

   * - clock
     - part
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - clk
     - trunk (``clk_root`` to ``clk_tap_*``)
     - 35
     - 0.59
     - 0.34
     - 0.93
   * - clk
     - builder's buffers (``clkbuf_*``)
     - 1,127
     - 18.93
     - 11.64
     - 30.57
   * - clk
     - builder's dummy loads (``clkload*``)
     - 550
     - 2.07
     - 0.00
     - 2.07
   * - clk
     - clock gates and their copies
     - 3,909
     - 12.80
     - 2.77
     - 15.58
   * - clk
     - pads (``clk_pad*``)
     - 2,072
     - 17.29
     - 2.84
     - 20.13
   * - hclk
     - builder's buffers and dummy loads
     - 57
     - 0.40
     - 0.27
     - 0.67
   * - both
     - tree
     - 7,750
     - 52.07
     - 17.86
     - 69.94
   * - clk
     - registers, whole cells
     - 7,761
     - 30.65
     - 2.79
     - 33.45
   * - clk
     - SRAMs, whole macros
     - 8
     - 22.25
     - 0.10
     - 22.34
   * - hclk
     - registers, whole cells
     - 158
     - 0.30
     - 0.00
     - 0.30

Leakage is below 0.01 mW in every row. The pads cost 20.1 mW, more than
the gate copies, and the builder's buffers 30.6 mW. Each pad is an
``sg13g2_buf_8`` in front of a gate, a buffer or an SRAM pin, so it switches
at the full clock rate, and 2,072 of them were put in to lift early branches
by about 0.1 ns each.

The table can separate only what the sign-off command's power table holds,
one row per cell. A cell's switching power is that of the net it drives, so
the clock pins' capacitance of the registers and SRAMs is counted in the
switching power of the buffer, pad or gate that drives them, and cannot be
told apart from the wire's. A register's internal power is its clock pin's
and its data's together. The script estimates the clock pin's share from
Liberty: the energy of a rise and a fall at each cell's ``CLK`` pin at a 0.1 ns
slew, averaged over the states that Liberty lists, times the pin's own toggle
rate in the activity file. That comes to 10.75 mW of the 30.65 mW for the
registers of ``clk`` and 0.16 of 0.30 mW for ``hclk``. It is an estimate, since
the sign-off command weighs the states by their probabilities. An SRAM's
internal power is its clock, its reads and its writes together and is not
split.

The script stops with exit 1 if a cell of the tree has no row in the power
table or a register has no ``CLK`` energy or toggle rate. Given the first
100,000 rows of the table, it stopped with ``2 instances of the clock network
have no power row``, and given a table whose header named the first column
``name``, with ``unexpected header``.
