# ------------------------------------------------------------------
# checks_budget_tight.sed
# Allocator-side output budget tightened by 60 ps
# ------------------------------------------------------------------
s/^set_output_delay {\*}\$core -max 664 \$allocator_outputs$/set_output_delay {*}$core -max 724 $allocator_outputs/
