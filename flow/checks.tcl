# ------------------------------------------------------------------
# checks.tcl
# Stage checks that stop the flow on a broken input
# ------------------------------------------------------------------

# Every check prints one PASS or FAIL line.  A failure ends the session
# with an error, so the stage exits non-zero and make stops.
proc check_result {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
    return
  }
  puts [format "FAIL  %-22s %s" $name $detail]
  error "check $name failed"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A constraint whose object list is empty is dropped by the reader with
# a warning only, so the reader's own messages are searched for it.
proc read_constraints {file} {
  tee -variable text -quiet [list read_sdc $file]
  puts -nonewline $text
  set unmatched [regexp -all -line {(not found|does nothing|no valid objects)} $text]
  check_result sdc.objects [expr {$unmatched == 0}] \
    "$unmatched constraints in [file tail $file] name nothing"
}

# Inputs are not asked for a delay, because the raw resets are bound by
# a maximum delay alone.  Scan inputs stay open from the scan swap until
# the chains are stitched, so those stages pass allow_open_scan.
proc check_endpoints {{allow_open_scan 0}} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock \
                                -no_output_delay}
  set open_scan 0
  set faults {}
  set block [ord::get_db_block]
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning* $line] || [string match {\[*} $line]} continue
    if {$allow_open_scan && [regexp {^(.*)/SI$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan
        continue
      }
    }
    lappend faults $line
  }

  # The check counts timing checks only, so a pin that a maximum delay
  # bounds (the resets at the partitions' pins) is taken as timed once
  # a path to it is found.
  set faults [lmap name [lsort -unique $faults] {
    if {![catch {find_timing_paths -to $name -path_delay max} paths] && [llength $paths]} continue
    set name
  }]
  check_result timing.endpoints [expr {[llength $faults] == 0}] \
    "[llength $faults] unconstrained or unclocked [lrange $faults 0 3], $open_scan open scan inputs left"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# A macro must lie inside the core, clear of every other macro, with
# each signal pin centred on a routing track of its own layer.
proc track_positions {layer horizontal} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} { return {} }
  set positions [dict create]
  foreach value [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {
    dict set positions $value 1
  }
  return $positions
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]

  set outside {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  check_result macro.inside_core [expr {[llength $outside] == 0}] \
    "[llength $macros] macros, [llength $outside] outside the core $outside"

  set overlaps {}
  foreach first $macros index [lsearch -all $macros *] {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {$index + 1}] end] {
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend overlaps "[$first getName]/[$second getName]"
      }
    }
  }
  check_result macro.overlap [expr {[llength $overlaps] == 0}] \
    "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"

  set tracks [dict create]
  set off {}
  set pins 0
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set mpins [[$iterm getMTerm] getMPins]
      if {[llength $mpins] == 0} continue
      set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set key "[$layer getName] $horizontal"
      if {![dict exists $tracks $key]} {
        dict set tracks $key [track_positions $layer $horizontal]
      }
      set box [$iterm getBBox]
      set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      incr pins
      if {![dict exists [dict get $tracks $key] $centre]} {
        lappend off "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check_result macro.pins_on_track [expr {[llength $off] == 0}] \
    "$pins macro pins, [llength $off] off track [lrange $off 0 3]"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

# Every supply pin of every instance must sit on a supply net.  The grid
# check joins shapes only, so before legal placement it sees the grid
# alone.
proc check_supplies {{placed 0}} {
  set block [ord::get_db_block]
  set open {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  check_result supply.pins [expr {[llength $open] == 0}] \
    "$pins supply pins, [llength $open] unconnected [lrange $open 0 3]"

  foreach net {VDD VSS} {
    set options [expr {$placed ? {} : {-floorplanning}}]
    set failed [catch {check_power_grid -net $net {*}$options} message]
    check_result supply.grid_$net [expr {!$failed}] \
      [expr {$failed ? $message : "all shapes connected"}]
  }
}
