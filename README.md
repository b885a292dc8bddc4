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

The block is **not signed off**. RTL freeze is declared at commit
1c383b2. The outline was fixed then so that cells and macros fill 54% of the
core at 1.6:1: core 1470.24 x 2351.16 um, die 1510.56 x 2391.48 um
(3,612,474 um2). The full run of `make signoff` on a clean checkout of
dbfc03e (runs/freeze_run.rst) routed the frozen design to GDS with one ECO
round; its second ECO round stopped with an error. The sign-off command on
that database gave SIGNOFF FAIL with 24 groups passed (DRC, LVS, gate-level
simulation, equivalence, crossings, routing and IR drop among them), setup
in func at -1.391 ns and slew and capacitance open; the stage balance
script failed at a 3.634 ns spread, and the clock, latency, four-state, scan
and floorplan scripts passed. Rows
marked with an older commit come from the layout before freeze. Every miss
stands in `signoff/pending`.

| target | required | measured | source |
|---|---|---|---|
| sustained throughput | 102.4 Msps, no sample dropped | 102.41 Msps, 0 dropped | bench workload, `signoff --only bench`, 770988f |
| latency, last window sample to last minislot write | at most 2,112 slots, equal for every symbol | 2,076 for every symbol | bench, `scripts/check_latency.py`, 770988f |
| results bit-exact against the model | all runs | 9 of 9 runs | `signoff --only bench`, 770988f |
| mutants and coverage | 26 of 30, 14 of 20 in control; 90% lines and branches | 30 of 30, 20 of 20; 99.9% lines, 99.7% branches | `signoff --only coverage,mutants`, 770988f |
| core clock 115 MHz, slow corner with OCV | setup slack at least 0 | -1.39 ns after one ECO round (ECO's own extraction, both corners), freeze run; -0.500 ns in func and -1.46 ns in shift by sign-off before freeze | runs/freeze_run.rst (dbfc03e), runs/first_eco.rst |
| hold, both corners | at least 0 | +0.03 ns after one ECO round (ECO's own extraction), freeze run | runs/freeze_run.rst, dbfc03e |
| clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 2.134 ns and 0.475 ns, routed and extracted | `make check-clock`, runs/first_routed.rst |
| fanout, slew, capacitance | fanout at most 24, kit limits | 55 slew and 65 capacitance misses at the slow corner | sign-off electrical, runs/first_eco.rst |
| stage balance | worst stage-boundary slacks within 1.0 ns | 4.30 ns spread | `make check-balance`, runs/first_routed.rst |
| floorplan | 1.6:1, 54% at RTL freeze | core 1470.24 x 2351.16 um, 54.0% at freeze, 54.4% of cells and 65.3% with macros routed | doc/floorplan.rst, runs/freeze_run.rst (dbfc03e) |
| scan | full scan, chains of at most 1,000 flops, clk and hclk apart | 9 chains (8 on clk of 961 or 962 flops, 1 on hclk of 158), every chain shifts | `make scan-sim`, cdda791 |
| static IR drop | at most 3% per rail | 0.09%, fed over every block pin (an estimate until the chip's feed points are given) | sign-off ir, runs/first_eco.rst |
| routing, DRC, LVS | no violation, Metal1 to Metal5 | 0 router violations, no open or short, antennas clean after the second ECO round; DRC and LVS pass (first round) | sign-off routing, antenna, drc, lvs, runs/first_eco.rst |
| power | | 143.8 mW with the workload's activity | sign-off power, runs/first_eco.rst |
| size | about 33,000 cells | 73,491 cells at FFT_WIDTH 13 (freeze), 95,952 routed with tree, scan and repair | runs/freeze_run.rst, dbfc03e |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact
reference model, the full-size RTL, the self-checking testbench (every run
passes bit-exact), mutants and coverage, the constraints for both modes with
every crossing listed, scan chains and their shift simulation, a designed
clock tree that meets its insertion and skew targets on the routed layout,
the flow to GDS with an ECO stage, the floorplan, placement and early
sign-off checks in CI, and RTL freeze with the outline fixed at 54%.

Open: setup at the slow corner, slew and capacitance limits, the hclk
clock-pin slew, the stage balance (which needs the pipeline rebalanced in the
RTL), the second ECO round (GRT-0703 in repair), the sign-off run on the
frozen layout, gate-level simulation, the IR drop with the chip's real feed
points, and sign-off as a whole. The cell count is more than twice the
planned 33,000 at the smallest allowed transform word.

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
`make final`, `make eco`, `make check-clock`, `make check-balance`, `make views`, `make signoff` (the whole sign-off from a clean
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
