# ------------------------------------------------------------------
# clock_skew.tcl
# Clock insertion delay and skew across both levels
# ------------------------------------------------------------------

source checks/flat_timing.tcl

if {!$clock_tree} {
  foreach fault $tree_faults {
    puts "clock skew: no clock tree, $fault"
  }
  puts "clock skew: FAIL (no clock tree)"
  exit 1
}

# Insertion delay at every register and macro clock pin, with the
# partitions' registers counted apart from the top's.  Registers that the
# tree clocks late on purpose (SKEW_OFFSET_PATTERNS, each with its reason
# in the flow) are counted apart again, and shown with their own range.
set limit_pct $::env(SKEW_LIMIT_PCT)
set offset_patterns [expr {[info exists ::env(SKEW_OFFSET_PATTERNS)] ? $::env(SKEW_OFFSET_PATTERNS) : ""}]
set failed 0
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set limit  [expr {$period * $limit_pct / 100.0}]
  set early  {}
  set late   {}
  set mids   {}
  set offset_early {}
  set offset_late  {}
  set level_sums [dict create top {0 0} partitions {0 0}]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    # The rising edge early and late, and its midpoint for skew; the
    # plain arrival_max of a clock pin is its falling edge.
    set rise_early [get_property $pin arrival_min_rise]
    set rise_late  [get_property $pin arrival_max_rise]
    if {$rise_late eq "" || abs($rise_late) > 1e20 || $rise_early eq "" || abs($rise_early) > 1e20} continue
    set rise_mid [expr {($rise_early + $rise_late) / 2.0}]
    set offset 0
    foreach pattern $offset_patterns {
      if {[string match $pattern [get_full_name $pin]]} { set offset 1 }
    }
    if {$offset} {
      lappend offset_early $rise_early
      lappend offset_late  $rise_late
      continue
    }
    lappend early $rise_early
    lappend late  $rise_late
    lappend mids  $rise_mid
    set level [expr {[string match u_port*/* [get_full_name $pin]] ? "partitions" : "top"}]
    lassign [dict get $level_sums $level] sum count
    dict set level_sums $level [list [expr {$sum + $rise_mid}] [expr {$count + 1}]]
  }
  if {![llength $late]} continue
  # Insertion is shown from the earliest early edge to the latest late
  # one; skew is the spread of the midpoints, so that the 5% derates of
  # the two edges do not count as skew.
  set insertion_min [tcl::mathfunc::min {*}$early]
  set insertion_max [tcl::mathfunc::max {*}$late]
  set skew [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
  set means {}
  dict for {level entry} $level_sums {
    lassign $entry sum count
    if {$count} { dict set means $level [expr {$sum / $count}] }
  }
  set balance 0.0
  if {[dict size $means] == 2} {
    set balance [expr {abs([dict get $means top] - [dict get $means partitions])}]
  }
  set verdict [expr {$skew <= $limit && $balance <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "clock skew: %s %-8s %6d sinks  insertion %6.1f to %6.1f ps  skew %6.1f ps  level means %s  limit %.1f ps" \
    $verdict $name [llength $late] $insertion_min $insertion_max $skew \
    [join [lmap {level mean} $means {format "%s %.1f" $level $mean}] ", "] $limit]
  if {[llength $offset_late]} {
    puts [format "clock skew: offset %-8s %6d sinks  insertion %6.1f to %6.1f ps, clocked late on purpose and not counted" \
      $name [llength $offset_late] [tcl::mathfunc::min {*}$offset_early] [tcl::mathfunc::max {*}$offset_late]]
  }
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
if {$failed} {
  puts "clock skew: FAIL"
  exit 1
}
puts "clock skew: PASS"
