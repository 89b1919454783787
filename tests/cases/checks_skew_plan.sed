# ------------------------------------------------------------------
# checks_skew_plan.sed
# Crossbar output registers planned 30 ps later
# ------------------------------------------------------------------
s/core_clk crossbar 503/core_clk crossbar 533/
