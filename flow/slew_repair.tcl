# ------------------------------------------------------------------
# slew_repair.tcl
# Mend the last slew violations net by net
# ------------------------------------------------------------------

# Each net over the limit is mended alone, so no other net loses its
# wires.  A weak driver is sized up in place.  A strong driver on a long
# wire gets a repeater halfway to its far loads instead, because there
# the wire's resistance sets the slew and a larger driver gains little.

proc slew_violations {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

proc driver_of {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::pin_direction $pin] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc place_of {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The timer takes extracted wires by way of a SPEF file.
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::results/slew_repair.spef
  read_spef $::results/slew_repair.spef
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set limit $::env(ECO_SLEW_TARGET)
set strong $::env(ECO_SLEW_STRONG_DRIVE)

set slew_held [free_ports [expr {[info exists ::env(ECO_SLEW_FREE_PORTS)] ? $::env(ECO_SLEW_FREE_PORTS) : ""}]]

set touched {}
set added 0
set resized 0
for {set round 1} {$round <= $::env(ECO_SLEW_ROUNDS)} {incr round} {
  extract_for_timing
  set nets [slew_violations $limit]
  puts "slew repair: round $round, [llength $nets] nets over $limit ps"
  if {![llength $nets]} break

  global_route -start_incremental
  set changed {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]

    # A partition's output is driven by the port buffer inside it, and a
    # buffer beside a partition pin keeps its size, so their nets get a
    # repeater like a strong driver's.
    if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      lassign [list BUF $strong R] kind drive vt
    } elseif {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(\w+)$} $master -> kind drive vt]} {
      continue
    }

    # Weak driver
    if {$drive < $strong} {
      set bigger ${kind}x${strong}[expr {$kind eq "BUF" ? "f" : ""}]_ASAP7_75t_$vt
      if {[get_lib_cells -quiet */$bigger] eq ""} continue
      replace_cell [sta::find_instance [$inst getName]] $bigger
      lappend changed $inst
      incr resized
      puts "slew repair: [$inst getName] $master to $bigger"
      continue
    }

    # Strong driver on a long wire
    lassign [place_of $driver] x0 y0
    set loads {}
    set far 0
    foreach pin [get_pins -of_objects $net] {
      if {$pin eq $driver} continue
      lassign [place_of $pin] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend loads [list $pin $x $y $distance]
      set far [expr {max($far, $distance)}]
    }
    # A held load, such as a port's own buffer, keeps its net.
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load pin x y distance
      if {$distance * 2 < $far} continue
      set load_inst [sta::sta_to_db_inst [$pin instance]]
      if {$load_inst ne "NULL" && $load_inst ne "" && [$load_inst isDoNotTouch]} continue
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    if {!$count} continue
    set x [expr {($x0 + $sum_x / $count) / 2.0 / $dbu}]
    set y [expr {($y0 + $sum_y / $count) / 2.0 / $dbu}]
    incr added
    set buffer [insert_buffer -buffer_cell BUFx${strong}f_ASAP7_75t_$vt -load_pins $pins \
      -location [list $x $y] -buffer_name slew_buffer$added -net_name slew_net$added]
    lappend changed [sta::sta_to_db_inst $buffer]
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      lappend changed $inst
    }
    puts [format "slew repair: [get_full_name $net] of %.0f um, %d of %d loads behind a repeater at %.1f %.1f" \
      [expr {double($far) / $dbu}] $count [llength $loads] $x $y]
  }

  # Only the new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of every changed cell are routed again.
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 {*}$::env(DETAIL_ROUTE_ARGS)
  set touched {}
}
extract_for_timing
set nets [slew_violations $limit]
puts "slew repair: $resized drivers sized up, $added repeaters, [llength $nets] nets left over $limit ps"

hold_ports $slew_held

# The constraints set no limit of their own, so the cells' limits hold
# again once this one lies far above them.
set_max_transition 10000 [current_design]
