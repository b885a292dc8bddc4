Releases
========

Each release is judged by ``signoff run signoff/upa.toml --release`` on one routed database,
which allows nothing open. The kit's extra DRC rules are left out of a release of over 10,000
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
