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

# Register files
# The core's M5 straps crossed each macro's M4 rails only once or twice,
# and the drop there exceeded the partition's share.  Denser M5 straps over
# the macros are tied down to every rail and up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo $::env(PDN_SRAM_HALO)
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_supplies

save_stage 2_pdn
