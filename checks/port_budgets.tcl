# ------------------------------------------------------------------
# port_budgets.tcl
# Partition port budgets in every placed instance
# ------------------------------------------------------------------

source checks/flat_timing.tcl

# ------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------

# The partition's constraints are read in an interpreter of their own,
# in which only clocks, uncertainty and the largest port delays are kept.
set reader [interp create]
$reader eval {
  set periods {}
  set uncertainty 0
  set budgets {}
  set bounds {}
  proc unknown {args} { return "" }
  proc source {args} {}
  proc get_ports {patterns} { return $patterns }
  proc at_mean_arrival {clock} { list -clock $clock }
  proc create_clock {args} {
    set name ""
    set period ""
    foreach {key value} [lrange $args 0 3] { set option($key) $value }
    lappend ::periods $option(-name) $option(-period)
  }
  proc set_clock_uncertainty {args} {
    if {[lindex $args 0] eq "-setup"} { set ::uncertainty [lindex $args 1] }
  }
  proc port_delay {kind arguments} {
    set clock ""
    set side both
    set values {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock         { set clock [lindex $arguments [incr i]] }
        -reference_pin { incr i }
        -max           { set side max }
        -min           { set side min }
        -add_delay     {}
        default        { lappend values $word }
      }
    }
    if {$side ne "min"} {
      lappend ::budgets [list $kind [lindex $values 1] $clock [lindex $values 0]]
    }
  }
  proc set_input_delay {args}  { port_delay input $args }
  proc set_output_delay {args} { port_delay output $args }

  # An asynchronous input bounded from its pin, with its clock latency
  # ignored, keeps that bound in place of the period.
  proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from < 0 || [lsearch -exact $args -ignore_clock_latency] < 0} return
    foreach word $args {
      if {[string is double -strict $word]} { set value $word }
    }
    lappend ::bounds [list [lindex $args $from+1] $value]
  }
  proc get_clocks {args} { return "" }
}
set file [open $::env(BUDGET_SDC)]
$reader eval [read $file]
close $file
set periods     [$reader eval {set periods}]
set uncertainty [$reader eval {set uncertainty}]
set budgets     [$reader eval {set budgets}]
set bounds      [$reader eval {set bounds}]
interp delete $reader

# Bus bits name their index in brackets, which string match would read
# as a set of characters.
proc port_match {pattern port} {
  string match [string map {[ \\[ ] \\]} $pattern] $port
}

# The last delay that names a port wins, as in the constraints.
proc budget_of {direction port} {
  set found {}
  foreach entry $::budgets {
    lassign $entry kind patterns clock delay
    if {$kind ne $direction} continue
    foreach pattern $patterns {
      if {[port_match $pattern $port]} { set found [list $clock $delay] }
    }
  }
  return $found
}

proc bound_of {port} {
  set found ""
  foreach entry $::bounds {
    lassign $entry patterns value
    foreach pattern $patterns {
      if {[port_match $pattern $port]} { set found $value }
    }
  }
  return $found
}

# The worst path through a pin, as {slack startpoint clock, endpoint
# clock}, or empty where no timed path runs through it.
proc worst_path {pin} {
  set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || abs($slack) > 1e20} { return "" }
  set start_clock [get_property $path startpoint_clock]
  set end_clock   [get_property $path endpoint_clock]
  list $slack [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
}

# ------------------------------------------------------------------
# Mean clock arrival
# ------------------------------------------------------------------

# With ideal clocks every register sees its clock at 0.  With a tree,
# budgets count from the mean arrival at the instance's own registers,
# each taken midway between its early and late rising edge.  (The plain
# arrival_max of a clock pin is its falling edge, half a period later.)
set mean_arrival [dict create]
proc mean_arrival {instance clock} {
  if {!$::clock_tree} { return 0.0 }
  if {![dict exists $::mean_arrival $instance $clock]} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {[string match $instance/* [get_full_name $pin]]} {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$late eq "" || abs($late) > 1e20 || $early eq "" || abs($early) > 1e20} continue
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
    dict set ::mean_arrival $instance $clock [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  }
  return [dict get $::mean_arrival $instance $clock]
}

proc arrival {pins} {
  set worst ""
  foreach pin $pins {
    set time [get_property $pin arrival_max]
    if {$time eq "" || abs($time) > 1e20} continue
    if {$worst eq "" || $time > $worst} { set worst $time }
  }
  return $worst
}

# ------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------

# The net that crosses the partition edge counts inside the partition on
# both sides: an input is measured from the driver outside and an output
# to the loads outside.  A pin with no timed path (a tied row input, an
# open row output, a strap) has nothing to measure.  The outside margin
# is what the flat path's slack leaves beyond the inside margin.
proc worst_slack {pins} {
  set worst ""
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value eq "" || abs($value) > 1e20} continue
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}

proc pins_of_direction {pins direction} {
  lsearch -all -inline -not [lmap pin $pins {expr {[get_property $pin direction] eq $direction ? $pin : ""}}] {}
}

set measured 0
set untimed  [dict create]
set failed   {}
set worst    [dict create]
set outside_worst [dict create]
set flat_worst    [dict create]
set outside_over  0
set wrong_clock   {}
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [get_pins $instance/*] {
    set port      [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set budget    [budget_of $direction $port]
    if {$budget eq ""} continue
    lassign $budget clock delay
    set period [dict get $periods $clock]
    set bound  [expr {$direction eq "input" ? [bound_of $port] : ""}]
    set share  [expr {$bound ne "" ? $bound - $delay : $period - $uncertainty - $delay}]
    set outer  [get_nets -of_objects $pin]
    set term   [$pin term]
    set inner  [expr {$term eq "NULL" ? "" : [$term net]}]
    set group "$direction [regsub {\[\d+\]$} $port {}]"
    if {$inner eq ""} { dict incr untimed $group; continue }
    set outside [get_pins -quiet -of_objects $outer -filter "is_hierarchical == 0"]
    set ports   [get_ports -quiet -of_objects $outer]
    set inside  [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0"]

    # A bound that ignores clock latency counts from the launch alone.
    set latency [expr {$bound ne "" ? 0.0 : [mean_arrival $instance $clock]}]
    if {$direction eq "input"} {
      set start [arrival [concat [pins_of_direction $outside output] $ports]]
      set slack [worst_slack [pins_of_direction $inside input]]
      if {$start eq "" || $slack eq ""} { dict incr untimed $group; continue }
      set margin [expr {$slack + $start - $delay - $latency}]
    } else {
      set loads [concat [pins_of_direction $outside input] $ports]
      if {![llength $loads]} {
        set loads [pins_of_direction $inside output]
      }
      set end   [arrival $loads]
      set slack [worst_slack $loads]
      if {$end eq "" || $slack eq ""} { dict incr untimed $group; continue }
      set margin [expr {$period - $uncertainty - $delay + $latency - $end}]
    }
    set outside_margin [expr {$slack - $margin}]

    # The budget's clock must be the clock of the registers that the pin
    # reaches inside: the capturing one for an input, the launching one
    # for an output.
    if {$bound eq ""} {
      set path [worst_path $pin]
      if {$path ne ""} {
        lassign $path path_slack start_clock end_clock
        set inner_clock [expr {$direction eq "input" ? $end_clock : $start_clock}]
        if {$inner_clock ne "" && $inner_clock ne $clock} {
          lappend wrong_clock "$instance/$port ($clock, registers on $inner_clock)"
        }
      }
    }

    incr measured
    if {![dict exists $worst $group] || $margin < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $margin "$instance/$port" $share [expr {$bound ne "" ? "bound $bound" : "$clock"}]]
    }
    if {![dict exists $outside_worst $group] || $outside_margin < [lindex [dict get $outside_worst $group] 0]} {
      dict set outside_worst $group [list $outside_margin "$instance/$port" $delay]
    }
    if {![dict exists $flat_worst $group] || $slack < [dict get $flat_worst $group]} {
      dict set flat_worst $group $slack
    }
    if {$outside_margin < 0} {
      incr outside_over
    }
    if {$margin < 0} {
      lappend failed [list $margin "$instance/$port"]
    }
  }
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] margin where share clock
  lassign [dict get $outside_worst $group] outside_margin outside_where outside_delay
  puts [format "budget %-26s %-11s inside %6.1f ps margin %7.1f ps at %-26s outside %6.1f ps margin %7.1f ps at %-26s flat slack %7.1f ps" \
    $group $clock $share $margin $where $outside_delay $outside_margin $outside_where [dict get $flat_worst $group]]
}
dict for {group count} $untimed {
  puts [format "budget %-26s %4d pins untimed" $group $count]
}
foreach entry [lrange [lsort -real -index 0 $failed] 0 9] {
  puts [format "budget missed by %6.1f ps at %s" [expr {-[lindex $entry 0]}] [lindex $entry 1]]
}
foreach entry [lrange $wrong_clock 0 9] {
  puts "budget on the wrong clock at $entry"
}
set least [tcl::mathfunc::min {*}[lmap {group entry} $worst {lindex $entry 0}]]
puts [format "port budgets: %d pins measured in %d instances, %d untimed, %d over budget, %d on the wrong clock, least margin %.1f ps" \
  $measured [llength $partitions] [tcl::mathop::+ 0 {*}[dict values $untimed]] [llength $failed] [llength $wrong_clock] $least]

# The top's side is judged by the top's own timing; it is shown here.
puts "port budgets: $outside_over pins over the delay outside, which the top must keep"
if {[llength $failed] || [llength $wrong_clock] || $measured == 0} {
  puts "port budgets: FAIL"
  exit 1
}
puts "port budgets: PASS"
