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
(3,612,474 um2). After freeze, the host response was registered ahead of its
FIFO (e596c54), for a setup miss that the sign-off reported on the host read
path.

`make signoff` on a clean checkout of e8e0ded (freeze RTL) ran to its end in
1 h 51 min (runs/clean_run.rst): SIGNOFF OPEN, setup at -1.127 ns. The best
routed database so far is the layout of 69cf977 with the ECO of 9e47940,
which the current commit rebuilds (runs/eco_rework.rst). The sign-off
command on it gave SIGNOFF FAIL with 25 groups passed (DRC, LVS, gate-level
simulation, equivalence, crossings, antennas, routing and IR drop among
them), setup at -0.196 ns, 7 slew and 1 capacitance misses, and one hclk
clock pin over its slew limit, which was not yet listed as pending then and
reads OPEN now that it is. The stage balance script failed at a
3.620 ns spread, and the clock, latency, four-state, scan and floorplan
scripts passed. Figures below come from that run unless a row names
another. Every miss stands in `signoff/pending`.

| target | required | measured | source |
|---|---|---|---|
| sustained throughput | 102.4 Msps, no sample dropped | 102.41 Msps, 0 dropped | bench workload, sign-off run of 69cf977 |
| latency, last window sample to last minislot write | at most 2,112 slots, equal for every symbol | 2,076 for every symbol | `scripts/check_latency.py`, 69cf977 |
| results bit-exact against the model | all runs | 13 of 13 bench items, 18 of 18 gate-level items | sign-off bench and gatesim, 69cf977 |
| mutants and coverage | 26 of 30, 14 of 20 in control; 90% lines and branches | 30 of 30 caught (and 1 equivalent), 20 of 20; 99.9% lines, 99.7% branches | sign-off mutants and coverage, 69cf977 |
| core clock 115 MHz, slow corner with OCV | setup slack at least 0 | -0.196 ns, 30 of 20,352 endpoints (func); -1.127 ns at freeze RTL | sign-off slack, runs/eco_rework.rst (69cf977, 9e47940), runs/clean_run.rst (e8e0ded) |
| hold, both corners | at least 0 | +0.046 ns | sign-off slack, 69cf977 |
| clock insertion delay and skew | at most 2.7 ns and 0.6 ns | 2.154 ns and 0.505 ns, routed and extracted | `make check-clock`, 69cf977 |
| clock pin slew | kit limits | 1 hclk pin at 184 ps against 150 ps (typical corner) | sign-off clocks, 69cf977 |
| fanout, slew, capacitance | fanout at most 24, kit limits | fanout met; 7 slew and 1 capacitance misses at the slow corner, none at the fast | sign-off electrical, 69cf977 |
| stage balance | worst stage-boundary slacks within 1.0 ns | 3.620 ns spread (u_twiddle3 0.544 ns, u_stage9 4.164 ns) | `make check-balance`, 69cf977 |
| floorplan | 1.6:1, 54% at RTL freeze | core 1470.24 x 2351.16 um, 54.0% at freeze, 57.7% placed, 65.3% with macros routed | `make check-floorplan`, 69cf977 |
| scan | full scan, chains of at most 1,000 flops, clk and hclk apart | 9 chains (8 on clk, 1 on hclk of 158), every chain shifts on the final netlist | `make scan-sim`, 69cf977 |
| static IR drop | at most 3% per rail | 0.10%, fed over every block pin (an estimate until the chip's feed points are given) | sign-off ir, 69cf977 |
| routing, DRC, LVS | no violation, Metal1 to Metal5 | 0 router violations, antennas clean, DRC and LVS pass | sign-off routing, antenna, drc, lvs, 69cf977 |
| power | | 143.0 mW with the workload's activity | sign-off power, 69cf977 |
| size | about 33,000 cells | 73,568 cells at FFT_WIDTH 13, 96,213 placed with tree, scan and repair | sign-off size, 69cf977 |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact
reference model, the full-size RTL, the self-checking testbench (every run
passes bit-exact, on RTL and on the final netlist), mutants and coverage,
the constraints for both modes with every crossing listed, scan chains and
their shift simulation, a designed clock tree that meets its insertion and
skew targets on the routed layout, the flow to GDS with an ECO stage that
`make signoff` runs end to end, DRC, LVS and antennas, the floorplan,
placement and early sign-off checks in CI, and RTL freeze with the outline
fixed at 54%.

Open: setup at the slow corner (-0.196 ns), 8 slew and capacitance misses,
one hclk clock pin's slew, the stage balance (which needs the pipeline
rebalanced in the RTL), a second ECO round, the spread of results between
layouts of nearly the same netlist (runs/eco_rework.rst), the IR drop with
the chip's real feed points, and sign-off as a whole. The cell count is more
than twice the planned 33,000 at the smallest allowed transform word.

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
