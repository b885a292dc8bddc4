The kit's extra DRC rules on the released GDS
=============================================

The sign-off runs the kit's main KLayout rules on every run. It leaves the extra rules out of a
``--release`` of over 10,000 cells, so the release runs of 1.0 never ran them, although the
sign-off configuration said that they ran at a release. They were run once on their own on
the GDS of release 1.0 (clean run of 63d3d19, variant ``base_eco``), with a copy of
``signoff/upa.toml`` in which ``extra_rules`` is switched on, through ``--only drc`` and an
output folder of its own. The commands were those that ``make extra-drc`` now runs, given by
hand with ``results`` set to that run's folder, at commit d9a9fd9 of the configuration.

The command's lines::

    PASS  drc          3 of 3 items passed, 2366 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL upa_extra_rules (not signed off): 1 passed; not run: lock, design, ...

The deck item read ``ran 862 KLayout rules``, against 590 in the release run, and every
marker database was empty. The command ran six extra decks side by side: the kit's maximum rule set
(194 rules in 1,894 s, among them the seal ring, pad and device rules), four latch-up decks
(LU.a, LU.c, LU.c1, LU.d and LU.d1) and one of slot and fill rules per metal (93 rules).

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - markers
     - time
   * - release run of 63d3d19 (main rules)
     - 590
     - 0
     - 883 s
   * - extra rules switched on
     - 862
     - 0
     - 2,366 s

No marker was found, so nothing is carried to a later release. The kit's density rules were not
run (``density`` is off in the configuration, and the flow places no metal fill), and the SRAMs
were checked only at their edges, as black boxes.
