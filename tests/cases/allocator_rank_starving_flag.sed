# ------------------------------------------------------------------
# allocator_rank_starving_flag.sed
# Starving flag stuck at 0 in one rank
# ------------------------------------------------------------------
# breaks rtl/spine_allocator.sv
s/^\( *\)starving\[i\]       ? 2'd0 :$/\1starving[i] \&\& !(o == 5 \&\& i == 3) ? 2'd0 :/
