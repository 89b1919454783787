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
# logic.  A port whose net already meets exactly one buffer keeps it,
# and the others get one beside the pin; both are kept from later
# repairs.  An output keeps its lone buffer only within
# PORT_BUFFER_REACH of the pin: one further away, held, would drive the
# pin through a long wire that no later repair at either level may mend.
# An input's long wire is driven from the parent level, which sees its
# load in the view and sizes its driver for it, and an added buffer
# there would cost the link inputs' tight inside share its delay.
set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
# The name of the one buffer that a port's net meets, or "" if the net
# meets anything else.
proc lone_buffer {net direction} {
  set others 0
  set buffers {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {($direction eq "INPUT" && $side eq "in") || ($direction eq "OUTPUT" && $side eq "out")} {
      if {[string match BUF* $master]} { lappend buffers [[$iterm getInst] getName] } else { incr others }
    } elseif {$direction eq "OUTPUT"} {
      incr others
    }
  }
  return [expr {[llength $buffers] == 1 && $others == 0 ? [lindex $buffers 0] : ""}]
}
# The distance in database units from an instance's centre to a pin's
# (a port's or an instance terminal's).
proc pin_distance {inst term} {
  set box [$inst getBBox]
  set pin [$term getBBox]
  return [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2)
                + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
}
set port_reach [expr {round($::env(PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron])}]
set added 0
set kept 0
set far_lone 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  set direction [$term getIoType]
  if {$net eq "NULL" || [$term getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} continue
  if {[$term getName] in $clock_ports} continue
  set lone [lone_buffer $net $direction]
  if {$lone ne ""} {
    if {$direction eq "INPUT" || [pin_distance [$block findInst $lone] $term] <= $port_reach} {
      set_dont_touch [get_cells $lone]
      incr kept
      continue
    }
    incr far_lone
  }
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
# buffer of their own beside the pin.  An open output gets none.
proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set pin_buffers 0
set pin_buffer_list {}

# The spine's registers fill the rows beside a partition's edge by the
# time the buffers are made, and legalization moved some buffers up to
# 30 um from their pins.  Such a buffer takes the free site nearest its
# pin among the fixed cells and the buffers placed before it, and is held
# there.
proc place_pin_buffers {entries} {
  set block [ord::get_db_block]
  set rows [dict create]
  set height 0
  set row_y0 ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$row_y0 eq "" || [$box yMin] < $row_y0} { set row_y0 [$box yMin] }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  # Sites held by fixed cells, by row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set moved 0
  set total 0.0
  set worst 0.0
  set order {}
  foreach entry $entries {
    lappend order [list [[[lindex $entry 1] getBBox] yMin] $entry]
  }
  foreach item [lsort -integer -index 0 $order] {
    lassign [lindex $item 1] buffer iterm inst
    set width [[$buffer getMaster] getWidth]
    set pin   [$iterm getBBox]
    set edge  [$inst getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set east  [expr {$pin_x > ([$edge xMin] + [$edge xMax]) / 2}]
    set home  [expr {($pin_y - $row_y0) / $height}]
    set best ""
    for {set step 0} {$step < 60} {incr step} {
      foreach index [lsort -unique [list [expr {$home + $step}] [expr {$home - $step}]]] {
        set y [expr {$row_y0 + $index * $height}]
        if {![dict exists $rows $y]} continue
        set dy [expr {abs($y + $height / 2 - $pin_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} continue
        foreach segment [dict get $rows $y] {
          lassign $segment x0 x1 site orient
          if {$east && ($pin_x > $x0 || [$edge xMax] < $x0 - 20000)} continue
          if {!$east && ($pin_x < $x1 || [$edge xMin] > $x1 + 20000)} continue
          set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
          for {set k 0} {$k * $site + $width <= $x1 - $x0} {incr k} {
            set x [expr {$east ? $x0 + $k * $site : $x1 - $k * $site - $width}]
            set cost [expr {abs($x + $width / 2 - $pin_x) + $dy}]
            if {$best ne "" && $cost >= [lindex $best 0]} break
            set clash 0
            foreach span $busy {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clash 1; break }
            }
            if {!$clash} { set best [list $cost $x $y $orient]; break }
          }
        }
      }
      if {$best ne "" && $step * $height > [lindex $best 0]} break
    }
    if {$best eq ""} {
      error "repair: no free site within 60 rows of [$iterm getInst] pin [[$iterm getMTerm] getName]"
    }
    lassign $best cost x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set total [expr {$total + $cost / 1000.0}]
    if {$cost / 1000.0 > $worst} { set worst [expr {$cost / 1000.0}] }
    incr moved
  }
  if {$moved} {
    puts [format "repair: %d partition pin buffers held beside their pins, mean %.2f um, farthest %.2f um" \
      $moved [expr {$total / $moved}] $worst]
  }
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
if {[setting PARTITION_PIN_BUFFER] ne ""} {
  set pin_master [[ord::get_db] findMaster $::env(PARTITION_PIN_BUFFER)]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![matches_any $::env(PARTITION_PIN_PATTERN) $pin]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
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
      lappend pin_buffer_list [list $buffer $iterm $inst]
      incr pin_buffers
    }
  }
}

global_connect
detailed_placement

# A buffer that legalization left beyond its reach of the pin is placed
# again beside it and held there, and the logic it overlaps moves.
if {$pin_buffers} {
  set reach [expr {round($::env(PARTITION_PIN_REACH) * [$block getDbUnitsPerMicron])}]
  set far {}
  foreach entry $pin_buffer_list {
    lassign $entry buffer iterm inst
    if {[pin_distance $buffer $iterm] > $reach} { lappend far $entry }
  }
  puts "repair: [llength $far] of $pin_buffers partition pin buffers legalized beyond $::env(PARTITION_PIN_REACH) um of their pins"
  if {[llength $far]} {
    place_pin_buffers $far
    detailed_placement
  }
}
puts "repair: $added ports buffered ($far_lone outputs beside a lone buffer beyond $::env(PORT_BUFFER_REACH) um), $kept lone port buffers kept and $pin_buffers partition pins buffered"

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
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap {*}[setting REPAIR_SETUP_ARGS]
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
