# ------------------------------------------------------------------
# bannock_xbar.limits.toml
# Tile top-level targets from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 36000

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "link*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "row_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------

# Top-level share of the 3% static drop; each partition holds 0.8%.
[limits]
ir_drop_pct = 2.1

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Throughput and latency from the testbench
# ------------------------------------------------------------------

# Lowest port, percent of one flit per cycle (288 Gb/s).
[[goal]]
figure = "bench_permutation_pct"
min    = 100.0

[[goal]]
figure = "bench_uniform_pct"
min    = 65.0

[[goal]]
figure = "bench_rowbus_cycles"
min    = 3
max    = 3

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Fixed at the RTL freeze: 381.024 x 412.560 um from the partitions at
# 53% start utilization.  The outline never grows.
[[goal]]
figure = "die_area_um2"
max    = 157196
