# Kakinada-UPA

Kakinada-UPA is the DOCSIS 3.1 OFDMA upstream minislot power analyzer of a
cable test instrument ASIC, hardened as one flat IHP SG13G2 macro. It takes
12-bit I/Q samples at 102.4 Msps on a 115 MHz core clock, removes the cyclic
prefix, applies the raised-cosine receive window, transforms every symbol
with a 2048-point radix-2^3 pipeline FFT and accumulates, per minislot and
per modem, signal power, pilot power, pilot error power and a phase-slope
sum over each frame. A tracker steps each found modem's ranging offset after
every frame, and a host reads the result pages over AHB-Lite on an
asynchronous 50 MHz fabric clock. The block holds eight kit SRAMs.

<img src="runs/routed.png" alt="routed layout: cell density in blue, SRAM column in red" width="240">

## Targets and results

Since releases 1.0 and 1.1, the RTL has been mended so that the resets meet the
clocks only on their edges (013b368 to 046796f): `rst_n` and both link resets are sampled as data,
so no SRAM input and no FIFO storage write changes between clock edges, and
`hresetn` is timed as an AHB-Lite input with recovery and removal at every
`hclk` register that it clears. The mended RTL is laid out but **not signed
off**: on the kit-library ECO's database of the clean run of 7bee808
(restarted from its base ECO with the ECO of abf7afc), both sign-off
configurations passed 28 groups and failed the rtl group, and revision 0.1.4
also failed the electrical group on one SRAM output (64.15 fF against 64);
every own check passed and the views missed their bound on one port
(runs/release_1_2.rst). The figures below are those of the releases, on the
RTL before the mend.

The RTL before the mend is **signed off** with the flow's Liberty on the release machine:
one `make signoff` of commit 63d3d19 on a clean checkout, in one piece with no
step by hand, gave SIGNOFF PASS (28 groups) from the sign-off command, and
every one of the project's own checks passed in the same run
(runs/balanced_run.rst). That database is release 1.0, and the second table
below is from it. Release 1.1, one clean `make signoff` of commit 722965f,
rebuilt the same database (final DEF equal byte for byte), gave SIGNOFF PASS
with every own check passing and built the views (runs/release_1_1.rst). Since
437e6dc, `make signoff` also runs the kit-library ECO below, and both sign-off
configurations judge its variant; `runs/signoff.csv` now holds the figures of
the kit ECO run under each configuration. The part that depends on the
machine is the global-route stage: a clean `make signoff` of d9a9fd9 on a
second machine (Intel Xeon, 8 threads) built another routed database from the
same clock tree database, passed every check and every own check there (setup
+0.128 ns, hold +0.052 ns, stage balance 0.915 ns), and failed only the
record, on 3,381 excepted endpoints against the recorded 3,362, by inference
from the release database antenna diode pins on reset and input nets
(runs/rebuild.rst). The release stays the database of the named run.

The kit's own standard-cell Liberty (`libs.ref`, revision 0.1.4) has capacitance
ranges that the flow's copy (0.1.3) lacks, and under it the released database
misses setup by 0.008 ns. `make eco-kitlib` is a timing ECO on the released
variant that sizes drivers up in place and adds delay cells, timed with 0.1.4,
and leaves every cell of the release where it stands (runs/kitlib_eco.rst). It
was run on a third machine (AMD EPYC), whose rebuild of the released variant
differs from the release at global route like the second machine's, in a
working checkout stage by stage (ECO of 997acc2, sign-off configuration of
437e6dc): 16 cells added, 7 resized, none moved, 85 nets rerouted. On that database
`signoff/upa.toml` (0.1.3) and `signoff/upa_kitlib.toml` (0.1.4, the kit's
three corners, with the frozen check and the ECO's goals) both gave SIGNOFF
PASS, every own check passed under both revisions, and `--release` passed
under both on that database. Release 1.2, a clean
`make signoff` of one commit with `--release` under both configurations, has
not been made: the first clean run, of 578c0f6, stopped in the kit-library
ECO, whose rebuffering could not build a net's tree from the routed
database's global routes (RSZ-0074). Since 2589082 the ECO sizes up and
splits loads without rebuffering (runs/release_1_2_first_run.rst).

| target (kit ECO run) | required | Liberty 0.1.3 | Liberty 0.1.4 | source |
|---|---|---|---|---|
| setup, slow corner | at least 0 | +0.137 ns | +0.104 ns | sign-off slack |
| hold, fast corner | at least 0 | +0.070 ns | +0.051 ns | sign-off slack |
| clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 1.973 ns and 0.365 ns | 1.995 ns and 0.409 ns | `make check-clock` |
| stage balance | within 1.0 ns | 0.702 ns | 0.703 ns | `make check-balance` |
| power | | 153.5 mW | 155.8 mW | sign-off power |
| sign-off | SIGNOFF PASS | PASS, 29 groups | PASS, 30 groups | `signoff run` |

RTL freeze is declared at commit 1c383b2, with the outline fixed so that
cells and macros filled 54% of the core at 1.6:1: core 1470.24 x 2351.16 um,
die 1510.56 x 2391.48 um (3,612,474 um2). Two RTL changes followed freeze,
each called for by a report: the host response is registered ahead of its
FIFO (e596c54, for the sign-off's worst setup path on the host read,
runs/response_register.rst), and the transform is rebalanced with more
register levels in the W8 rotations, the twiddle multipliers and the delay
lines' read (d67f349, for the stage balance, runs/stage_pipeline.rst). The
stage balance was then closed in the flow, with a setup margin on the
transform's boundary registers while placing and repairing (63d3d19,
runs/stage_balance.rst).

| target (release 1.0) | required | clean run of 63d3d19 | source |
|---|---|---|---|
| sustained throughput | 102.4 Msps, no sample dropped | 102.41 Msps, 0 dropped | bench workload |
| latency, last window sample to last minislot write | at most 2,112 slots, equal for every symbol | 2,088 for every symbol | `scripts/check_latency.py` |
| results bit-exact against the model | all runs | 13 of 13 bench items, gate-level runs pass | sign-off bench and gatesim |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% lines and branches | 100% and 100%; 99.9% lines, 99.7% branches | sign-off mutants and coverage |
| core clock 115 MHz, slow corner with OCV | setup slack at least 0 | +0.115 ns | sign-off slack |
| hold, both corners | at least 0 | +0.051 ns | sign-off slack |
| clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 1.971 ns and 0.356 ns | `make check-clock` |
| clock pin slew | 150 ps at typical | 96.5 ps worst | sign-off clocks |
| fanout, slew, capacitance | fanout at most 24, kit limits | all met | sign-off electrical |
| stage balance | worst stage-boundary slacks within 1.0 ns | 0.932 ns spread (u_stage3 3.632 ns to u_stage9 4.563 ns) | `make check-balance` |
| floorplan | 1.6:1, 54% at RTL freeze | 68.2% with macros, routed | `make check-floorplan`, sign-off placement |
| scan | full scan, chains of at most 1,000 flops, clk and hclk apart | 10 chains (9 on clk, 1 on hclk of 158), every chain shifts | `make scan-sim` |
| static IR drop | at most 3% per rail | 0.09% fed over every TopMetal1 pin; fed only where chip straps cross, 0.15% at a 400 um pitch, within 3% up to 2,000 um (3.02% at 2,400 um) | sign-off ir, `make supply-feed` |
| routing, DRC, LVS | no violation, Metal1 to Metal5 | 0 router violations, DRC and LVS pass | sign-off routing, antenna, drc, lvs |
| Liberty models against flat timing, both corners and modes | at most 10 ps optimistic, 100 ps pessimistic | 0 optimistic, at most 99 ps pessimistic (`scan_in_9`) | `make views-compare` |
| power | | 153.5 mW, clock tree 74.9 mW | sign-off power |
| size | about 33,000 cells | 74,517 cells at FFT_WIDTH 13, 99,310 placed | sign-off size |

The clock arrival at the block's sinks for the chip top, by corner, is in
doc/integration.rst, with the hand-off views that `make views` builds.

## Releases

| release | commit | database | `signoff run signoff/upa.toml --release` |
|---|---|---|---|
| 1.0 | d8e2a9d | clean `make signoff` of 63d3d19 | SIGNOFF PASS, 30 groups |
| 1.1 | 722965f | clean `make signoff` of 722965f, final DEF equal to 1.0's | SIGNOFF PASS, 30 groups |

Release 1.1 adds scan shift models, Liberty models corrected against flat timing, the kit's
extra DRC rules run once (no marker, runs/extra_drc.rst), the timing under the kit's newer
Liberty revision and the IR drop with the chip's feed. The history of release 1.0 is in
runs/releases.rst. The hand-off views are described in doc/integration.rst; `make views
FLOW_VARIANT=<variant>` builds them from any routed database.

## What is closed and what is open

Closed: the specification and interface description, the bit-exact
reference model, the full-size RTL, the self-checking testbench (every run
passes bit-exact, on RTL and on the final netlist), mutants and coverage,
the constraints for both modes with every crossing listed, scan chains and
their shift simulation, the clock trees (insertion, skew and every clock
pin's slew within target), setup, hold and the electrical limits, the stage
balance, estimates that match extraction (runs/rc_correlation.rst), the flow
to GDS with two ECO rounds that `make signoff` runs end to end, DRC, LVS and
antennas, the kit's extra DRC rules (run once on the released GDS, no
marker), the floorplan, the hand-off views in functional and scan shift mode
with models held within 10 ps optimistic and 100 ps pessimistic of flat
timing, the IR drop with the chip's TopMetal2 feed (within 3% up to a chip
strap pitch of 2,000 um), and the integration notes. `signoff/pending` is empty.

Open:

- a rebuild on another machine: the global-route stage gave another database
  on a second machine, whose sign-off failed the record's excepted endpoints
  (3,381 against 3,362), a third database on a third machine, and a fourth
  in the first clean run of release 1.2 on a machine of the same kind
  (`5_1_grt` 9b3e2cd1..., every stage before it equal to the release's);
  the cause was not found (runs/rebuild.rst, runs/kitlib_eco.rst,
  runs/release_1_2_first_run.rst).
- the mended RTL's sign-off: the rtl group fails under both configurations
  (4,704 registers' next states differ from the RTL, through 41 RTL and 28
  netlist registers that the check cannot pair, while equiv and gatesim pass;
  the same failure shows on the synthesized netlist of the mended RTL and not
  on that of the RTL before the mend, cause not found), the electrical group under 0.1.4 on one SRAM output
  that the kit-library ECO's second round left at 64.15 fF (the third,
  electrical-only round of f439cc9 found no net over the limits on its
  restart, so the flow's timer does not see this pin over), and the views' `scan_in_9`
  arc at 155 ps pessimistic against 100 ps (runs/release_1_2.rst).
- release 1.2: no clean `make signoff` of one commit has passed, and
  `--release` and the kit's extra DRC rules have not run on the mended RTL's
  layout. The first clean run (578c0f6) stopped in the ECO's rebuffering
  (RSZ-0074, runs/release_1_2_first_run.rst); the clean runs of 7bee808 and
  8491216 were stopped for the faults above. Release 1.1 itself still misses
  setup by 0.008 ns under revision 0.1.4 (runs/library_revision.rst).
- the stage balance of release 1.1 has 0.068 ns in hand, since its ECO's hold
  repair does not see the boundaries (runs/balanced_run.rst); the kit-library
  ECO keeps a floor at the boundaries and leaves 0.297 ns.
- the cell count is more than twice the planned 33,000.

## Using it

The project needs the installed `signoff` command (the sign-off), Verilator,
Icarus Verilog, Yosys, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, and Python 3 with NumPy and pytest.

The test command, which CI runs:

    make ci

It checks that the generated tables and bench cases match their generators,
runs the model's tests, runs `signoff run signoff/upa.toml --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
with its constraint, macro and supply checks, runs `signoff run --early` on
the placed database, and holds the placement to the floorplan targets.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make final`, `make eco`, `make eco-kitlib` (the ECO for the kit's Liberty on
the released variant), `make check-clock`, `make check-balance` (either with
`UPA_STDCELL_LIB_DIR` set to another standard-cell Liberty directory),
`make views` and `make views-compare` (hand-off views in functional and scan
shift mode, and their check against the routed block, which fails on an arc
outside the bounds given in doc/integration.rst), `make signoff` (the whole
sign-off from a clean checkout, hours: layout, both ECOs, both sign-off
configurations, the own checks and the views of both revisions), `make stage-digests` (md5 of each
stage's database, to compare rebuilds), `make extra-drc` (the kit's extra DRC
rules, 40 minutes), `make library-revision` (the routed database under the
kit's newer standard-cell Liberty), `make supply-feed` (IR drop fed only where
the chip's TopMetal2 straps cross the block's), `make scan-sim`,
`make picture`, `make tables`, `make cases`, `scripts/check_latency.py` and
`scripts/four_state.sh`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | bit-exact Python reference model |
| tb/, tests/ | testbench, generated cases, model tests, four-state bench |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| scripts/ | table generator and the project's own checks |
| signoff/ | sign-off configuration and locked limits |
| doc/ | specification, interface, floorplan, verification plan, design review |
| runs/ | run table, run records and layout picture |
