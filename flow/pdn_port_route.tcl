# ------------------------------------------------------------------
# pdn_port_route.tcl
# Partition grid at its routing density
# ------------------------------------------------------------------

# The placer reads power straps as blocked M5, so the partition is placed
# and its tree built on the floorplan's grid, and the grid is drawn again
# here with the denser M5 straps that the partition's drop needs.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup
pdngen -reset

set ::env(PDN_M5_PITCH) $::env(PDN_M5_ROUTE_PITCH)
source $::env(PDN_GRID_TCL)
