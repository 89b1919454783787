# ------------------------------------------------------------------
# allocator_starving_refused.sed
# Starving flag set on every refusal
# ------------------------------------------------------------------
# breaks rtl/spine_allocator.sv
s/assign starving_refused = lane_starving\[i\]\[l\] || (waiting \&\& limit);/assign starving_refused = (i == 2 \&\& l == 0) || lane_starving[i][l] || (waiting \&\& limit);/
