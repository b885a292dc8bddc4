First synthesis and the transform word
======================================

The whole RTL was synthesized by the flow (``make synth``, Yosys with the
area-oriented ABC script, hierarchy kept, ``REMOVE_ABC_BUFFERS``) at
``FFT_WIDTH`` 14 and, in a copy of the RTL with regenerated tables, at 13.
Both runs used commit 26bf27f with only the package changed.

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - cells
     - of which buffers and ties
     - flops
     - clock gates
     - cell and macro area (um2)
   * - 14
     - 80,259
     - 4,668
     - 8,234
     - 128
     - 1,874,160
   * - 13
     - 73,468
     - 4,213
     - 7,865
     - 128
     - 1,794,034

The eight SRAMs take 820,808 um2 of that area, so standard cells take about
1.05 mm2 at width 14 and 0.97 mm2 at width 13, against the plan's 0.73 mm2.
The transform is the largest unit. Its flop delays of 64 down to 1 hold 127
samples (3,302 flops at width 13), and its three twiddle multipliers and
three W8 rotations make up most of the rest.

``FFT_WIDTH`` is set to 13, the allowed value nearest the planned 33,000
cells. The count is still more than twice the estimate, and below the
1.5 x 66,000 that the size check allows. The bench passes bit-exact at width
13 with every case regenerated. No logic was added or removed to move the
count.
