# ------------------------------------------------------------------
# clock_insertion.tcl
# Clock insertion delay of the routed tile by level
# ------------------------------------------------------------------

# Opened as the flat checks are (tools/checks.mk, flat_session), with
# the routed netlists and both levels' extracted parasitics.

# Design
foreach lib [concat $::env(LIB_FILES) $::env(SRAM_LIB)] {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bannock_xbar

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set partitions [get_cells -filter "ref_name == xbar_port" *]
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PORT_SPEF)
}
report_parasitic_annotation

# Sink groups
# The crossbar output registers are clocked late on purpose
# (flow/cts_tile.tcl), so they are shown apart from the top's others.
proc group_of {pin} {
  set name [get_full_name $pin]
  set ref  [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match u_spine.u_crossbar.g_output*flit_held* $name]} { return crossbar_late }
  set level [expr {[string match u_port*/* $name] ? "partition" : "top"}]
  if {[string match fakeregfile* $ref]} { return ${level}_sram }
  return $level
}

# Rising edge at every sink
set corner $::env(CORNER)
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$late eq "" || abs($late) > 1e20 || $early eq "" || abs($early) > 1e20} continue
    dict lappend groups [group_of $pin] [list $early $late]
  }
  dict for {group values} $groups {
    set early [lmap value $values {lindex $value 0}]
    set late  [lmap value $values {lindex $value 1}]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + ([lindex $value 0] + [lindex $value 1]) / 2.0}]
    }
    puts [format "insertion %s %-8s %-14s %6d sinks  early %6.1f to %6.1f  late %6.1f to %6.1f  mean %6.1f ps" \
      $corner $name $group [llength $values] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {$sum / [llength $values]}]]
  }
}

# Partition clock pins
foreach partition $partitions {
  foreach clock_pin {core_clk ring_clk} {
    set pin [get_pins [get_full_name $partition]/$clock_pin]
    puts [format "insertion %s pin %-18s early %6.1f  late %6.1f ps" $corner [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
