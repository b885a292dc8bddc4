First placement
===============

The full netlist at ``FFT_WIDTH`` 13 was taken through the floorplan and
placement (``make place``) from commit b3531fe, with both corners loaded and
timing read at the slow corner with ideal clocks and placement parasitics.

.. image:: placed.png

The picture shows standard-cell density in blue and the SRAM column in red,
north up. The core is 1469.28 x 2351.16 um, sized to 54% from the
synthesized area with every flop at its scan twin's area.

Lines from the detailed-placement report::

    tns max 0.00
    wns max 0.00
    worst slack max 0.57
    Design area 1973625 um^2 57% utilization.

The worst path runs from the pilot's phase register through the rotator's
coefficient lookup to its first multiplier register (7.53 ns of data, 0.57 ns
slack). The second worst has 0.22 ns from ``u_ahb/irq`` to the ``irq`` port
and is a port budget, not logic.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
   * - worst setup slack, func, slow corner
     - at least -0.43 ns (5% of the period)
     - +0.57 ns
   * - total negative slack
     - 0
     - 0
   * - cells placed
     -
     - 84,224
   * - utilization, cells and macros over the core
     - 54% at the floorplan
     - 57.2% after repair

Hold reads -0.75 ns before the clock tree, which is expected with ideal
clocks and is repaired after it. Placement met the timing target at the
first attempt, so no RTL change was made for timing.

``make ci-place`` passed in the flow, func and shift modes (no unconstrained
endpoint other than the 15,704 scan inputs that wait for their chains, no
constraint matching nothing, eight legal macros, every supply connected), and
``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with
lock, constrained, sdc and exceptions passed.
