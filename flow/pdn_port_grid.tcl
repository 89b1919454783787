# ------------------------------------------------------------------
# pdn_port_grid.tcl
# Port partition rails, straps and segmented M6 pins
# ------------------------------------------------------------------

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

# Supply pins in segments
# The tile's drop analysis feeds a block's current into the middle of
# each of its supply pin shapes.  A pin that spans the whole strap then
# takes the partition's whole current on its centre line, so each M6
# pin is cut into shapes of about PDN_PIN_SEGMENT along the same metal.
set block [ord::get_db_block]
set segment [expr {round($::env(PDN_PIN_SEGMENT) * [$block getDefUnits])}]
set shapes 0
foreach name {VDD VSS} {
  set term [$block findBTerm $name]
  foreach pin [$term getBPins] {
    set boxes [lmap box [$pin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $term]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set count [expr {max(1, round(double($x1 - $x0) / $segment))}]
      for {set i 0} {$i < $count} {incr i} {
        set left  [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set right [expr {$x0 + ($x1 - $x0) * ($i + 1) / $count}]
        odb::dbBox_create $pin $layer $left $y0 $right $y1
        incr shapes
      }
    }
    $pin setPlacementStatus $status
  }
}
puts "pdn: supply pins in $shapes shapes"
check_supplies

