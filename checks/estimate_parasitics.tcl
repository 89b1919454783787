# ------------------------------------------------------------------
# estimate_parasitics.tcl
# Placement estimate of one level's wires, as SPEF
# ------------------------------------------------------------------

source flow/open.tcl

estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
puts "estimate_parasitics: wrote $::env(SPEF_FILE)"
