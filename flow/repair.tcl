# ------------------------------------------------------------------
# repair.tcl
# Setup and hold repair behind the tree at both corners
# ------------------------------------------------------------------

source flow/open.tcl

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every switching port needs a buffer of its own between it and the
# logic.  A port whose net already meets exactly one buffer keeps it;
# the others get one beside the pin, kept from later repairs.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
proc lone_buffer {net direction} {
  set others 0
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {($direction eq "INPUT" && $side eq "in") || ($direction eq "OUTPUT" && $side eq "out")} {
      if {[string match BUF* $master]} { incr buffers } else { incr others }
    } elseif {$direction eq "OUTPUT"} {
      incr others
    }
  }
  return [expr {$buffers == 1 && $others == 0}]
}
set added 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set direction [$term getIoType]
  if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} continue
  if {[$term getName] in $clock_ports || [lone_buffer $net $direction]} continue
  # The port keeps its net's name, and the logic's side takes a new one,
  # because a reader that joins nets to ports by name would otherwise
  # see the buffer and the port drive one net.
  set name [regsub -all {[^A-Za-z0-9_]} [$term getName] _]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
  set original [$net getName]
  $net rename port_core_$name
  set outside [odb::dbNet_create $block $original]
  $term disconnect
  $term connect $outside
  set pin_side  [expr {$direction eq "INPUT" ? "A" : "Y"}]
  set core_side [expr {$direction eq "INPUT" ? "Y" : "A"}]
  [$buffer findITerm $pin_side] connect $outside
  [$buffer findITerm $core_side] connect $net
  set box [$term getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  incr added
}

# A partition's view is timed with its budget's small load on each
# output, so the spine-edge outputs that feed the top's long wires get a
# buffer of their own beside the pin.
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set pin_buffers 0
if {[setting PARTITION_PIN_BUFFER] ne ""} {
  set pin_master [[ord::get_db] findMaster $::env(PARTITION_PIN_BUFFER)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![string match $::env(PARTITION_PIN_PATTERN) $pin]} continue
      set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]
      set buffer [odb::dbInst_create $block $pin_master pin_buffer_$name]
      set inner [odb::dbNet_create $block pin_net_$name]
      $iterm disconnect
      $iterm connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      set box [$iterm getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set_dont_touch [get_cells [$buffer getName]]
      incr pin_buffers
    }
  }
}

global_connect
detailed_placement
puts "repair: $added ports and $pin_buffers partition pins buffered"

# ------------------------------------------------------------------
# Electrical limits and timing
# ------------------------------------------------------------------

# The scan enable is held by case analysis in this mode, so its tree
# is repaired only when asked for.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
set design_options {}
if {[setting REPAIR_SLEW_MARGIN] ne ""} { lappend design_options -slew_margin $::env(REPAIR_SLEW_MARGIN) }
if {[setting REPAIR_CAP_MARGIN] ne ""}  { lappend design_options -cap_margin $::env(REPAIR_CAP_MARGIN) }
if {[setting REPAIR_WIRE_LENGTH] ne ""} { lappend design_options -max_wire_length $::env(REPAIR_WIRE_LENGTH) }
repair_design {*}$::env(REPAIR_DESIGN_ARGS) {*}$design_options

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
