Supply feed from the chip's straps
==================================

The block is supplied through its TopMetal1 straps, 2.2 um wide and 50.4 um apart for each
net, which run over the whole height from y = 6.18 to 2,386.56 um, and through the TopMetal1
sides of its ring. The sign-off feeds each net over every one of these 31 pin shapes along its
whole length and reports a static drop of 0.09% (1.087 mV on VSS, 0.834 mV on VDD). The chip's
TopMetal2 grid will touch the straps only where its own straps cross them, through TopVia2. This
record measures the drop with only those crossings as the feed, on the released database of the
clean run of 63d3d19 (``base_eco/6_final.odb``) with the per-instance power of that run's
sign-off (153.489 mW at the typical corner on the bench workload).

Method
------

``scripts/supply_feed.tcl`` runs in a fresh OpenROAD session for one net and a list of feed
cases. It reads the database, sets every layer's resistance from the kit's technology LEF
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef``), sets each instance's
power from ``instances.tsv`` (``total_w``), and for each case replaces the net's pins by the feed
areas and runs ``analyze_power_grid``. The worst drop is taken over every instance terminal of
the voltage file, against 1.2 V, the supply that the sign-off counts its percentage against
(``Supply voltage : 1.20e+00 V`` in its IR log, and 1.087 mV is its 0.0906%). Nothing is written
back to the database. ``scripts/supply_feed.py`` runs the cases, three sessions at a time, and
writes ``drop.tsv`` and ``summary.txt``::

    python3 scripts/supply_feed.py \
      --odb build/flow/results/ihp-sg13g2/upa/base_eco/6_final.odb \
      --power build/signoff/upa/power/instances.tsv \
      --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
      --out build/supply_feed --jobs 3

.. list-table:: Resistances from the kit's technology LEF
   :header-rows: 1

   * - layer
     - resistance
   * - Metal1
     - 0.135 ohm/sq
   * - Metal2 to Metal5
     - 0.103 ohm/sq
   * - TopMetal1
     - 0.021 ohm/sq
   * - TopMetal2
     - 0.0145 ohm/sq
   * - Cont
     - 22 ohm a cut
   * - Via1 to Via4
     - 20 ohm a cut
   * - TopVia1
     - 4.0 ohm a cut
   * - TopVia2
     - 2.2 ohm a cut

The routed database holds the flow's ``set_layer_rc`` values instead (for example 2.0 ohm for
Via1 to Via4), so they must be replaced, as the sign-off does.

The chip's straps of a net are modelled at a pitch *p* across the whole block, VDD centred at
y = offset + *k* *p* and VSS half a pitch further. A crossing is the overlap of a chip strap with
a block strap of the same net, 2.2 x 2.2 um for a 2.2 um chip strap. Each crossing gets a
TopMetal2 pad with the TopVia2 cuts that the kit's rules allow (0.9 um cuts at a 1.96 um pitch
with 0.5 um enclosure, so one cut in a 2.2 x 2.2 um crossing), and the pad is the voltage source.
With ideal cuts (resistance 1e-4 ohm) the source sits on the TopMetal1 node under the crossing.
With the kit's cuts it also carries 2.2 ohm a cut. Ideal cuts are the main result. The kit's cuts
show what the via between the two grids adds, which depends on how many cuts the chip puts at
each crossing.

The chip's strap width is taken as 2.2 um, the TopMetal2 strap width of the OpenROAD flow's own
SG13G2 grid (``$FLOW_HOME/platforms/ihp-sg13g2/pdn.tcl``) and close to the kit's minimum of
2.0 um. A narrow strap gives the smallest crossing, so the figures hold for wider straps too.
The chip can place the block at any position on its grid, so the offset is not known. Four
offsets are run at each pitch, at one, three, five and seven eighths of the pitch. From 1,600 um
on, a net can have a single chip strap over the block, and two edge offsets are added: a strap
7 um short of a full pitch, so that the one before it lies just below the block, for VDD and
then for VSS. The tables give the worst of these.

The first attempt used the crossings themselves as TopMetal1 pins. The solver then fed the grid
unevenly. At a 400 um pitch VDD read 20.45 mV, rising steadily from the bottom edge to the top
as if only the lowest row of crossings fed it, where the same crossings read 1.40 mV with ideal
cuts and 3.40 mV with the kit's cuts. The pads were put in for that reason. As a check of the pads, chip straps laid exactly
over every block strap (parallel at 50.4 um) give 0.834 and 1.087 mV, the full-length result.

Reproduction of the sign-off
----------------------------

With every TopMetal1 pin shape as the feed, the script gives 0.834 mV (0.0695%) on VDD at
``clkbuf_4_10__f_clk_tap_south_1`` (653.52, 866.13) and 1.087 mV (0.0906%) on VSS at
``clk_pad29933`` (675.80, 937.74), the sign-off's figures and places to the last digit.

Results
-------

Chip straps across the block's straps (horizontal TopMetal2, the kit's preferred direction
for the layer), 2.2 um wide, ideal cuts, worst of the offsets:

=========  =============  =============  =============================================
pitch um   VDD mV (%)     VSS mV (%)     worst place
=========  =============  =============  =============================================
full feed  0.834 (0.07)   1.087 (0.09)   clock tree taps near the middle (654, 866)
50         0.845 (0.07)   1.100 (0.09)   as with the full feed
100        0.872 (0.07)   1.132 (0.09)   as with the full feed
200        0.989 (0.08)   1.260 (0.11)   near the middle (676, 938)
400        1.454 (0.12)   1.796 (0.15)   near the middle (690, 937)
800        4.349 (0.36)   4.298 (0.36)   top edge, west half (192, 2265)
1,600      21.470 (1.79)  21.229 (1.77)  bottom edge, west half (158, 163), (282, 174)
2,000      33.072 (2.76)  32.590 (2.72)  bottom edge, west half (158, 163), (282, 174)
2,400      36.195 (3.02)  35.678 (2.97)  bottom edge, west half (158, 163), (282, 174)
=========  =============  =============  =============================================

Up to 400 um the drop stays within 1 mV of the full-length feed, because a TopMetal1 strap
between two crossings drops little and most of the drop lies in the rails and via stacks. From
800 um on, the worst place moves to the edge of the block farthest from the nearest chip strap,
always in its west half. The limit of 3% (36 mV) holds at every offset run up to a pitch of
2,000 um. At 2,400 um only one strap of each net crosses the block, and VDD exceeds the limit
with 3.02% when that strap lies at y = 2,100 um. Pitches between 2,000 and 2,400 um were not run.

Offset
------

The offset moves the crossings along the straps. Below 800 um it changes the worst drop by at
most 0.37 mV. At 1,600 um and more it decides whether one or two chip straps of a net cross the
block, and the drop doubles when only one does. The edge offsets are the worst at 1,600 and
2,000 um.

========  =========================================  =========================================
pitch um  VDD mV at 1/8, 3/8, 5/8, 7/8, edge, edge   VSS mV at 1/8, 3/8, 5/8, 7/8, edge, edge
========  =========================================  =========================================
50        0.840 0.843 0.844 0.845                    1.094 1.093 1.096 1.100
400       1.454 1.426 1.423 1.443                    1.624 1.796 1.697 1.423
800       4.349 2.879 3.116 4.164                    3.470 4.124 4.298 2.900
1,600     7.734 6.578 15.063 16.906 21.470 19.714    14.946 16.802 8.128 6.665 19.406 21.229
2,000     10.392 20.705 13.485 25.720 33.072 15.182  13.400 25.380 10.433 20.513 15.101 32.590
2,400     34.510 17.378 19.314 36.195                19.162 35.678 34.076 17.146
========  =========================================  =========================================

Cuts and strap width
--------------------

With the kit's TopVia2 resistance and one cut at each crossing, the drop rises as below (offset
three eighths, and the two edge offsets at 1,600 and 2,000 um). A single chip strap carries the
net's 128 mA through 33 cuts, so the cuts alone add about 9 mV. With one cut at each crossing,
3% holds up to 1,600 um and fails at 2,000 um.

========  =============  =============
pitch um  VDD mV (%)     VSS mV (%)
========  =============  =============
50        1.194 (0.10)   1.489 (0.12)
400       3.358 (0.28)   3.960 (0.33)
800       6.089 (0.51)   8.421 (0.70)
1,600     30.128 (2.51)  29.858 (2.49)
2,000     41.688 (3.47)  41.188 (3.43)
2,400     26.153 (2.18)  44.251 (3.69)
========  =============  =============

At 2,400 um only the offset of three eighths was run with the kit's cuts. A 10 um chip strap
holds five cuts at each crossing and gives, with ideal cuts, 1.398 and 1.760 mV at 400 um and
6.577 and 16.721 mV at 1,600 um (offset three eighths), little below the 2.2 um straps.

Parallel straps
---------------

Chip straps that run parallel to the block's straps touch a block strap only where they lie over
one of the same net. At a pitch that is not a multiple of 50.4 um this hardly happens. For 2.2 um
straps at 50, 100, 200 and 400 um, at most two of the 31 VDD shapes get an overlap wide enough for
a cut, and at 66% to 94% of the offsets none does (worked out from the strap positions, without
the solver). With VDD at x = 400 k um the script stops with ``no chip strap crosses a strap of
VDD``. Laid over the block's own straps (VDD at x = 70.56 um, VSS 25.2 um to the west), each fed
strap is fed along its whole length, and the others through the Metal1 rails and the ring:

========  ================  ============  ============
pitch um  straps fed a net  VDD mV (%)    VSS mV (%)
========  ================  ============  ============
50.4      29                0.834 (0.07)  1.087 (0.09)
100.8     15                1.239 (0.10)  1.453 (0.12)
201.6     8                 1.960 (0.16)  2.193 (0.18)
403.2     4                 3.569 (0.30)  4.127 (0.34)
========  ================  ============  ============

Run times
---------

Each analysis takes 42 to 61 s of one thread after the session has read the database and the
power (about 10 s). The driver's 110 analyses ran in 2,016 s with three sessions at a time. All
figures above are from that run (``build/supply_feed/drop.tsv`` and ``summary.txt``), and
the 106 cases that had also been run one group at a time gave the same figures.

Failure cases
-------------

The script stops with exit 1 and a message when it cannot run. Given the power table with a
three-column line inserted after line 1,000, it stopped with ``instances.tsv line 1001 not
understood``. Given a row for ``u_ahb/no_such_cell``, it stopped with ``no instance
u_ahb/no_such_cell in the database``. A parallel case with VDD at x = 0 and a 400 um pitch stopped
with ``VDD parallel_400_0_200: no chip strap crosses a strap of VDD``, and the driver given a
missing power table with ``cannot read``. The driver stops with exit 1 when a session fails or
returns fewer results than cases.

Not checked
-----------

* The chip's own TopMetal2 grid and its feed from the pads. Each crossing is an ideal source, so
  the drop in the chip's straps comes on top.
* Offsets other than those in the tables.
* Pitches between 2,000 and 2,400 um, and chip straps at an angle other than across or parallel.
* Current density in the TopVia2 cuts and the straps (the solver's EM output was not enabled).
* Other corners and workloads. The power is the typical corner's on the bench workload only.
* The reason for the uneven feed of small TopMetal1 pins in the solver.
