Project checks seen to fail
===========================

Every check that the project writes was run once on a deliberately bad
input, in a scratch copy, and failed as it should. The design in ``rtl/``
was not changed for this.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/check_floorplan.py``
     - ``flow/config.mk`` with ``ahb_*`` moved to the east side
     - ``MISS setting south pins``, ``MISS setting east pins``,
       ``check_floorplan: 2 missed``, exit 1
   * - ``flow/ci_place.tcl`` (``make ci-place``)
     - ``constraints/upa.sdc`` naming a port ``stb_missing`` among the
       strobes
     - ``ci-place: FAIL sdc: [WARNING STA-0366] port 'stb_missing' not
       found.``, exit 2
   * - ``scripts/four_state.sh``
     - ``upa_ahb`` without the reset of its interrupt flop
     - ``FOUR_STATE FAIL 299.977 ns: control output unknown: hreadyout 1
       hresp 0 irq x``, exit 1
   * - ``scripts/check_latency.py``
     - ``upa_regs`` reporting the largest latency plus 40
     - ``smallest latency 2076 differs from largest 2116``, ``latency 2116
       slots exceeds 2112``, exit 1
   * - testbench (``upa_tb``)
     - one expected word flipped in a copy of the saturation case
     - ``BENCH FAIL ... read 87ffffff, expected 87fffffe``
   * - ``scripts/check_stage_balance.tcl`` (``make check-balance``)
     - the routed database of the 69cf977 layout with the 9e47940 ECO, whose
       rotation stages miss the boundary balance
     - ``MISS spread 3.228 ns, limit 1.000 ns``, ``check-balance: FAIL``,
       exit 1
   * - ``scripts/stage_slack.tcl``
     - a copy of the synthesized netlist with ``u_twiddle6`` renamed
     - ``u_twiddle6  MISS no such unit``, exit 1
   * - ``scripts/sram_outputs.tcl``
     - a copy of the synthesized netlist whose macros have other cell names
     - ``sram-outputs: FAIL, no SRAM macro``, exit 1
   * - ``scripts/rc_correlation.py``
     - the flow's SPEF cut short at 20 MB
     - ``rc_correlation: FAIL 440 path nets missing from flow extraction``,
       exit 1
   * - ``scripts/clock_power.py``
     - the first 100,000 rows of the sign-off's power table
     - ``clock_power: 2 instances of the clock network have no power row``,
       exit 1
   * - ``scripts/check_lef.py`` (``make views``)
     - four copies of the abstract: wrong size, the Metal5 obstruction
       removed, a supply pin moved to TopMetal2, a pin moved off its edge
     - a ``MISS`` line for each, exit 1
   * - ``flow/views_sdc.tcl`` check (``make views``)
     - a generated SDC with the sample budget changed from 3.5 to 3.4 ns
     - a difference against the project's constraints, exit 1
   * - ``scripts/unit_size.py``
     - a netlist with a cell that no Liberty file knows
     - exit 1

The testbench's checks were also run against a stand-in of the design with
twelve planted faults (a held upper half kept across a page going live, an
interrupt raised by a core reset, ``SLOT_COUNT`` off by one, unequal latency
fields, ``FRAME_ERROR`` never set, the live modem table not refused, no
``SETTING_ERROR`` for a roll-off above the prefix, ``IRQ_ENABLE`` kept
through ``hresetn``, ``CORE_READY`` early, strobes read outside slots,
``ENABLE`` ignored, no ``OVERRUN``), and each was caught by the run meant
for it.
