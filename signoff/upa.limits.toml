# Kakinada-UPA, flat macro on IHP SG13G2: the specification's targets.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
kind = "block"
kit = "ihp-sg13g2"

# the specification's estimate is about 33,000 cells; the ceiling is twice that
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_fanout = 24
max_delay_ns = 8.0

# scan shift: both clock ports carry the 25 MHz shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# functional: core 115 MHz, fabric 50 MHz, asynchronous to each other
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# no other clock is planned; any other is held to the core period
[[timing.clock]]
name = "*"
period_ns = 8.695
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "stb_*"
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# HRESETn is an AHB-Lite signal, released in step with hclk
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

# scan ports exist only once the chains are stitched
[[timing.port]]
name = "scan_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
optional = true

[[timing.port]]
name = "scan_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]
optional = true

[[goal]]
figure = "bench_sustained_msps"
min = 102.4

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "bench_latency_samples"
max = 2112

# outline fixed at RTL freeze: cells and macros fill 54% of a 1.6:1 core
[[goal]]
figure = "die_area_um2"
max = 3612475
