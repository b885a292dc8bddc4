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

The block is **signed off** as release 1.2. One `make signoff` of commit 6c63b5a on a clean
checkout (8 threads, 07:11 to 09:51 UTC) built the layout, the ECO rounds on the routed database
and the ECO for the kit's standard-cell Liberty, and every own check and both sets of hand-off
views passed on the result. On that database `signoff run --release` gave SIGNOFF PASS under
both sign-off configurations, from commit 0875341: `signoff/upa.toml` (the flow's
standard-cell Liberty, revision 0.1.3, 30 groups) and `signoff/upa_kitlib.toml` (the kit's
revision 0.1.4 with its three corners, 31 groups). The kit's extra DRC rules (862) found no
marker. The record runs of the same database, which the sign-off command keeps apart from a
release, had failed crossings on one register that the configuration did not list (d9e0f7a
lists it) and passed every other group (runs/release_1_2.rst). The figures below are from that
database, the kit-library ECO variant.

| target | required | Liberty 0.1.3 | Liberty 0.1.4 | source |
|---|---|---|---|---|
| sustained throughput | 102.4 Msps, no sample dropped | 102.41 Msps, 0 dropped | same bench | bench workload |
| latency, last window sample to last minislot write | at most 2,112 slots, equal for every symbol | 2,088 for every symbol | same bench | `scripts/check_latency.py` |
| results bit-exact against the model | all runs | 15 of 15 bench items; gate-level runs pass (22 of 22) | same | sign-off bench and gatesim |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% lines and branches | 100% and 100%; 99.9% lines, 99.7% branches | same | sign-off mutants and coverage |
| core clock 115 MHz, slow corner with OCV | setup slack at least 0 | +0.135 ns | +0.102 ns | sign-off slack |
| hold, every corner | at least 0 | +0.069 ns | +0.051 ns | sign-off slack |
| clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 1.962 ns and 0.447 ns | 1.984 ns and 0.487 ns | `make check-clock` |
| clock pin slew | 150 ps at typical | 97.0 ps worst | 100.2 ps worst | sign-off clocks |
| fanout, slew, capacitance | fanout at most 24, kit limits | all met | all met | sign-off electrical |
| stage balance | worst stage-boundary slacks within 1.0 ns | 0.450 ns spread | 0.438 ns spread | `make check-balance` |
| floorplan | 1.6:1, 54% at RTL freeze | 60.0% of the core after placement, 68.2% with macros, routed | same | `make check-floorplan`, sign-off placement |
| scan | full scan, chains of at most 1,000 flops, clk and hclk apart | 10 chains, 8,901 flops, every chain shifts | same | `make scan-sim` |
| static IR drop | at most 3% per rail | 0.11% (1.35 mV) fed over every TopMetal1 pin | 0.11% (1.38 mV) | sign-off ir |
| routing, DRC, LVS | no violation, Metal1 to Metal5 | 0 router violations, DRC and LVS pass | same | sign-off routing, antenna, drc, lvs; `make extra-drc` |
| Liberty models against flat timing, both corners and modes | at most 10 ps optimistic, 100 ps pessimistic | 0 optimistic, at most 57 ps pessimistic | 0 optimistic, at most 55 ps pessimistic | `make views-compare` |
| power | | 153.7 mW, clock tree 75.2 mW | 156.1 mW, clock tree 76.6 mW | sign-off power |
| size | about 33,000 cells | 74,645 cells at FFT_WIDTH 13, 99,319 placed | same | sign-off size |

The block's outline is fixed since RTL freeze (commit 1c383b2): core 1470.24 x 2351.16 um, die
1510.56 x 2391.48 um (3,612,474 um2). The clock arrival at the block's sinks for the chip top, by
corner, is in doc/integration.rst, with the hand-off views that `make views` builds.

## Releases

| release | commit | database | `signoff run ... --release` |
|---|---|---|---|
| 1.0 | d8e2a9d | clean `make signoff` of 63d3d19 | SIGNOFF PASS, 30 groups |
| 1.1 | 722965f | clean `make signoff` of 722965f, final DEF equal to 1.0's | SIGNOFF PASS, 30 groups |
| 1.2 | 0875341 | clean `make signoff` of 6c63b5a | SIGNOFF PASS, 30 groups (0.1.3), SIGNOFF PASS, 31 groups (0.1.4) |

The history of each release and the runs behind it are in runs/releases.rst. The hand-off
views are described in doc/integration.rst; `make views FLOW_VARIANT=<variant>` builds them from
any routed database.

## What is closed and what is open

Closed: the specification and interface description, the bit-exact reference model, the
full-size RTL with resets that meet the clocks only on their edges, the self-checking testbench
(every run passes bit-exact, on RTL and on the final netlist, including the shortest fabric
reset), mutants and coverage, the constraints for both modes with every crossing listed, scan
chains and their shift simulation, the clock trees, setup, hold and the electrical limits
under both standard-cell Liberty revisions, the stage balance, the flow to GDS with its ECO
rounds that `make signoff` runs end to end, DRC, LVS and antennas, the kit's extra DRC rules,
the floorplan, the hand-off views of both revisions in functional and scan shift mode within
10 ps optimistic and 100 ps pessimistic of flat timing, the IR drop, and the integration notes.
`signoff/pending` is empty.

Open:

- a rebuild on another machine: the global-route stage has given different databases on
  different machines from the same clock tree database; the cause was not found
  (runs/rebuild.rst, runs/releases.rst).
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
