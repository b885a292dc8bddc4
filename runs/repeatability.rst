Repeatability of the flow
=========================

Runs of the same inputs are compared stage by stage by the checksums of the databases that
each stage writes, at 8 threads (``NUM_CORES`` and ``OR_SEED`` are fixed in
``flow/config.mk``). A stage's database can only be equal in two runs if the netlist, the
configuration and the scripts that reach that stage are equal, so each pair below is compared
up to the first stage whose inputs differ by design::

    md5sum build/flow/results/ihp-sg13g2/upa/base/<stage>.odb

.. list-table:: Databases of runs on this machine
   :header-rows: 1

   * - pair of runs
     - inputs equal up to
     - equal databases
   * - e596c54 and 69cf977
     - placement (69cf977 changed the clock tree step)
     - ``1_2_yosys.v``, ``2_1_floorplan``, ``2_floorplan``, ``3_1`` to ``3_5``, ``3_place``
   * - 42ee924 and 3319134
     - placement (3319134 changed the clock tree step)
     - ``1_2_yosys.v``, ``2_1_floorplan``, ``2_floorplan``, ``3_1``, ``3_2``, ``3_3``,
       ``3_4``, ``3_5``, ``3_place``
   * - 3319134 and 4fee8f4
     - global placement (4fee8f4 moves the SRAM read captures before the placement repair)
     - ``1_2_yosys.v``, ``2_floorplan``, ``3_3_place_gp``
   * - 3319134 and 21f5d54
     - detailed routing (21f5d54 changed the ECO step)
     - ``1_2_yosys.v``, ``3_place``, ``4_cts`` by checksum; ``5_1_grt`` and ``5_route`` by their
       DEF, line for line, routed wires included; the ECO's first extraction reads the same
       figures in both (-0.30 ns, TNS -5.29 ns, hold +0.03 ns)
   * - the ECO of 21f5d54, by hand on the routed database of 3319134 and in the clean run of
       21f5d54
     - every stage
     - the ECO's output ``6_1_fill`` by its DEF, line for line; both ECO rounds printed the
       same figures (first extraction -0.30 ns, second +0.09 ns, 7 and 1 strong buffers)
   * - 4fee8f4 twice, started 22 minutes apart
     - every stage
     - ``1_2_yosys.v`` to ``3_3_place_gp`` by checksum; from ``3_4_place_resized`` on the
       files differ, but the DEF written from each (``write_def``) is equal line for line at
       ``3_4_place_resized``, ``4_cts`` and the failed global route, whose congestion report
       and wire length (6,119,740 um) are the same

Synthesis, floorplan, placement, the clock tree, global routing, detailed routing and the ECO
therefore repeat exactly on one machine at 8 threads, with either set of layer RC values, and with other runs loading
the machine at the same time. For the pair of 4fee8f4 the database files differ in bytes that
the DEF does not carry; what they are was not found.

Across machines the record is weaker. The freeze run and the clean run of the same commit
(e8e0ded) were made on two machines of the same kind. Their global routes and the detailed
router's results were equal figure for figure (Full run at RTL freeze, and Clean run of make
signoff), but the flow's final setup slack read -3.02 ns and -3.04 ns, and the
sign-off after one ECO round -1.391 ns and -1.127 ns. The first difference therefore lies in
the router's wires or in the ECO, and it was not located further: no database of the first
machine was kept.

Not yet shown: a repeat on another machine. A figure of this project holds for the commit and
the machine kind that made it, and a repeat on another machine may differ by the 0.26 ns seen
above at the slow corner after the ECO.
