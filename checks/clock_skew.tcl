# ------------------------------------------------------------------
# clock_skew.tcl
# Clock insertion delay of each register group across both levels
# ------------------------------------------------------------------

source checks/flat_timing.tcl

if {!$clock_tree} {
  foreach fault $tree_faults {
    puts "clock skew: no clock tree, $fault"
  }
  puts "clock skew: FAIL (no clock tree)"
  exit 1
}

# ------------------------------------------------------------------
# Groups and plan
# ------------------------------------------------------------------

# Every register and register file clock pin falls in one group: the
# crossbar output registers (SKEW_OFFSET_PATTERNS, clocked late on
# purpose), the spine's scan chain ends (whose clock nets match
# SKEW_CHAIN_END_NETS, also clocked late on purpose), the partitions'
# register files, the partitions' other registers, and the spine's
# registers.  SKEW_PLAN_<corner> gives the planned insertion of each
# group as "clock group ps" triples, and a
# group without one fails.  Each pin's rising edge, midway between early
# and late, must lie within a window of SKEW_LIMIT_PCT of the period
# centred on the planned value.
set limit_pct       $::env(SKEW_LIMIT_PCT)
set offset_patterns [expr {[info exists ::env(SKEW_OFFSET_PATTERNS)] ? $::env(SKEW_OFFSET_PATTERNS) : ""}]
set plan_name       SKEW_PLAN_$::env(CORNER)
set plan            [expr {[info exists ::env($plan_name)] ? $::env($plan_name) : ""}]
set chain_end_nets  [expr {[info exists ::env(SKEW_CHAIN_END_NETS)] ? $::env(SKEW_CHAIN_END_NETS) : ""}]
set groups          {spine crossbar chain_end partition register_file}

proc group_of {pin} {
  set name [get_full_name $pin]
  foreach pattern $::offset_patterns {
    if {[string match $pattern $name]} { return crossbar }
  }
  if {[string match u_port*/* $name]} { return partition }
  set net [get_nets -quiet -of_objects $pin]
  foreach pattern $::chain_end_nets {
    if {$net ne "" && [string match $pattern [get_full_name $net]]} { return chain_end }
  }
  return spine
}

proc rising_edge {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} { return "" }
  list $early $late [expr {($early + $late) / 2.0}]
}

set macro_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
  foreach name {rclk wclk} {
    lappend macro_clock_pins [get_pins [get_full_name $cell]/$name]
  }
}

# ------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------

set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set window [expr {$period * $limit_pct / 100.0}]
  set sinks  [dict create]
  set pins [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    dict set pins [get_full_name $pin] [list $pin [group_of $pin]]
  }
  foreach pin $macro_clock_pins {
    if {$clock_name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      dict set pins [get_full_name $pin] [list $pin register_file]
    }
  }
  dict for {name entry} $pins {
    lassign $entry pin group
    set edge [rising_edge $pin]
    if {$edge eq ""} continue
    dict lappend sinks $group [list $name {*}$edge]
  }
  if {![dict size $sinks]} continue

  foreach group $groups {
    if {![dict exists $sinks $group]} continue
    set entries [dict get $sinks $group]
    set mids  [lmap entry $entries {lindex $entry 3}]
    set mean  [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set planned ""
    foreach {plan_clock plan_group value} $plan {
      if {$plan_clock eq $clock_name && $plan_group eq $group} { set planned $value }
    }
    set sorted [lsort -real -index 3 $entries]
    lassign [lindex $sorted 0] first_pin - - first
    lassign [lindex $sorted end] last_pin - - last
    if {$planned eq ""} {
      incr failed
      puts [format "clock skew: FAIL %-8s %-13s %6d sinks  edge %6.1f to %6.1f ps  mean %6.1f ps  no planned value in %s" \
        $clock_name $group [llength $entries] $first $last $mean $plan_name]
      continue
    }
    set low  [expr {$planned - $window / 2.0}]
    set high [expr {$planned + $window / 2.0}]
    set outside [lsearch -all -inline -not [lmap entry $entries {
      expr {[lindex $entry 3] < $low || [lindex $entry 3] > $high ? $entry : ""}
    }] {}]
    set verdict [expr {[llength $outside] ? "FAIL" : "PASS"}]
    if {[llength $outside]} { incr failed }
    puts [format "clock skew: %s %-8s %-13s %6d sinks  edge %6.1f to %6.1f ps  mean %6.1f ps  plan %6.1f +- %.1f ps  %d outside" \
      $verdict $clock_name $group [llength $entries] $first $last $mean $planned [expr {$window / 2.0}] [llength $outside]]
    puts [format "clock skew:   earliest %s, latest %s" $first_pin $last_pin]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
if {$failed} {
  puts "clock skew: FAIL"
  exit 1
}
puts "clock skew: PASS"
