# ------------------------------------------------------------------
# pdn_tile.tcl
# Tile power mesh on M8 and M9 down to the partitions
# ------------------------------------------------------------------

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channel rails, M7 straps over everything, and the M8 and M9
# mesh.  The partitions block M1 to M6, so the lower straps stop at them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) \
  -pitch $::env(PDN_M7_PITCH) -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck's via spacing needs wider cut pitches between M6 and M7 and
# between M8 and M9 than the grid builder picks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M67_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M89_CUT_PITCH)

# Partitions: the M7 straps drop onto their M6 supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells xbar_port \
  -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch $::env(PDN_M67_CUT_PITCH)

pdngen
check_supplies

save_stage 2_pdn
