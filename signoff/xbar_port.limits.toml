# ------------------------------------------------------------------
# xbar_port.limits.toml
# Port partition targets from the specification
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 42000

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
# Power and routing
# ------------------------------------------------------------------

# Partition share of the 3% static drop; the top level holds 2.1%.
[limits]
ir_drop_pct = 0.8

# The specification assumes 2 mW per register file at full load.  The
# register file's Liberty view already draws about 6 mW an instance from
# its two clock pins at 1.125 GHz, and macro_mw would be added on top of
# that, so the register file has no macro_mw entry and the drop is judged
# with its Liberty power alone, the larger figure.

[routing]
top_layer        = "M6"
top_supply_layer = "M6"
