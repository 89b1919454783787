# ------------------------------------------------------------------
# checks_budget_scan_clock.sed
# Ring chain's input budgeted on core_clk
# ------------------------------------------------------------------
s/^set_input_delay  {\*}\$ring -max 444 \$ring_scan_inputs$/set_input_delay  {*}$core -max 444 $ring_scan_inputs/
