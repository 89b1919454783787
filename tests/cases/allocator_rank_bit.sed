# ------------------------------------------------------------------
# allocator_rank_bit.sed
# Rank bit 0 stuck at 1 out of reset
# ------------------------------------------------------------------
# breaks rtl/spine_allocator.sv
s/rank\[o\]\[i\] <= starving_to\[i\]\[o\] ? 2'd3 :$/rank[o][i] <= 2'(o == 1 \&\& i == 4) | (starving_to[i][o] ? 2'd3 :/
s/^\( *single *? 2'd2 : 2'd1\);$/\1);/
