# ------------------------------------------------------------------
# cts_port.tcl
# Partition clock trees from the spine-edge clock pins
# ------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set clock_pins $::env(SRAM_CLOCK_PINS)

# ------------------------------------------------------------------
# Register files off the tree
# ------------------------------------------------------------------

# The tree builder puts register files on a macro tree of their own,
# which clocks them well ahead of the flops.  Their clock pins are taken
# off before the tree and hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  foreach name $clock_pins {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_pins] register file clock pins set aside"

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's average over all layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

clock_tree_synthesis \
  -root_buf    $::env(CTS_ROOT_BUFFER) \
  -buf_list    $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -apply_ndr   none \
  {*}$::env(CTS_ARGS)

# ------------------------------------------------------------------
# Register files on the register tree
# ------------------------------------------------------------------

# Each register file is clocked like the registers around it: a buffer
# of its own hangs on the net that feeds the leaf buffer of the nearest
# flop, and drives both of its clock pins.  Only nets reached from the
# clock port through buffers qualify, since a leaf behind a clock gate
# would gate the register file too.  Hung on the leaf itself, the pins'
# 50 fF slowed the leaf's edges to 128 ps.  A clock gate is no flop: the
# tree hangs it near the root, so that its own tree stands level with
# the flops, and a register file taken to the net above a gate that stood
# nearest was clocked 77 ps before the flops (run 14).
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc free_nets {root} {
  set found [dict create $root 1]
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          set out_net [$output getNet]
          if {[$output isOutputSignal] && $out_net ne "NULL" && ![dict exists $found $out_net]} {
            dict set found $out_net 1
            lappend next $out_net
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
proc leaf_net_near {root x y} {
  set nets [free_nets $root]
  set best ""
  set best_distance inf
  dict for {net flag} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [drives_clock $inst]} continue
      lassign [centre [$iterm getBBox]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# The net that feeds the driver of a net, or the net itself at the port
proc driver_input {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return $net
}

set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_clock_nets [dict create]
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  if {![dict exists $sram_clock_nets [$inst getName]]} {
    lassign [centre [$iterm getBBox]] x y
    set parent [driver_input [leaf_net_near [$block findNet $net_name] $x $y]]
    set index [dict size $sram_clock_nets]
    set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_clock_nets [$inst getName] $net
    puts "cts: [$inst getName] on [$buffer getName] from [$parent getName]"
  }
  $iterm connect [dict get $sram_clock_nets [$inst getName]]
}
global_connect

# A register file's buffer takes about 44 ps into its pins' load, where
# a leaf buffer takes 31 ps into its flops, so beside the leaf the
# register files stood 26 ps after the flops (run 10).  Each buffer
# moves up the tree to the net whose arrival, with the buffer's own
# delay, lands closest to the mean of the flops.
proc rising_edge {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc net_arrival {net} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [rising_edge [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    }
  }
  return 0.0
}
proc sram_edge {inst} {
  set sum 0.0
  foreach name $::clock_pins { set sum [expr {$sum + [rising_edge [get_pins [$inst getName]/$name]]}] }
  expr {$sum / [llength $::clock_pins]}
}

estimate_parasitics -placement
set flop_sum 0.0
set flop_count 0
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} continue
  set flop_sum [expr {$flop_sum + [rising_edge $pin]}]
  incr flop_count
}
set flop_mean [expr {$flop_sum / $flop_count}]

dict for {name net} $sram_clock_nets {
  set inst [$block findInst $name]
  set buffer_input ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer_input [[$iterm getInst] findITerm A] }
  }
  set parent [$buffer_input getNet]
  set delay [expr {[sram_edge $inst] - [net_arrival $parent]}]
  set best $parent
  set candidate $parent
  while {[set upper [driver_input $candidate]] ne $candidate} {
    set candidate $upper
    set miss [expr {abs([net_arrival $candidate] + $delay - $flop_mean)}]
    if {$miss < abs([net_arrival $best] + $delay - $flop_mean)} { set best $candidate }
  }
  if {$best ne $parent} {
    $buffer_input disconnect
    $buffer_input connect $best
  }
  puts [format "cts: %s from %s, %.1f ps through its buffer" $name [$best getName] $delay]
}
estimate_parasitics -placement
dict for {name net} $sram_clock_nets {
  puts [format "cts: %s clocked at %.1f ps, flops' mean %.1f ps" $name [sram_edge [$block findInst $name]] $flop_mean]
}

# ------------------------------------------------------------------
# Legalize and save
# ------------------------------------------------------------------

detailed_placement
check_placement
check_supplies 1

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/7_latency.rpt

save_stage 7_cts
