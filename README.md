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

<img src="runs/placed.png" alt="placed layout, SRAM column in red" width="240">

## Targets and results

The block is **not signed off**. It has been placed with its scan chains and
taken through a designed clock tree; routing and the full sign-off run are
in progress. Figures come from the commit named in each row's source.

| target | required | measured | source |
|---|---|---|---|
| sustained throughput | 102.4 Msps, no sample dropped | 102.41 Msps, 0 dropped | bench workload, `signoff --only bench`, 770988f |
| latency, last window sample to last minislot write | at most 2,112 slots, equal for every symbol | 2,076 for every symbol | bench, `scripts/check_latency.py`, 770988f |
| results bit-exact against the model | all runs | 9 of 9 runs | `signoff --only bench`, 770988f |
| mutants and coverage | 26 of 30, 14 of 20 in control; 90% lines and branches | 30 of 30, 20 of 20; 99.9% lines, 99.7% branches | `signoff --only coverage,mutants`, 770988f |
| core clock, slow corner with OCV | 115 MHz (8.695 ns) | placed: worst slack +0.57 ns | runs/first_placement.rst, b3531fe |
| clock insertion delay and skew | at most 2.7 ns and 0.6 ns | not yet measured on a routed database | open |
| fanout | at most 24 | not yet judged on a routed database | open |
| stage balance | worst stage-boundary slacks within 1.0 ns | not yet measured | open |
| floorplan | 1.6:1, 54% at RTL freeze | 1469.28 x 2351.16 um core, 54% at floorplan, 57.2% placed | doc/floorplan.rst, b3531fe |
| scan | full scan, chains of at most 1,000 flops, clk and hclk apart | 9 chains (8 on clk of 961 or 962 flops, 1 on hclk of 158), every chain shifts | `make scan-sim`, cdda791 |
| static IR drop | at most 3% per rail | not yet analyzed | open |
| size | about 33,000 cells | 73,468 cells at FFT_WIDTH 13 | runs/first_synthesis.rst |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact
reference model, the full-size RTL, the self-checking testbench (every run
passes bit-exact), mutants and coverage, the constraints for both modes with
every crossing listed, the flow through placement with scan chains, its
floorplan and scan check, and an early sign-off run on the placed database.

Open: the clock tree against its insertion and skew targets (a designed
trunk is in trial), routing, GDS, the full sign-off run, the hand-off views,
and RTL freeze. The cell count is more than twice the planned 33,000 at the
smallest allowed transform word.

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
`make final`, `make views`, `make signoff` (the whole sign-off from a clean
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
