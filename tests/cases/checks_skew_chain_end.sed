# ------------------------------------------------------------------
# checks_skew_chain_end.sed
# Spine scan chain ends planned 50 ps earlier
# ------------------------------------------------------------------
s/core_clk chain_end 456/core_clk chain_end 406/
