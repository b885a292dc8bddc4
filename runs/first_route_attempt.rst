First attempt at routing
========================

The placed design of commit b160c45 was taken on through the stock clock
tree and global routing (``make final`` in a separate checkout) to learn the
routing load before scan and the designed tree were ready. The run was
stopped in the repair after global routing.

Lines from the clock tree and global routing::

    cts final report_wns
    wns max 0.00
    worst slack max 0.25
    [INFO GRT-0096] Final congestion report:
    Metal2          237180        117831           49.68%             0 /  0 /  0
    Metal3          429257        140516           32.73%             0 /  0 /  0
    Metal4          594751        115985           19.50%             0 /  0 /  0
    Metal5          716179         63471            8.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4284554 um
    [INFO RSZ-0094] Found 345 endpoints with setup violations.
        final |  ...  |   -0.555 |      -15.5 | ... | u_rotator/im_cosine_low\[19\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 390 endpoints with hold violations.

Global routing had no overflow, and no layer was above half its capacity, so
the floorplan leaves room to route. Timing was the problem. The stock tree
gave the core clock a mean insertion delay of 3.1 ns and a skew of 2.2 ns,
with the SRAMs on a tree of their own and the gated branches unbalanced.
After global routing, setup missed by 0.555 ns on the rotator's multiplier
and the hold repair worked on 390 endpoints for over 30 minutes with setup
held at -0.39 ns, because most hold buffers landed on paths that the skew had
already made short of setup. The run was stopped there.

The cause is the clock tree, not the logic: the same paths had +0.57 ns after
placement with ideal clocks. The next run uses a designed tree that balances
the gated branches and hangs the SRAM clock pins on the register tree
(doc/clocking.rst), and adds the scan chains. The rotator's paths are
watched in that run before any RTL change.
