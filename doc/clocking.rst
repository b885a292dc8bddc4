Clocking
========

The core clock ``clk`` enters at the middle of the west edge and is carried by a trunk of
placed buffers to stations along a spine in the standard-cell strip and along ribs in the
channels between the SRAMs. Each station drives a tap, and the tree builder makes a tree below
each tap. Every clock gate is cloned so that each copy drives at most four registers directly,
and pad buffers bring the early branches up to the latest one. The SRAM clock pins hang on the
same tree as the registers. The fabric clock ``hclk`` has a small tree of its own.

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

SRAM clock pins
~~~~~~~~~~~~~~~

The builder puts SRAMs on a macro tree of their own. Their clock pins are therefore taken off
``clk`` before the tree is built, and afterwards each is connected to the nearest leaf buffer of
the tree that has room and is not behind a gate. Each SRAM pin is then padded on its own.

Balancing
~~~~~~~~~

Pads are ``sg13g2_buf_8``, counted at 0.1 ns each. Top down, each buffer or gate whose
registers all end early gets pads in front of its input, as many as fit below the latest
register of the whole tree, counting those already put in above it. An SRAM pin, alone on its
leaf with registers, is padded on its own. There are at most three rounds, each after
legalizing.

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

For the skew, let *T* be the latest late arrival and *d* the largest lead of a gate pin over
its registers (0.23 ns). Every sink ends above the floor, *T* - *d* - 0.03, in late arrival, and
its early arrival is 0.95/1.05 of that. The skew is then 0.095 *T* + 0.905 (*d* + 0.03), or 0.43 ns at
*T* = 2.0 ns. Pads that cannot lift a sink to the floor without overshooting the top, and the
builder's own spread within a leaf, add about 0.05 ns. That is 0.48 ns, 0.12 ns below the
limit.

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
   * - ``UPA_CTS_PAD_BUFFER``
     - ``sg13g2_buf_8``
     - pad cell
   * - ``UPA_CTS_PAD_STEP``
     - 0.1 ns
     - delay a pad is counted at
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

``check-balance`` takes the ``D`` pins of the registers below ``u_fft/u_stage1`` to
``u_fft/u_stage11`` and the twiddle multipliers ``u_fft/u_twiddle3``, ``u_twiddle6`` and
``u_twiddle9``, by their hierarchical names, and reports the worst setup slack of each. It fails
if the largest and smallest differ by more than 1.0 ns, or a stage has no timed endpoint.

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
