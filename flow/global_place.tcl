# ------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------

source flow/open.tcl

# Inputs
check_macros
check_supplies
check_endpoints 1

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY)

# Cells added by the placer's repair
check_supplies

save_stage 4_global_place
