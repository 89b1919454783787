# ------------------------------------------------------------------
# checks_budget_tight.sed
# Allocator-side output budget tightened by 30 ps
# ------------------------------------------------------------------
s/^set_output_delay {\*}\$core -max 664 \$allocator_outputs$/set_output_delay {*}$core -max 694 $allocator_outputs/
