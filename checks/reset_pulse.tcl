# ------------------------------------------------------------------
# reset_pulse.tcl
# Narrowing of a raw reset pulse at each synchronizer
# ------------------------------------------------------------------

source checks/flat_timing.tcl

set corner $::env(CORNER)

# The raw resets carry no hold relation in the constraints, and the
# timer stops at clear pins by default.  Both are lifted here, so that
# each edge's early and late arrival at a clear pin is found.
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n}]
foreach partition [get_cells -filter "ref_name == xbar_port" *] {
  set name [get_full_name $partition]
  unset_path_exceptions -hold -through [get_pins [list $name/core_rst_n $name/ring_rst_n]]
}

proc edge_arrival {port edge side pin} {
  set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -through $pin \
                      -path_delay $side -unconstrained] 0]
  if {$path eq ""} {
    return ""
  }
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [get_property $point arrival]
    }
  }
  return ""
}

# Clear pins of the reset synchronizers
# A low pulse starts with a fall and ends with a rise, so it narrows
# by the late fall less the early rise.
set status 0
set clears [get_pins -hierarchical -filter "lib_pin_name == RESETN" *]
foreach port {core_rst_n ring_rst_n} {
  set worst ""
  set count 0
  foreach pin $clears {
    set fall [edge_arrival $port fall max $pin]
    if {$fall eq ""} {
      continue
    }
    set rise [edge_arrival $port rise min $pin]
    if {$rise eq ""} {
      puts "reset_pulse $corner $port [get_full_name $pin] no early rise path"
      set status 1
      continue
    }
    incr count
    set narrowing [expr {$fall - $rise}]
    set slew [get_property $pin slew_max]
    puts [format "reset_pulse %s %-10s %-48s fall %6.1f rise %6.1f narrowing %6.1f slew %5.1f ps" \
            $corner $port [get_full_name $pin] $fall $rise $narrowing $slew]
    if {$worst eq "" || $narrowing > [lindex $worst 0]} {
      set worst [list $narrowing [get_full_name $pin] $slew]
    }
  }
  if {$count == 0} {
    puts "reset_pulse $corner $port no clear pin found"
    set status 1
  } else {
    puts [format "reset_pulse %s %s worst narrowing %.1f ps at %s (slew %.1f ps) over %d clear pins" \
            $corner $port {*}$worst $count]
  }
}
exit $status
