Clocking
========

The core clock ``clk`` enters at the middle of the west edge and is carried by a trunk of
placed buffers to stations along a spine in the standard-cell strip and along ribs in the
channels between the SRAMs. Each station drives a tap, and the tree builder makes a tree below
each tap. Every clock gate is cloned so that each copy drives at most four registers directly,
and pad buffers bring the early branches up to within 0.1 ns of the latest one. The SRAM clock
pins hang on the same tree as the registers, each behind a buffer of its own. The fabric clock
``hclk`` has a small tree of its own, whose leaves are bounded in span.

The flow builds all of it by query, in ``flow/clock_trunk.tcl`` (before the builder),
``flow/clock_balance.tcl`` (after it, from ``flow/post_cts.tcl``) and ``flow/clock_rc.tcl``.

Targets
-------

At the slow corner (1.08 V, 125 C) with the derates of the constraints (0.95 early, 1.05
late), the tree must meet these over every sink of ``clk``, which are the register clock pins
and the SRAMs' ``A_CLK`` and ``B_CLK`` pins. The SRAM pins are balanced with the registers, with
no planned offset. The clock gates' ``CLK`` pins are nodes of the tree in front of their
registers, and their arrivals are reported beside the sinks.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
   * - insertion delay
     - latest late arrival at a sink
     - 2.7 ns
   * - skew
     - latest late arrival less earliest early arrival
     - 0.6 ns

Structure
---------

.. list-table:: Trunk
   :header-rows: 1

   * - part
     - cells and places
   * - root
     - ``clk_root_buf`` beside the pin
   * - junction
     - ``clk_junction_buf`` in the middle of the strip, at the height of the pin
   * - spine
     - ``clk_spine_north_*`` and ``clk_spine_south_*``, at the middles of the strip's bands of
       equal height, 400 um at most (six bands of 391 um)
   * - ribs
     - ``clk_rib_<channel>_*``, along the middle of each channel, the first 100 um past the
       strip and then every 400 um as far as the channel's last sink
   * - taps
     - ``clk_tap_<station>_buf``, one for each station with sinks, in the middle of them

Every trunk cell is ``sg13g2_buf_16``. Each station drives the next station, the first station
of a rib where one starts, and its tap. A register or gate belongs to the station of its own
region nearest to it, along the spine in the strip and along the rib in a channel, so that no
branch crosses a macro, over which only Metal5 runs and only from east to west. The strip ends
at the west edge of the macro column, and a gap between macros counts as a channel when rows in
it reach past the middle of the column.

The builder makes a tree below each tap and for ``hclk``, and leaves the trunk as placed. It
splits each tap's sinks into a tree for the gates and one for the registers.

Clock gates
~~~~~~~~~~~

The 128 gates in the netlist clock up to 1,705 registers each. Below the gate's own 0.3 to
0.4 ns, such a gate needs up to four levels of buffers of its own, which the builder balances
against the ungated registers only coarsely, and the gated registers end 0.7 to 1.3 ns behind.
Before the tree is built, each gate is therefore cloned so that every copy drives at most four registers lying
within 30 um (half perimeter) of each other. A copy takes the original's enable and test
enable and stands in the middle of its registers. Its pin then leads them by 0.14 to 0.24 ns.
The copies are named after the original with a suffix (``u_fft/u_stage5/u_slot_gate/u_cell_12``).
The copies are legalized before the tree is built. Two copies left on the same point made the
builder drop one of them as a sink, with its clock pin unconnected, and the flow now stops after
the tree if any register, SRAM or clock gate has no clock net.

The 128 gates become 3,963 (``u_fft/u_stage5/u_slot_gate`` alone 695), and their enables fan out
as widely. ``repair_design`` buffers them after the tree, before timing repair.

Copies of up to eight registers, the kit's fanout limit, within 45 um, leave 2,982 gates and
save a quarter of the enables' buffers (1,046 against 1,394) and 1 to 2% of the global route's
wire length. They are not used. The kit's clock gates come in one drive strength only, and with
seven or eight registers over up to 42 um of wire, about 480 register clock pins came out over
the 150 ps slew limit at the typical corner after global routing (172 ps at worst). With four
registers a copy, the worst register clock pin is at 108 ps.

SRAM clock pins
~~~~~~~~~~~~~~~

The builder puts SRAMs on a macro tree of their own. Their clock pins are therefore taken off
``clk`` before the tree is built. Afterwards each pin gets an ``sg13g2_buf_8`` of its own
(``clk_sram_<n>_buf``), placed on the pin, whose input is connected to the nearest net of the
builder's trees that has fewer than eight loads and is not behind a gate. Each SRAM pin is then
padded on its own, with the pads in front of its buffer.

Hung directly on the nearest free leaf, the modem table's two pins were 511 and 521 um from
their leaf buffer, and that wire gave ``B_CLK`` a slew of 0.417 ns at the typical corner in
sign-off. With the buffer on the pin, the long wire ends at a buffer input. The buffer's input
may go on any level of the tree rather than on a leaf only, because on a leaf the extra stage
raised the latest arrival of the tree from 2.139 to 2.204 ns before balancing.

Fabric clock
~~~~~~~~~~~~

The 158 ``hclk`` registers lie within about 600 by 480 um at the south edge. The builder
clusters the registers of larger nets only (a net of 160 registers got no leaf buffers, one of
360 got 56). On a smaller net it hangs the registers directly on the end points of its H-tree,
which it fills by count rather than by distance. One register
ended 443 um from its leaf buffer, with a clock slew over the kit's 150 ps at the typical corner.
Before the builder runs, ``flow/clock_trunk.tcl`` therefore splits the registers into leaves of
at most eight that lie within 80 um of each other (half perimeter), in the same way as the gate
copies, and puts an ``sg13g2_buf_8`` (``hclk_leaf_<n>_buf``) in the middle of each. The builder
then makes the tree above the 37 leaf buffers.

Balancing
~~~~~~~~~

Pads are ``sg13g2_buf_8``, counted at 0.107 ns each. Top down, each buffer or gate whose
registers all end early gets pads in front of its input, as many as fit below the latest
register of the whole tree less a slack of 0.1 ns, counting those already put in above it. A
branch that ends within the slack gets none. An SRAM pin is padded on its own, in front of its
buffer. There are at most three rounds, each after legalizing.

Padded all the way up to the latest register, the tree took 2,072 pads, which drew 20.1 mW of
the tree's 69.9 mW at the typical corner in sign-off. The slack of 0.1 ns, about one pad,
brought that to 1,589 pads and lowered the insertion delay from 2.168 to 2.066 ns, with the
skew at 0.447 ns. A slack of 0.15 ns gave 1,601 pads, since a lower aim leaves more of the
padding to the smaller branches further down.

Wire parasitics
~~~~~~~~~~~~~~~

The tree and its balancing use the platform's wire values. The checks below, when they have
no SPEF, estimate clock nets at Metal4's resistance and capacitance per micron
(``flow/clock_rc.tcl``), because the global router puts clock nets mostly on the upper layers:
against global-route parasitics the sink arrivals came within 28 ps rms with those values and
74 ps with the platform's. No non-default rule is used.

Budgets
-------

The insertion delay is set by the largest taps, whose trees are deepest, more than by the
farthest. Along the path to the latest register, below the tap of the southmost spine station,
it adds up as follows.

.. list-table::
   :header-rows: 1

   * - part
     - ns
   * - port and root
     - 0.20
   * - junction and three spine stations, 1,330 um
     - 0.70
   * - tap
     - 0.16
   * - the builder's tree, five levels
     - 0.67
   * - pad
     - 0.12
   * - gate copy
     - 0.17
   * - total
     - 2.02

The farthest tap (``clk_tap_rib_2_2``, at the east end of the channel between the banks) is
reached at 1.38 ns. This leaves about 0.7 ns to the limit.

For the skew, let *T* be the latest late arrival, *s* the pad slack (0.1 ns) and *d* the
largest lead of a gate pin over its registers (0.23 ns). Every sink ends above the floor,
*T* - *s* - *d* - 0.03, in late arrival, and its early arrival is 0.95/1.05 of that. The skew is
then 0.095 *T* + 0.905 (*s* + *d* + 0.03), or 0.52 ns at *T* = 2.0 ns. Pads that cannot lift a
sink to the floor without overshooting the top, and the builder's own spread within a leaf, add
about 0.05 ns. That is 0.57 ns, 0.03 ns below the limit, and it sets the slack.

Stage balance
-------------

The worst setup slack at every boundary of the transform units must lie within 1.0 ns of the
others (the units and their boundary registers are defined under Checks). Timing repair works
only on negative slack, so without help a boundary keeps whatever slack placement leaves it.
The units with the shortest logic, ``u_stage9`` above all, keep about 4.4 ns, while a unit
that placement stretches between its neighbours loses 1 to 2 ns to wire. The twiddle
multipliers, about 11,000 cells each, lie between two stages that can be 1,000 um apart. In
the clean run of 21f5d54 the routed spread was 1.90 ns, against 0.46 ns in the synthesized
netlist.

The flow therefore gives the clock pins of the 384 boundary registers an extra setup
uncertainty of ``UPA_BALANCE_MARGIN`` (3.9 ns) while it places and repairs. The margin is set
before timing-driven global placement, so that the boundary nets are weighted as critical, and
for a repair after the ordinary one at the tree (``flow/post_cts.tcl``) and after global
routing (``flow/global_route_done.tcl``), each on its own stage's parasitics. The ordinary
repair runs first and without the margin, so the real endpoints are repaired as before. The
margin is taken off again before each stage writes its constraints, and the sign-off and the
checks read the project's constraints, which never carry it. At 3.9 ns the other boundaries end
within about 0.7 ns of ``u_stage9`` at global route, which leaves room for the change from the
global-route estimate to extraction.

With buffer insertion allowed, the margin repair strung up to 36 single-fanout buffers in
series within 40 um on side paths of ``u_twiddle6``, and those chains became the unit's worst
paths. ``flow/balance_repair.tcl`` therefore takes out every chain of three or more
``rebuffer`` cells whose buffers lie on average less than ``UPA_BALANCE_CHAIN_SPACING``
(25 um) apart, which no repeater chain does, and repairs the rest by sizing, pin swaps and
cloning only. Each stage's log prints the spread on its own parasitics (``stage balance
after``).

Settings
--------

.. list-table:: Flow settings (``flow/config.mk``)
   :header-rows: 1

   * - setting
     - value
     - use
   * - ``PRE_CTS_TCL``
     - ``flow/clock_trunk.tcl``
     - trunk, stations, taps, gate copies, SRAM pins off
   * - ``POST_CTS_TCL``
     - ``flow/post_cts.tcl``
     - SRAM pins back on, pads, then repair
   * - ``UPA_CTS_BUFFER``
     - ``sg13g2_buf_16``
     - trunk and tree buffer
   * - ``UPA_CTS_PITCH``
     - 400 um
     - station spacing
   * - ``UPA_CTS_GATE_FANOUT``
     - 4
     - registers of one gate copy
   * - ``UPA_CTS_GATE_SPAN``
     - 30 um
     - largest half perimeter of a gate copy's registers
   * - ``UPA_CTS_HCLK_BUFFER``
     - ``sg13g2_buf_8``
     - ``hclk`` leaf buffer
   * - ``UPA_CTS_HCLK_SPAN``
     - 80 um
     - largest half perimeter of an ``hclk`` leaf
   * - ``UPA_CTS_PAD_BUFFER``
     - ``sg13g2_buf_8``
     - pad cell
   * - ``UPA_CTS_PAD_STEP``
     - 0.107 ns
     - delay a pad is counted at
   * - ``UPA_CTS_PAD_SLACK``
     - 0.1 ns
     - how far below the latest register a branch may end without a pad
   * - ``UPA_BALANCE_MARGIN``
     - 3.9 ns
     - setup margin on the transform's boundary registers while placing and repairing
   * - ``UPA_BALANCE_CHAIN_SPACING``
     - 25 um
     - mean spacing below which a chain of repair buffers is taken out
   * - ``CTS_ARGS``
     - ``-sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 150
       -macro_clustering_size 8 -macro_clustering_max_diameter 50 -buf_list sg13g2_buf_16``
     - the builder below the taps

``CTS_ARGS`` replaces ``CTS_CLUSTER_SIZE`` and ``CTS_BUF_DISTANCE``, so the kit's fanout limit
of 8 is given there as flags. At a buffer distance of 300 um, the builder's first buffer drove
up to 32 loads. ``flow/clock_trunk.tcl`` adds ``-clk_nets`` with the taps and ``hclk``.

After the pads, ``flow/post_cts.tcl`` reads the constraints again with the tree built, since
the port budgets count from the mean arrival, runs ``repair_design`` for the gates' enables, and
repairs timing. The hold margin is the flow's 0.1 ns.

Checks
------

``make check-clock`` (``scripts/check_clock_tree.tcl``) and ``make check-balance``
(``scripts/check_stage_balance.tcl``) read a database from the tree on, the routed one by
default (``CHECK_STAGE=6_final``), with its SPEF if there is one and otherwise parasitics
estimated from placement. Both time the functional mode at the slow corner with the committed
constraints, the derates and propagated clocks. Each prints its figures and exits with 1 on a
miss. ``CHECK_STAGE``, ``CHECK_ODB`` and ``CHECK_SPEF`` choose the input, and
``INSERTION_LIMIT_NS``, ``SKEW_LIMIT_NS`` and ``BALANCE_LIMIT_NS`` override the limits.

``check-clock`` walks ``clk`` from the port through buffers and inverters. Registers and SRAM
pins end the walk, and any other cell that passes the clock on is a gate. It prints the mean,
earliest and latest arrival and the skew over registers and SRAM pins, the arrivals of each
kind including the gates, and fails if a register or SRAM pin is on neither ``clk`` nor
``hclk``, or a limit is passed. ``hclk`` is shown beside
it, with no limit.

``check-balance`` compares the transform units (``u_fft/u_stage1`` to ``u_stage11`` and the
twiddle multipliers ``u_twiddle3``, ``u_twiddle6`` and ``u_twiddle9``) at their boundaries. A
unit's boundary registers are those whose output cones, followed through logic to the next
registers, clock gates, SRAM pins or ports, end in another unit, so their ``D`` pins close the
unit's own logic where it hands its result on. The check reports the worst setup slack of each
unit's boundary and fails if the largest and smallest differ by more than 1.0 ns or a unit has
no timed boundary register. The worst slack of the unit's other registers is printed beside it
and not compared: among them are the SRAM read captures of the delay lines, whose paths start
with the macro's read (6.4 ns at the slow corner for ``RM_IHPSG13_1P_512x64_c2_bm_bist``, from
its Liberty view ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C``) and cannot be balanced
by register levels. Scan inputs are not followed, because the chain order is not data flow.

``scripts/clock_power.py`` (run with ``openroad -python``) sorts the cells of both trees in a
routed database into trunk, builder's buffers and dummy loads, gate copies, pads, SRAM buffers
and ``hclk`` leaves by name, and adds up the sign-off command's per-instance power for each.
Given the activity file and the typical Liberty, it also estimates the share of the registers'
internal power that their clock pins draw. It exits with 1 if a cell of the tree has no power
row.

Results
-------

Measured by ``make check-clock`` on the routed database of the run record First routed
layout (commit cdda791), with its extracted SPEF, in functional mode at the slow corner with
the derates.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (trial after placement)
     - this tree, routed and extracted
   * - sinks (registers, SRAM pins)
     - 7,694, 10
     - 7,695, 10
   * - clock gates on the way
     - 128
     - 3,963
   * - mean arrival (ns)
     - 3.109
     - 2.015
   * - latest, insertion delay (ns)
     - 3.728
     - 2.134
   * - earliest, early (ns)
     - 1.466
     - 1.659
   * - skew (ns)
     - 2.262
     - 0.475
   * - ``hclk`` latest and skew (ns)
     - 0.664, 0.074
     - 1.302, 0.395

The gate copies arrive between 1.508 and 1.999 ns. Both targets are met on the routed database.

On the routed database of the run record Clean run of 63d3d19, after its ECO, ``make
check-clock`` gives an insertion delay of 1.971 ns and a skew of 0.356 ns over 8,736 registers
and 10 SRAM pins, and ``hclk`` 1.287 ns and 0.368 ns over 158 registers. The worst clock pin
slew of both clocks is 96.5 ps at the typical corner (sign-off clocks). The stage balance check
gives a spread of 0.932 ns, from ``u_stage3`` at 3.632 ns to ``u_stage9`` at 4.563 ns.
