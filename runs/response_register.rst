Registered host response
========================

The sign-off of the freeze layout missed setup in func at the slow corner on
the host read path, from ``u_regs/access_address`` through the register,
offset and bank read multiplexers into ``u_cdc/u_response_fifo/storage``
(-1.391 ns in the freeze run, -1.127 ns in the clean run). The multiplexers
and the FIFO lie on opposite sides of the SRAM column, so the path carries
two long wires. Commit e596c54 registers the push, error and data of each
response in ``u_regs``, one core cycle later. The host waits for its one
outstanding response, so the order of responses is unchanged. The bench,
coverage and mutants passed on the new RTL, and so did CI on a clean
checkout (792 s).

``make signoff`` on a clean checkout of e596c54, 8 threads:

.. list-table:: Freeze RTL against the registered response
   :header-rows: 1

   * - figure
     - e8e0ded (clean_run.rst)
     - e596c54
   * - global route, WNS / TNS
     - -0.30 / -3.21 ns
     - -0.25 / -0.63 ns
   * - routed, flow's extraction, WNS / TNS
     - -3.04 / -140.89 ns
     - -0.74 / -17.33 ns
   * - ECO round 1 input, ECO's extraction, WNS / TNS
     - -4.15 / -474.86 ns
     - -1.40 / -113.18 ns
   * - sign-off setup, func, slow
     - -1.127 ns, 28 endpoints
     - -0.363 ns, 13 endpoints
   * - sign-off hold
     - +0.059 ns
     - +0.052 ns
   * - slew and capacitance misses, slow corner
     - 50 and 40 pins
     - 40 and 45 pins

The worst path of e596c54 is now a settings write,
``u_regs/access_address[11]`` to ``u_regs/prefix[4]``.

The same run failed four groups that had passed before, all on one
register::

    FAIL  structure    fail undriven: ... u_fft.u_second_entry_gate.u_cell_17.CLK
    FAIL  constrained  fail clock/func: 1 register clock pins have no clock: u_fft/tag_second[2]$_DFF_P_/CLK
    FAIL  equiv        fail clocks: 1 of 7919 registers' clocks and edges differ ...: u_fft.tag_second[2]
    FAIL  gatesim      fail final/test=enable: fails from ones: BENCH FAIL 623743 ns, enable line 2500:
                       2044: read c00005ea, expected e00005e9

The gate-level bench started with every flop at one read 14 wrong words,
since ``tag_second[2]`` never left its first value. A scratch session that
repeats the clock step showed the clock pin of the gate copy
``u_fft/u_second_entry_gate/u_cell_17`` connected after the trunk script and
unconnected after ``clock_tree_synthesis``. The trunk script had put that copy
and ``u_tracker/u_settings_gate/u_cell_16`` on the same point, and the tree
builder counted 181 sinks on ``clk_tap_rib_2_1`` and built a tree for 180::

    [INFO CTS-0011]  Clock net "clk_tap_rib_2_1" for macros has 181 sinks.
    [INFO CTS-0098] Clock net "clk_tap_rib_2_1"
    [INFO CTS-0099]  Sinks 180

Commit 69cf977 legalizes the gate copies before the tree is built, and
``post_cts.tcl`` now stops the flow when a register, SRAM or clock gate has no
clock net. On this run's ``4_1_cts.odb`` that check printed ``post_cts: 1
clock pins without a net after the tree:
u_fft/u_second_entry_gate/u_cell_17/CLK`` and exited with an error.

ECO trials on this routed database
----------------------------------

The slew and capacitance misses are long nets with weak drivers whose routed
wires are longer than their placement estimates. A step was added to the ECO
that reads the violators on the extracted wires after ``repair_design`` and
puts an ``sg13g2_buf_8`` beside each driver, or an ``sg13g2_buf_4`` beside an
SRAM input. Both ECOs started from the same routed database:

.. list-table:: Sign-off slack and electrical checks (``--only slack,electrical``)
   :header-rows: 1

   * - ECO
     - setup, func, slow
     - slew misses, slow
     - capacitance misses, slow
   * - without the step (make signoff of e596c54)
     - -0.363 ns, 13 endpoints
     - 40
     - 45
   * - with the step (78 buffers)
     - -1.606 ns, 44 endpoints
     - 0
     - 5

The step cleared every slew miss, but the worst setup path moved to
``u_modem_acc/s10_newer`` into ``u_modem_acc/s11_sum[27]``: after rerouting,
the flop's output net carried 378 fF, which had not been over the limit
before the round. More hold buffers were also put in (39 against 19), since
the strong drivers made short paths shorter. The step now also takes nets
within a fifth of either limit. A trial of that version on the same database
(249 buffers) did not finish: the script it was reading was edited while it
ran, and it stopped with a Tcl error in its last lines. It was not repeated
on this database.
