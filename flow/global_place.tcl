# ------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

source flow/open.tcl

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

save_stage 4_global_place
