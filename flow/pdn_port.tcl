# ------------------------------------------------------------------
# pdn_port.tcl
# Port partition power grid with M6 pins
# ------------------------------------------------------------------

source flow/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the core.  The M6 straps are the partition's
# supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs take their supply from the M5 straps that cross their M4 rails.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo $::env(MACRO_PLACE_HALO)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies

save_stage 2_pdn
