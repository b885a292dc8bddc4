Floorplan
=========

The block is a rectangle 1.6 times as tall as it is wide. The eight SRAMs stand in one column
along the east edge of the core, north to south in pipeline order, and the standard cells fill
the strip west of the column and the channels between the macros. The sample and strobe pins are
on the west edge beside the front end, the clock at the middle of that edge, the AHB-Lite port on
the south edge beside the host interface, and the test pins on the north edge. The flow builds
all of it from the netlist by query, in the scripts named below.

Core size
---------

The outline was sized once, at RTL freeze (commit 1c383b2), from that commit's synthesized
netlist, so that cells and macros fill 54% of the core, and is fixed since then as
``CORE_AREA`` and ``DIE_AREA`` in ``flow/config.mk``. Two corrections make the netlist's area
that of the placed design:

* every flop counts at the area of its scan twin (``sg13g2_dfrbpq_1`` at 49.0 um\ :sup:`2`
  becomes ``sg13g2_sdfrbpq_1`` at 63.5 um\ :sup:`2`), because the scan flops are put in
  after the floorplan;
* the buffers that ABC added are left out, because the floorplan step removes them.

With *A* the sum of both areas, the core width is sqrt(*A* / 0.54 / 1.6) and the height 1.6
times the width. The width is rounded to the 0.48 um site and the height to the 3.78 um row.
The die adds a margin of 20.16 um on every side, which holds the supply ring and is a whole
number of tracks in both directions. ``flow/core_area.tcl`` still computes both figures when
the floorplan starts and prints them in the floorplan log beside the fill of the frozen core,
so that a later netlist shows how far it has moved from the outline.

.. list-table:: Core size
   :header-rows: 1

   * - netlist
     - flops
     - cells at scan area
     - macros
     - core
   * - planned
     - 7,500
     - 0.73 mm\ :sup:`2`
     - 0.82 mm\ :sup:`2`
     - 1,340 x 2,143 um
   * - first synthesis, FFT_WIDTH 14
     - 8,234
     - 1.125 mm\ :sup:`2`
     - 0.82 mm\ :sup:`2`
     - 1,500.48 x 2,400.30 um
   * - FFT_WIDTH 13
     - 7,865
     - 1.045 mm\ :sup:`2`
     - 0.82 mm\ :sup:`2`
     - 1,469.28 x 2,351.16 um
   * - RTL freeze, 1c383b2
     - 7,866
     - 1.048 mm\ :sup:`2`
     - 0.82 mm\ :sup:`2`
     - 1,470.24 x 2,351.16 um

The frozen outline:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - size
   * - core
     - 1,470.24 x 2,351.16 um, 3,456,769 um\ :sup:`2`, from (20.16, 20.16) to (1,490.40, 2,371.32)
   * - die
     - 1,510.56 x 2,391.48 um, 3,612,474 um\ :sup:`2`
   * - cells at scan area and macros
     - 1,047,742 + 820,230 = 1,867,972 um\ :sup:`2`, 54.0% of the core

The netlist at freeze has 73,491 cells, of which about 4,050 are buffers, where about
33,000 were planned. Timing repair during placement adds about three points of utilization,
and the clock tree, its gate copies and the ECO rounds about eight more by the routed database.

Macro column
------------

The macros are found by their hierarchical names (``flow/macro_place.tcl``), whatever
separators and generate scopes the netlist keeps. Each is placed flush with the east edge of the
core. In orientation N a macro's pins lie along its south edge, so a macro whose pins face north
is placed FS. Two neighbours either face a common channel or stand back to back, only their
halos apart. A macro at the north edge of the core is flush with it.

.. list-table:: Macros, north to south
   :header-rows: 1

   * - instance
     - SRAM
     - size (um)
     - orientation
     - pins face
   * - ``u_frontend.u_window_ram``
     - 1P 256x64
     - 784.48 x 118.78
     - N
     - south
   * - ``u_fft.u_stage1.u_delay_ram`` (1024)
     - 1P 512x64
     - 784.48 x 191.34
     - N
     - south
   * - ``u_fft.u_stage2.u_delay_ram`` (512)
     - 1P 256x64
     - 784.48 x 118.78
     - FS
     - north
   * - ``u_fft.u_stage3.u_delay_ram`` (256)
     - 2P 256x32
     - 702.83 x 136.97
     - N
     - south
   * - ``u_fft.u_stage4.u_delay_ram`` (128)
     - 1P 64x64
     - 784.48 x 64.36
     - FS
     - north
   * - ``u_minislot_acc.u_bank0``
     - 1P 256x64
     - 784.48 x 118.78
     - N
     - south
   * - ``u_minislot_acc.u_bank1``
     - 1P 256x64
     - 784.48 x 118.78
     - FS
     - north
   * - ``u_modem_acc.u_table_ram``
     - 2P 512x32
     - 685.49 x 219.77
     - N
     - south

This gives five channels: below the window buffer, between delays 1024 and 512, between delays
256 and 128, between the two banks, and below the modem table. The first and last hold one
unit's interface, the other three two. The height that the macros (1,087.6 um) and the three
back-to-back gaps (20 um each) leave is split among the channels in proportion to the pin edges
that face each one, 8 in all. At FFT_WIDTH 13 that is 150 um per pin edge, so the single
channels are 150 um high and the shared ones 300 um.

Each macro has a halo of 10 um, in which the rows are cut. The SRAMs' own obstructions block
Metal1 to Metal4 over them, so only Metal5 routes across the column.

Pins
----

The flow settings name each side's ports as patterns (``UPA_PINS_WEST`` and the like in
``flow/config.mk``), and ``flow/pins.tcl`` turns them into pin regions before the pins are
placed. A port that no side names, or two sides name, stops the flow.

.. list-table:: Pin regions
   :header-rows: 1

   * - ports
     - edge
     - region
   * - ``smp_*``, ``stb_*``, ``rst_n``
     - west
     - the north quarter, ending 20 um below the corner
   * - ``clk``
     - west
     - 20 um either side of the middle
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``irq``
     - south
     - from 20 um to the west edge of the macro column
   * - ``test_mode``, ``scan_en``, ``scan_in_*``, ``scan_out_*``
     - north
     - from 20 um to the west edge of the macro column, because the window
       buffer at the north edge blocks Metal2 to Metal4 under the rest

Signal pins are on Metal3 on the west edge and on Metal2 on the north and south edges.

Power grid
----------

The grid (``flow/pdn.tcl``) uses Metal1, Metal5 and TopMetal1, and leaves TopMetal2 to the chip.

* The cell rails on Metal1 (0.44 um) join TopMetal1 straps directly. The straps are 2.2 um
  wide, VDD and VSS alternating every 25.2 um (each net at a pitch of 50.4 um), and they carry
  the block's supply pins.
* A ring of 5 um on Metal5 and TopMetal1 closes the grid 4.5 um outside the core.
* Over each SRAM, Metal5 straps 2.2 um wide at a pitch of 20.16 um cross the macro's Metal4
  supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and join the TopMetal1 straps above.
  ``VDD!`` and ``VDDARRAY!`` both go to VDD.

Metal5 has no straps over the standard cells. There they would block the via stacks from the
rails to TopMetal1 and take tracks from the only layer that crosses the macros. The static IR
drop has not been analyzed yet.

Checks
------

``make check-floorplan`` (``scripts/check_floorplan.py``, in OpenROAD's Python) holds the flow
settings and a placed database to the targets above: utilization, aspect, halos and cut rows,
macro order, orientation, channel in front of each pin edge and blocked layers, pin sides and
regions, signal and supply layers, and the scan chains (every flop on a chain, at most 1,000 flops
a chain, no chain mixing ``clk`` and ``hclk`` flops, no chain ending on a synchronizer's first
stage). It prints each check and exits with 1 on a miss. ``make ci-place`` runs the flow through global placement, checks constraints that match
nothing, unconstrained endpoints, macro legality, supply connections and the clock gates in the
flow, functional and shift modes, and then runs the same check on the placed database.
