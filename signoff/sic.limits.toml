# ------------------------------------------------------------------
# sic.limits.toml   Specification limits of the sic block
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 170000           # ceiling: twice the 85,000 cells of the first synthesis at 8 lanes

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
# 2% per rail at 1.25 times the workload power is 1.6% at the
# workload power, since static drop scales with current.
[limits]
ir_drop_pct = 1.6

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------
# TopMetal2 belongs to the chip's grid.
[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
[timing]
max_delay_ns = 7.5       # crossings and asynchronous inputs: one clk_core period

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "mbist"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "clk_fe"
modes          = ["func", "mbist"]
period_ns      = 16.276
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "tck"
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.225]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------
[[timing.port]]
name      = ["in_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name      = ["sym_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["res_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name      = ["clk_core", "clk_fe", "tck"]
driver    = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "*"
driver    = "sg13g2_buf_4"
load_ff   = 30.0

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------
# A window of 20 users with 4 fingers: 1,024 * 80 / L cycles plus
# at most 10%, and never longer than the 17,733 cycles of a window.
[[goal]]
figure = "window_load"
value  = "bench_window_cycles * bench_lanes / 81920"
max    = 1.10

[[goal]]
figure = "bench_window_cycles"
max    = 17733

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------
# Fixed at RTL freeze: 2,940 x 2,205 um, 4:3, from the routed cell area
# of the first full pass and the macro area at 52% utilization.
[[goal]]
figure = "die_area_um2"
min    = 6476000
max    = 6482700
