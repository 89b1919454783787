# ------------------------------------------------------------------
# flat_constraints.tcl
# Partition constraints carried into the flat tile
# ------------------------------------------------------------------

# The top's file has been read as written.  The partition's file is
# read here command by command, and each command is either found again
# in the top's file, applied to every partition instance, or left to
# the real paths outside the partition (its port budgets, which
# checks/port_budgets.tcl judges).  A command that fits none of these
# stops the run.

proc read_constraint_file {file} {
  set reader [interp create]
  $reader eval {
    set commands {}
    proc source {args} {}
    proc at_mean_arrival {clock} { list -clock $clock }
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
      proc $query {args} "list @ [string range $query 4 end] \[concat {*}\$args\]"
    }
    foreach query {all_clocks all_inputs all_outputs all_registers} {
      proc $query {args} "list @ $query \[concat {*}\$args\]"
    }
    proc unknown {command args} {
      lappend ::commands [list $command {*}$args]
      return ""
    }
  }
  set handle [open $file]
  $reader eval [read $handle]
  close $handle
  set commands [$reader eval {set commands}]
  interp delete $reader
  return $commands
}

proc flat_constraint_error {message} {
  puts "flat: FAIL, $message"
  exit 1
}

set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set budget_commands    {set_input_delay set_output_delay set_driving_cell set_load set_input_transition}
set shared_commands    {set_clock_uncertainty set_timing_derate set_case_analysis set_propagated_clock}

set port_sdc     $::env(PORT_SDC_FILE)
set top_commands [read_constraint_file $::env(SDC_FILE)]
set top_exceptions [lsearch -all -inline -regexp -index 0 $top_commands [join $exception_commands |]]

# ------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------

# A top exception that ends at a partition pin ends no flat path, since
# that pin is hierarchical here.  The whole path keeps the top's other
# bound from the same ports.  The share itself is the top's own timing's
# to judge, and the port budget check shows the margin left on it.
set top_shares 0
foreach command $top_exceptions {
  set index [lsearch -exact $command -to]
  if {$index < 0} continue
  lassign [lindex $command $index+1] mark kind patterns
  if {$kind eq "pins" && [llength [lsearch -all -inline -glob $patterns u_port*]]} {
    incr top_shares
    set comment [lindex $command [lsearch -exact $command -comment]+1]
    puts "flat: top share to the partition pins [join $patterns { }] ($comment), shown as the outside margin of the port budgets"
  }
}
puts "flat: top constraints $::env(SDC_FILE): [llength $top_exceptions] exceptions read as written,\
 $top_shares of them shares up to partition pins"

# ------------------------------------------------------------------
# Partition level
# ------------------------------------------------------------------

# Objects of the partition's file as seen from one instance.  A port
# becomes the instance's pin, through which the flat path runs.
proc instance_objects {object instance} {
  lassign $object mark kind patterns
  if {$mark ne "@" || [string match -* [lindex $patterns 0]]} {
    flat_constraint_error "cannot place '$object' in the flat tile"
  }
  switch -- $kind {
    clocks { return [list clocks [get_clocks $patterns]] }
    ports - pins {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $instance/ $pattern}]]
      if {![llength $pins]} { flat_constraint_error "no pin $instance/$patterns in the flat tile" }
      return [list [expr {$kind eq "ports" ? "ports" : "pins"}] $pins]
    }
    cells {
      return [list cells [get_cells [lmap pattern $patterns {string cat $instance/ $pattern}]]]
    }
  }
  flat_constraint_error "cannot place '$object' in the flat tile"
}

# The exception for one instance, as words for the flat timer.  A
# partition port in -from or -to becomes the instance's pin in -through.
proc instance_exception {command instance} {
  set words [list [lindex $command 0]]
  set first {}
  set last  {}
  set throughs {}
  for {set i 1} {$i < [llength $command]} {incr i} {
    set word [lindex $command $i]
    switch -- $word {
      -from - -to - -through {
        lassign [instance_objects [lindex $command [incr i]] $instance] kind objects
        if {$kind eq "ports" && $word eq "-from"} {
          lappend first -through $objects
        } elseif {$kind eq "ports" && $word eq "-to"} {
          lappend last -through $objects
        } elseif {$word eq "-through"} {
          lappend throughs -through $objects
        } else {
          lappend words $word $objects
        }
      }
      -comment { lappend words $word [lindex $command [incr i]] }
      -setup - -hold - -start - -end - -ignore_clock_latency { lappend words $word }
      default {
        if {[string is double -strict $word]} {
          lappend words $word
        } else {
          flat_constraint_error "option $word of '[lrange $command 0 1] ...' is not carried into the flat tile"
        }
      }
    }
  }
  return [concat $words $first $throughs $last]
}

# A top bound of the same kind on whole paths from ports that run
# through the first -through pins, as {ports value reason}, or empty.
# The timer would rank the top's -from above a -through alone, so such a
# partition bound takes the top's ports as its -from, and the tighter
# value.  A top share that ends at a partition pin is no such bound.
proc top_bound {words} {
  set name [lindex $words 0]
  if {$name ni {set_max_delay set_min_delay}} { return "" }
  set through [lsearch -exact $words -through]
  if {$through < 0} { return "" }
  set pins [lindex $words $through+1]
  set found ""
  foreach command $::top_exceptions {
    if {[lindex $command 0] ne $name} continue
    set index [lsearch -exact $command -from]
    if {$index < 0 || [lindex $command $index+1 1] ne "ports"} continue
    if {[lsearch -exact $command -to] >= 0 || [lsearch -exact $command -through] >= 0} continue
    set ports [get_ports [lindex $command $index+1 2]]
    set side [expr {$name eq "set_max_delay" ? "max" : "min"}]
    if {![llength [find_timing_paths -from $ports -through $pins -path_delay $side]]} continue
    set value [lsearch -inline -regexp [lrange $command 1 end] {^[0-9.]+$}]
    set reason [lindex $command [lsearch -exact $command -comment]+1]
    if {$found eq "" || ($name eq "set_max_delay" ? $value < [lindex $found 1] : $value > [lindex $found 1])} {
      set found [list $ports $value $reason]
    }
  }
  return $found
}

# A command as it reads in the file, its reason last
proc command_text {command} {
  set words {}
  set comment ""
  for {set i 0} {$i < [llength $command]} {incr i} {
    set word [lindex $command $i]
    if {$word eq "-comment"} {
      set comment " ([lindex $command [incr i]])"
    } elseif {[lindex $word 0] eq "@"} {
      lappend words "\[[expr {[string match all_* [lindex $word 1]] ? "" : "get_"}][lindex $word 1] [lindex $word 2]\]"
    } else {
      lappend words $word
    }
  }
  return "[join $words { }]$comment"
}

proc names_kind {command kinds} {
  foreach word [lrange $command 1 end] {
    if {[lindex $word 0] eq "@" && [lindex $word 1] in $kinds} { return 1 }
  }
  return 0
}

set same     0
set same_exceptions 0
set applied  0
set budgets  0
set derates  0
set instance_names [lmap partition $partitions {get_full_name $partition}]
foreach command [read_constraint_file $port_sdc] {
  set name [lindex $command 0]

  # Port budgets: the flat tile has the real paths instead
  if {$name in $budget_commands} {
    incr budgets
    continue
  }

  # Clocks must be the top's, with the same period
  if {$name eq "create_clock"} {
    set clock_name [lindex $command [lsearch -exact $command -name]+1]
    set period     [lindex $command [lsearch -exact $command -period]+1]
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq "" || abs([sta::time_sta_ui [$clock period]] - $period) > 0.01} {
      flat_constraint_error "partition clock $clock_name ($period ps) is not a top clock of the same period"
    }
    incr same
    continue
  }

  # The register file derate belongs to the partition alone
  if {$name eq "set_timing_derate" && [names_kind $command lib_cells]} {
    set words [lmap word $command {expr {[lindex $word 0] eq "@" ? [get_lib_cells [lindex $word 2]] : $word}}]
    {*}$words
    incr derates
    continue
  }

  if {$name in $shared_commands} {
    if {$command ni $top_commands} {
      flat_constraint_error "partition setting '$command' differs from the top's and cannot hold in the flat tile"
    }
    incr same
    continue
  }

  if {$name ni $exception_commands} {
    flat_constraint_error "partition command '$command' is not understood"
  }

  # Exceptions between clocks alone hold the same in every instance.
  if {![names_kind $command {ports pins cells}]} {
    if {$command in $top_commands} {
      incr same_exceptions
      continue
    }
    {*}[instance_exception $command [lindex $instance_names 0]]
    incr applied
    puts "flat: partition exception applied once: [command_text $command]"
    continue
  }

  set notes {}
  foreach instance $instance_names {
    set words [instance_exception $command $instance]
    set top [top_bound $words]
    if {$top ne ""} {
      lassign $top ports top_value reason
      set at [lsearch -regexp $words {^[0-9.]+$}]
      set value [lindex $words $at]
      set tighter [expr {$name eq "set_max_delay" ? $top_value < $value : $top_value > $value}]
      if {$tighter} { lset words $at $top_value }
      set words [linsert $words [lsearch -exact $words -through] -from $ports]
      lappend notes "from the top's ports [join [lsort -unique [lmap port $ports {get_full_name $port}]] { }],\
 [expr {$tighter ? "the top's tighter $top_value ps" : "its own $value ps against the top's $top_value ps"}] ($reason)"
    }
    {*}$words
  }
  incr applied
  puts "flat: partition exception applied in [llength $instance_names] instances: [command_text $command]"
  foreach note [lsort -unique $notes] {
    puts "flat:   in each instance $note"
  }
}
puts "flat: partition constraints $port_sdc: [expr {$same_exceptions + $applied}] exceptions, $same_exceptions the same\
 as the top's and $applied applied in each of [llength $instance_names] instances; $same clock and mode settings the same as\
 the top's, $derates register file derates, $budgets port budgets left to the flat paths"
