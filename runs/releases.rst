Releases
========

Each release is judged by ``signoff run signoff/upa.toml --release`` on one routed database,
which allows nothing open, and since release 1.2 by ``signoff/upa_kitlib.toml`` as well. The kit's extra DRC rules are left out of a release of over 10,000
cells by the command, and are run on their own (runs/extra_drc.rst).

.. list-table::
   :header-rows: 1

   * - release
     - commit judged from
     - database
     - verdict
   * - 1.0
     - d8e2a9d
     - clean ``make signoff`` of 63d3d19 (final DEF md5 06ed6d75567fd4e68897a5a48113c1bd)
     - SIGNOFF PASS, 30 groups
   * - 1.1
     - 722965f
     - clean ``make signoff`` of 722965f, final DEF equal to release 1.0's (runs/release_1_1.rst)
     - SIGNOFF PASS, 30 groups
   * - 1.2
     - 0875341
     - clean ``make signoff`` of 6c63b5a, kit-library ECO variant (final DEF md5 958b0adf5b6d457ccda75e1c54077545, runs/release_1_2.rst)
     - SIGNOFF PASS, 30 groups (0.1.3) and 31 groups (0.1.4)

History of release 1.0
----------------------

Release 1.0 was first judged on the clean run of 3319134 by ``--release`` at commit a7ddf14:
SIGNOFF FAIL, 27 groups passed, with slack and electrical failed, since a release allows
nothing open. It then went out from the database of that run's layout with the ECO of 21f5d54
(both in the run record Clean run of 3319134): ``--release`` from commit fcc6d40 gave SIGNOFF
PASS with 29 groups, the record included. The project's stage balance script failed on that
database (1.901 ns). The database of the clean run of 63d3d19, on which the stage balance
passes, was then judged from commit d8e2a9d: SIGNOFF PASS with 30 groups, the lock and the
record included (runs/balanced_run.rst). That database is release 1.0. None of these release
runs ran the kit's extra DRC rules.

History of releases 1.1 and 1.2
-------------------------------

Release 1.1, one clean ``make signoff`` of commit 722965f, rebuilt the database of release 1.0
(final DEF equal byte for byte), gave SIGNOFF PASS with every own check passing and built the
views (runs/release_1_1.rst). It adds scan shift models, Liberty models corrected against flat
timing, the kit's extra DRC rules run once (no marker, runs/extra_drc.rst), the timing under the
kit's newer Liberty revision and the IR drop with the chip's feed.

The part of the flow that depends on the machine is the global-route stage. A clean ``make
signoff`` of d9a9fd9 on a second machine (Intel Xeon, 8 threads) built another routed database
from the same clock tree database, passed every check and every own check there (setup +0.128
ns, hold +0.052 ns, stage balance 0.915 ns), and failed only the record, on 3,381 excepted
endpoints against the recorded 3,362 (runs/rebuild.rst). A third machine and the first clean run
of release 1.2 each gave yet another global-route database; the cause was not found.

The kit's own standard-cell Liberty (``libs.ref``, revision 0.1.4) has capacitance ranges that
the flow's copy (0.1.3) lacks, and under it release 1.1 misses setup by 0.008 ns
(runs/library_revision.rst). ``make eco-kitlib`` is a timing ECO on the routed variant that sizes
drivers up in place and adds delay cells, timed with 0.1.4, and leaves every cell of its start
where it stands (runs/kitlib_eco.rst). Since 437e6dc ``make signoff`` runs it, and both sign-off
configurations judge its variant. On the third machine's rebuild of release 1.1 it gave SIGNOFF
PASS and ``--release`` PASS under both revisions.

The first clean run for release 1.2, of 578c0f6, stopped in the kit-library ECO, whose
rebuffering could not build a net's tree from the routed database's global routes (RSZ-0074);
since 2589082 the ECO sizes up and splits loads without rebuffering
(runs/release_1_2_first_run.rst). The resets were then mended so that they meet the clocks only
on their edges, and the clean runs of the mended RTL, the faults found on them and their fixes
are in runs/release_1_2.rst.
