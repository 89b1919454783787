# ------------------------------------------------------------------
# scan_stitch.tcl
# Stitch scan chains by placement, one clock domain each
# ------------------------------------------------------------------

source flow/open.tcl
source flow/scan_rules.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------

# A flop's domain is the clock port found by walking back from its
# clock pin through buffers, inverters and clock gates.
set domain_of_net [dict create]
proc clock_root {net} {
  if {[dict exists $::domain_of_net $net]} {
    return [dict get $::domain_of_net $net]
  }
  set root ""
  foreach term [$net getBTerms] {
    set root [$term getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::domain_of_net $net $root
  return $root
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  dict set domain $inst [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  lappend flops $inst
}

# ------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------

# Chains are shared out by flop count, at least one per domain.
set members [dict create]
foreach inst $flops {
  dict lappend members [dict get $domain $inst] $inst
}
set chain_bits $::env(SCAN_BITS)
set total [llength $flops]
set domains [lsort -command {apply {{a b} {
  expr {[llength [dict get $::members $b]] - [llength [dict get $::members $a]]}}}} [dict keys $members]]
if {[llength $domains] > [llength $chain_bits]} {
  error "scan_stitch: [llength $domains] clock domains for [llength $chain_bits] chains"
}
set shares [dict create]
foreach name $domains {
  dict set shares $name [expr {max(1, round([llength $chain_bits] * [llength [dict get $members $name]] / double($total)))}]
}
set largest [lindex $domains 0]
set spare [expr {[llength $chain_bits] - [tcl::mathop::+ {*}[dict values $shares]]}]
dict set shares $largest [expr {[dict get $shares $largest] + $spare}]

# Within a domain the flops fall into vertical strips of equal count,
# and each strip is walked in bands from north to south, turning at
# every band, so that a chain runs from its north scan input towards
# its south scan output.  The first turn is chosen so that the last
# band runs towards the output pin and the chain ends beside it.
set band_height 2.16
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
proc pin_x {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc order_strip {strip end_x} {
  set dbu [$::block getDefUnits]
  set band [expr {round($::band_height * $dbu)}]
  set keyed [lmap inst $strip {
    lassign [location $inst] x y
    set row [expr {-($y / $band)}]
    list $row $x $inst
  }]
  set ordered {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  set last [lsearch -all -inline -index 0 -integer $keyed [lindex $rows end]]
  set middle [expr {([tcl::mathfunc::min {*}[lmap item $last {lindex $item 1}]] \
                    + [tcl::mathfunc::max {*}[lmap item $last {lindex $item 1}]]) / 2}]
  set last_turn [expr {$end_x < $middle}]
  set turn [expr {$last_turn ^ (([llength $rows] - 1) % 2)}]
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 -integer $keyed $row]
    set in_row [lsort -integer -index 1 [expr {$turn ? "-decreasing" : "-increasing"}] $in_row]
    foreach item $in_row { lappend ordered [lindex $item 2] }
    set turn [expr {!$turn}]
  }
  return $ordered
}

set chains {}
foreach name $domains {
  set count [dict get $shares $name]
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} [dict get $members $name]]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $by_x [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set bit [lindex $chain_bits [llength $chains]]
    lappend chains [list $name [order_strip $strip [pin_x "$::env(SCAN_OUT)\[$bit\]"]]]
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $term connect $net
  }
  return $net
}

# A net that drives nothing loses its driver while that is a tie cell,
# a buffer or an inverter, and so on back to the tie.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    if {$driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      if {$driver eq ""} { odb::dbNet_destroy $net }
      return
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

foreach bit $chain_bits chain $chains {
  lassign $chain clock members

  # Chain ends
  for {set first 0} {$first < [llength $members]} {incr first} {
    if {![offset_clock [lindex $members $first]]} break
  }
  set head [lindex $members $first]
  set members [concat [list $head] [lreplace $members $first $first]]
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    set inst [lindex $members $last]
    if {![first_stage $inst] && ![offset_clock $inst]} break
  }
  set tail [lindex $members $last]
  set members [concat [lreplace $members $last $last] [list $tail]]

  set previous [port_net "$::env(SCAN_IN)\[$bit\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The scan output port is tied low in the netlist: its tie cell goes,
  # with any buffers that placement put behind it, and the port takes
  # the last flop's output.  A tie left on the old net would keep the
  # port's name and read as a second driver of the port.
  set out [$block findBTerm "$::env(SCAN_OUT)\[$bit\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dead_drivers $old
  }
  $out connect $previous
  puts [format "scan_stitch: chain %d  %-9s %5d flops  starts on %s  ends on %s" \
    $bit $clock [llength $members] [$head getName] [$tail getName]]
}

check_endpoints

save_stage 5_scan_stitch
