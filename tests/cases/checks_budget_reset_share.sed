# ------------------------------------------------------------------
# checks_budget_reset_share.sed
# Raw core reset given 850 ps outside the partition
# ------------------------------------------------------------------
s/^set_input_delay -clock core_clk -max 588.9 \[get_ports core_rst_n\]$/set_input_delay -clock core_clk -max 850 [get_ports core_rst_n]/
