# ------------------------------------------------------------------
# repair.tcl
# Setup and hold repair behind the tree at both corners
# ------------------------------------------------------------------

source flow/open.tcl

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Electrical limits
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design

# Setup, then hold, at both corners.  Hold keeps a margin for the
# routed wires and for the parent level's view of the pins.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement
check_supplies 1
check_endpoints

save_stage 8_repair

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source flow/summary.tcl
estimate_parasitics -placement
stage_summary 8
