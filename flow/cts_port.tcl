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
# 50 fF slowed the leaf's edges to 128 ps.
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
proc leaf_net_near {root x y} {
  set nets [free_nets $root]
  set best ""
  set best_distance inf
  dict for {net flag} $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} continue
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

set sram_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set sram_clock_nets [dict create]
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set inst [$iterm getInst]
  if {![dict exists $sram_clock_nets [$inst getName]]} {
    lassign [centre [$iterm getBBox]] x y
    set leaf [leaf_net_near [$block findNet $net_name] $x $y]
    set parent $leaf
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
      }
    }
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
