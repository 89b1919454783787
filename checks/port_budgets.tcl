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
}
set file [open $::env(BUDGET_SDC)]
$reader eval [read $file]
close $file
set periods     [$reader eval {set periods}]
set uncertainty [$reader eval {set uncertainty}]
set budgets     [$reader eval {set budgets}]
interp delete $reader

# The last delay that names a port wins, as in the constraints.
proc budget_of {direction port} {
  set found {}
  foreach entry $::budgets {
    lassign $entry kind patterns clock delay
    if {$kind ne $direction} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set found [list $clock $delay] }
    }
  }
  return $found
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
# open row output, a strap) has nothing to measure.
set measured 0
set untimed  [dict create]
set failed   {}
set worst    [dict create]
foreach partition $partitions {
  set instance [get_full_name $partition]
  foreach pin [get_pins $instance/*] {
    set port      [string range [get_full_name $pin] [string length $instance/] end]
    set direction [get_property $pin direction]
    set budget    [budget_of $direction $port]
    if {$budget eq ""} continue
    lassign $budget clock delay
    set period [dict get $periods $clock]
    set outer  [get_nets -of_objects $pin]
    set inner  [get_nets -quiet $instance/$port]
    set group "$direction [regsub {\[\d+\]$} $port {}]"
    if {$inner eq ""} { dict incr untimed $group; continue }
    set outside [get_pins -quiet -of_objects $outer -filter "is_hierarchical == 0"]
    set ports   [get_ports -quiet -of_objects $outer]
    set inside  [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0"]

    if {$direction eq "input"} {
      set start [arrival [concat [lsearch -all -inline -not [lmap p $outside {expr {[get_property $p direction] eq "output" ? $p : ""}}] {}] $ports]]
      set slack ""
      foreach load $inside {
        if {[get_property $load direction] ne "input"} continue
        set value [get_property $load slack_max]
        if {$value eq "" || abs($value) > 1e20} continue
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      if {$start eq "" || $slack eq ""} { dict incr untimed $group; continue }
      set margin [expr {$slack + $start - $delay - [mean_arrival $instance $clock]}]
    } else {
      set loads [concat [lsearch -all -inline -not [lmap p $outside {expr {[get_property $p direction] eq "input" ? $p : ""}}] {}] $ports]
      set end [arrival $loads]
      if {$end eq ""} {
        set end [arrival [lsearch -all -inline -not [lmap p $inside {expr {[get_property $p direction] eq "output" ? $p : ""}}] {}]]
      }
      if {$end eq ""} { dict incr untimed $group; continue }
      set margin [expr {$period - $uncertainty - $delay + [mean_arrival $instance $clock] - $end}]
    }

    incr measured
    if {![dict exists $worst $group] || $margin < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $margin "$instance/$port" [expr {$period - $uncertainty - $delay}]]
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
  lassign [dict get $worst $group] margin where share
  puts [format "budget %-28s share %6.1f ps  worst margin %7.1f ps  at %s" $group $share $margin $where]
}
dict for {group count} $untimed {
  puts [format "budget %-28s %4d pins untimed" $group $count]
}
foreach entry [lrange [lsort -real -index 0 $failed] 0 9] {
  puts [format "budget missed by %6.1f ps at %s" [expr {-[lindex $entry 0]}] [lindex $entry 1]]
}
set least [tcl::mathfunc::min {*}[lmap {group entry} $worst {lindex $entry 0}]]
puts [format "port budgets: %d pins measured in %d instances, %d untimed, %d over budget, least margin %.1f ps" \
  $measured [llength $partitions] [tcl::mathop::+ 0 {*}[dict values $untimed]] [llength $failed] $least]
if {[llength $failed] || $measured == 0} {
  puts "port budgets: FAIL"
  exit 1
}
puts "port budgets: PASS"
