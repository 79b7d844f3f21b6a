# ----------------------------------------------------------------------
# normanby_arb_8000.limits.toml: limits of the 8000 MT/s grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# RAM power for the drop analysis
[power]
macro_mw.fakeregfile_32x46 = 1.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# clk_dfi at one eighth of the 8.0 Gb/s pin rate
[[timing.clock]]
name           = ["clk_dfi"]
modes          = ["func", "capture"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.033]

# clk_noc at 1.005 GHz, never below clk_dfi with a 0.5% down-spread
[[timing.clock]]
name           = ["clk_noc"]
modes          = ["func", "capture"]
period_ns      = 0.995
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift", "capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Ingress lanes
[[timing.port]]
name      = ["ig*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

# Egress ports
[[timing.port]]
name      = ["eg*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]

# APB
[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_pc_rate_permille"
min    = 500

[[goal]]
figure = "bench_lane_rate_permille"
min    = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max    = 12

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# A 1.4:1 rectangle at 52% utilization of the frozen netlist, with its
# scan flops, taps and supply ring: 166.4 x 118.8 um
[[goal]]
figure = "die_area_um2"
max    = 19800
