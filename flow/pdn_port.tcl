# ------------------------------------------------------------------
# pdn_port.tcl
# Port partition power grid with M6 pins
# ------------------------------------------------------------------

source flow/open.tcl

source $::env(PDN_GRID_TCL)

save_stage 2_pdn
