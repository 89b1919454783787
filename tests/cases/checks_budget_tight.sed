# ------------------------------------------------------------------
# checks_budget_tight.sed
# Spine-edge output budget tightened by 10 ps
# ------------------------------------------------------------------
s/^set_output_delay {\*}\$core -max 714 \$spine_outputs$/set_output_delay {*}$core -max 724 $spine_outputs/
