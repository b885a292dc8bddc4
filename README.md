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

The block is **signed off**: one `make signoff` of commit 63d3d19 on a clean
checkout, in one piece with no step by hand, gave SIGNOFF PASS (28 groups)
from the sign-off command, and every one of the project's own checks passed
in the same run (runs/balanced_run.rst). The figures below are from that run
and `runs/signoff.csv` holds them. A second clean `make signoff`, of commit
d8e2a9d, which has the emptied pending list and the same flow, RTL and
constraints, gave the same verdict and checks and a final DEF equal byte for
byte. The current commit differs from d8e2a9d only in documents and run
records.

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

| target | required | clean run of 63d3d19 | source |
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
| static IR drop | at most 3% per rail | 0.09%, fed over every TopMetal1 pin (an estimate until the chip's feed points are given) | sign-off ir |
| routing, DRC, LVS | no violation, Metal1 to Metal5 | 0 router violations, DRC and LVS pass | sign-off routing, antenna, drc, lvs |
| power | | 153.5 mW, clock tree 74.9 mW | sign-off power |
| size | about 33,000 cells | 74,517 cells at FFT_WIDTH 13, 99,310 placed | sign-off size |

The clock arrival at the block's sinks for the chip top, by corner, is in
doc/integration.rst, with the hand-off views that `make views` builds.

## Release 1.0

Release 1.0 of `upa` was first judged on the clean run of 3319134 by
`signoff run signoff/upa.toml --release` at commit a7ddf14: SIGNOFF FAIL,
27 groups passed, slack and electrical failed, since a release allows
nothing open. The kit's extra DRC rules were not run, as the command leaves
them out of a release of over 10,000 cells. Release 1.0 went out from the
database of that run's layout with the ECO of 21f5d54:
`signoff run signoff/upa.toml --release` from commit fcc6d40 on it gave
**SIGNOFF PASS** with 29 groups passed, the record included (again without
the extra DRC rules). The project's stage balance script failed on that
database (1.901 ns). The database of the clean run of 63d3d19, on which
the stage balance passes, also meets the release bars:
`signoff run signoff/upa.toml --release` from commit d8e2a9d on it gave
**SIGNOFF PASS** with 30 groups passed, the lock and the record included
(again without the extra DRC rules). The hand-off
views are described in doc/integration.rst; `make views
FLOW_VARIANT=base_eco` builds them from any routed database.

## What is closed and what is open

Closed: the specification and interface description, the bit-exact
reference model, the full-size RTL, the self-checking testbench (every run
passes bit-exact, on RTL and on the final netlist), mutants and coverage,
the constraints for both modes with every crossing listed, scan chains and
their shift simulation, the clock trees (insertion, skew and every clock
pin's slew within target), setup, hold and the electrical limits, the stage
balance, estimates that match extraction (runs/rc_correlation.rst), the flow
to GDS with two ECO rounds that `make signoff` runs end to end, DRC, LVS and
antennas, the floorplan, the hand-off views with their checks and
comparison, and the integration notes. `signoff/pending` is empty.

Open:

- the stage balance has 0.068 ns in hand after the ECO, whose hold repair
  does not see the boundaries (runs/balanced_run.rst).
- repeats across machines: on this machine at 8 threads every stage,
  the ECO included, repeats line for line (runs/repeatability.rst). A
  trial with the same settings but without the flow's balance printout
  inside the incremental global route gave a different routed database
  (runs/stage_balance.rst).
- the IR drop with the chip's real feed points. The cell count is more than
  twice the planned 33,000.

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
`make final`, `make eco`, `make check-clock`, `make check-balance`,
`make views` and `make views-compare` (hand-off views and their comparison
with the routed block), `make signoff` (the whole sign-off from a clean
checkout, hours), `make scan-sim`, `make picture`, `make tables`, `make cases`,
`scripts/check_latency.py` and `scripts/four_state.sh`.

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
