Release 1.2, first clean run
============================

Release 1.2 is to be one clean ``make signoff`` of one commit that passes under both
standard-cell Liberty revisions. The first such run, of commit 578c0f6, stopped in the ECO for
the kit's Liberty, so it is not a release. This record gives what it built, why it stopped, the
change that followed (2589082) and that change's trial on the run's own database.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` of 578c0f6, from a clean clone with ``build/`` a link to
an empty folder under ``/var/cache`` and an empty ``HOME``, at 8 threads (``NUM_CORES``) on an
AMD EPYC machine with 15 cores, with nothing else running for most of it. It started at
05:38:09 UTC and stopped at 09:22:32 UTC with exit 2: ``make final`` ended at 07:58 and ``make
eco`` (the two base ECO rounds) at 09:19; ``make eco-kitlib`` then stopped in its first round.
The sign-off runs, the own checks, the views and ``make stage-digests`` did not run.

Stage digests
-------------

``make stage-digests`` did not run, so its two commands (``read_db``, ``write_def``, then
``md5sum``) were run by hand on the run's databases, and the base ECO's own final DEF was
hashed:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.1 (and 1.0)
     - this run
   * - 2_floorplan
     - 7a51c399...
     - equal
   * - 3_3_place_gp
     - 849bea38...
     - equal
   * - 3_5_place_dp
     - ff3f979f...
     - equal
   * - 4_cts
     - 08d860fd...
     - equal
   * - 5_1_grt
     - 263f0713...
     - 9b3e2cd10feb05435496ec57e7006243
   * - 5_2_route
     - 600f178b...
     - f564f0dd57ba061120cc833600f4dfdb
   * - 6_final of ``base_eco``
     - 06ed6d75...
     - d2ae4a37452f77a360f552c2e7f109b2

The first stage that differs is global routing, as on the second machine and in the working
checkout's rebuild of the run record ECO for the kit's standard-cell Liberty (``5_1_grt``
b007fa6c... there). This run's ``5_1_grt`` is a fourth one, on a machine of the same kind as that
rebuild's, so the stage does not repeat even between two runs of one kind of machine. The cause
was not looked for. ``3_4_place_resized`` was not hashed.

The base ECO
------------

Lines of ``6_eco_1.log`` and ``6_eco_2.log``::

    eco round 1, before repair: worst slack max -0.55, worst slack min -0.07
    eco round 1: 740 net wires removed ahead of timing repair
    eco round 1: 36 net wires removed for rerouting
    eco round 2, before repair: worst slack max -0.17, worst slack min 0.05
    eco round 2: 10 net wires removed ahead of timing repair
    eco round 2: 13 net wires removed for rerouting
    [INFO DRT-0199]   Number of violations = 0.

The sign-off's timing alone (``signoff run --only timing`` with ``results`` at the run's
``base_eco`` folder, an output folder of each own) on the released variant, before the kit
ECO, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - 0.1.3 (``signoff/upa.toml``)
     - 0.1.4 (``signoff/upa_kitlib.toml``)
   * - func
     - slow
     - setup
     - +0.112
     - -0.015
   * - func
     - slow
     - hold
     - +0.179
     - +0.154
   * - func
     - typical
     - hold
     - +0.097
     - +0.079
   * - func
     - fast
     - hold
     - +0.049
     - +0.023
   * - shift
     - slow
     - setup
     - +0.957
     - +0.923
   * - shift
     - fast
     - hold
     - +0.087
     - +0.063

Under 0.1.3 the timing group passed (SIGNOFF PARTIAL, 8 groups run); under 0.1.4 setup failed,
as the kit ECO expects of its start. Both read 3,380 excepted endpoints, against 3,362 in
``runs/signoff.csv``.

Where it stopped
----------------

``6_eco_kitlib_1.log``::

    eco_kitlib round 1, before repair: worst slack max -0.02, worst slack min 0.02
    eco_kitlib round 1, before repair: stage boundaries 3.349 to 4.298 ns, spread 0.950 ns
    eco_kitlib: stage boundary floor 3.448 ns (highest 4.298 less 0.850), 384 clock pins at 3.708 ns of setup uncertainty
    [INFO RSZ-0094] Found 49 endpoints with setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fft/u_stage3/_0692_/Y' and net 'u_fft/u_stage3/_0132_' at grid (1263600, 1270800): found route to 1 pins, expected 2

The net is a three-pin net (an ``o21ai_1`` driving a ``nand2_1`` and an ``xnor2_1``) with
eight guides in the start database. The first repair pass was reproduced on a copy of the run's
``kitlib`` folder in a scratch checkout, stopped after that pass: the same error at the same
net. With ``global_route -start_incremental`` taken out ahead of the repair, the same pass
crashed instead (signal 11), with the stack ``BufferMove::doMove``, ``Rebuffer::rebufferPin``,
``Resizer::makeBufferedNetGroute``, ``GlobalRouter::getPinGridPositions``. So the failing move
is the rebuffering, which on this database builds the net's tree from the global routes that
the guides of the routed database give back; on the working checkout's database no such net was
met. Sizing up and load splitting build no such tree.

The change
----------

Commit 2589082 sets ``KITLIB_SEQUENCE`` to ``sizeup,split`` in ``flow/flow.mk``. No margin,
floor, goal, uncertainty or constraint changes. In the working checkout's run of the ECO the
setup repair added no buffer (its 16 added cells were delay cells, 13 of them inserted by the
hold repair), so the move that is taken out had not served there.

Trial on this run's database
----------------------------

``make eco-kitlib KITLIB_SEQUENCE=sizeup,split`` in a scratch checkout of 578c0f6, on a copy
of this run's ``base_eco`` folder, at 8 threads, with CI running beside it for part of the
time. Lines of round 1::

    [INFO RSZ-0094] Found 49 endpoints with setup violations.
    [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
    eco_kitlib: setup pass 1, 5 resized cells did not fit in place and keep their size
    [INFO RSZ-0094] Found 14 endpoints with setup violations.
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    eco_kitlib: setup pass 2, 2 resized cells did not fit in place and keep their size
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    eco_kitlib: setup pass 3, 0 resized cells did not fit in place and keep their size
    eco_kitlib: 7 cells held at their size
    eco_kitlib round 1, after setup repair: worst slack max 0.08, worst slack min -0.04
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco_kitlib round 1, after hold repair: worst slack max 0.08, worst slack min 0.05
    eco_kitlib round 1, after repair: stage boundaries 3.565 to 4.298 ns, spread 0.734 ns

Round 1 routed with no violation (``DRT-0199`` 0) and no antenna violation (``ANT-0002`` 0),
and stated its nets to route again with the line of 578c0f6::

    eco_kitlib round 1: 17 cells added (sg13g2_dlygate4sd3_1 17), 9 resized, 66 nets to route again (0 of them unrouted by this stage)

The stage's own removal found no wires left on those nets: the repair had taken them off.
Round 2, on the extraction of round 1's routing, read setup +0.08 and hold +0.05 ns before
repair, and ended::

    eco_kitlib round 2, after hold repair: worst slack max 0.09, worst slack min 0.05
    eco_kitlib round 2, after repair: stage boundaries 3.565 to 4.299 ns, spread 0.734 ns
    eco_kitlib round 2: 1 cells added (sg13g2_dlygate4sd3_1 1), 0 resized, 6 nets to route again (0 of them unrouted by this stage)

and routed with no violation and no antenna violation. No start cell moved (the script stops if
one does, and it went on). At the time of this record the trial's final report and GDS were
still being written, and neither sign-off configuration had been run on its result, so its
figures are the ECO's own timing on the sign-off-style extraction, not the sign-off's, and the
frozen check and the goals (at most 42 added and 56 resized) have not judged it. The 18 added and
9 resized cells lie within those goals by count.

``.ci/run`` on a clean checkout of 2589082 with an empty ``HOME`` passed in 1,252 s, beside
the trial.

Not done
--------

Release 1.2 was not made. The chain must run again, in one piece, from a clean checkout of the
commit with the change: about four hours here, which no longer fitted after the trial. Neither
sign-off configuration, the own checks, the views, ``--release`` nor the kit's extra DRC rules
ran on this run's database, and ``runs/signoff.csv`` was not renewed.

Addendum: the sign-off on the trial's result
--------------------------------------------

After the record above, both configurations were run on the trial's ``kitlib`` result from the
scratch checkout, side by side, each with its own output folder and without ``--record``::

    SIGNOFF FAIL upa (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL upa_kitlib (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    fail excepted_endpoints: 3380, recorded as 3362 (within 0.02)

Every other group passed, frozen and goals included (18 cells added, 0 removed, 9 resized, 0
moved, 90 nets rerouted, against the 66 and 6 nets that the ECO's rounds stated). Setup +0.124
ns under 0.1.3 and +0.090 ns under 0.1.4, hold +0.068 and +0.051 ns. The record fails because
``runs/signoff.csv`` holds the figures of the earlier rebuild; a clean run with ``--record``
renews it. The own checks and views were not run on this result.
