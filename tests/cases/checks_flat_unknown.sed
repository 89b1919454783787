# ------------------------------------------------------------------
# checks_flat_unknown.sed
# Partition constraint that the flat tile cannot place
# ------------------------------------------------------------------
$a\
set_disable_timing [get_cells u_core_reset.first*]
