Release 1.1
===========

Release 1.1 keeps the layout of release 1.0 and adds the hand-off views of both modes with
their check against flat timing (run record Accuracy of the Liberty views). It was judged on one
clean ``make signoff`` of commit 722965f, run in one piece with an empty ``HOME`` at 8 threads,
from 18:59 to 21:16 (2 h 17 min, with CI and the library revision analysis sharing the machine
for part of it).

The sign-off and the project's own checks of that run::

    SIGNOFF PASS upa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check_latency: PASS, largest latency 2088 of at most 2112 slots, runs workload, irregular passed
    four_state: PASS, no unknown control output or read data
    scan_shift: pass, 10 chains, 8894 flops, 4064 shifts at 40 ns
    ok   insertion delay 1.971 ns, limit 2.700 ns
    ok   skew 0.356 ns, limit 0.600 ns
    ok   spread 0.932 ns, limit 1.000 ns
    compare-views: every arc within +0.010 to -0.100 ns
    make signoff exit 0

The record passed with 21 of 21 items, so every main figure is within 2% of
``runs/signoff.csv``, which was not renewed. ``make stage-digests`` at the end of the run gave
the md5 of every stage of the release run (run record A rebuild on a second machine), and the
final DEF 06ed6d75567fd4e68897a5a48113c1bd, the DEF of release 1.0. The GDS equals release
1.0's except for the dates in its library and structure headers (559 records), which were
masked for the comparison.

``signoff run signoff/upa.toml --release`` from a checkout of 722965f, with ``results`` set to
that run's ``base_eco`` folder and an output folder of its own::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1123 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS upa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The views that the run built are equal byte for byte to those of the views record, made on the
release 1.0 database: eight Liberty models (functional and scan shift mode, slow and fast
corner, each with its early model). Their comparison with flat timing, over 1,104 arcs for
each corner and mode with both port drives:

.. list-table:: Model less flat slack (ns), from ``compare.rst`` of the run
   :header-rows: 1

   * - corner and mode
     - least pessimistic
     - most pessimistic
   * - slow, functional
     - -0.005 (``smp_i[11]``)
     - -0.098 (``scan_in_9``, bound, ``sg13g2_buf_4``)
   * - slow, scan shift
     - -0.005 (``smp_i[0]``)
     - -0.099 (``scan_in_9``, ``hclk``, ``sg13g2_buf_4``)
   * - fast, functional
     - -0.005 (``smp_q[11]``)
     - -0.041 (``scan_in_9``, bound, ``sg13g2_buf_4``)
   * - fast, scan shift
     - -0.005 (``smp_q[10]``)
     - -0.080 (``ahb_hwdata[18]``, bound, no driver)

``make library-revision`` on the same build repeated the figures of the run record
Standard-cell Liberty revision exactly (setup -0.0075 ns in functional mode at the slow corner
with the kit's revision 0.1.4), and ``scripts/supply_feed.py``, run with the arguments of
``make supply-feed`` on that build's database and power (36 min 44 s, three sessions at a
time), gave a ``drop.tsv`` equal in every case to that of the run record Supply feed from the
chip's straps (111 lines).

Not checked: the kit's extra DRC rules were run on the release 1.0 GDS (run record The kit's
extra DRC rules on the released GDS), not on this run's, which differs from it only in its
header dates. The typical corner has no view.
