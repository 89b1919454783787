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
  -max_skew    $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -useful_skew 0 \
  -apply_ndr   none

# ------------------------------------------------------------------
# Register files on the register tree
# ------------------------------------------------------------------

# Each register file clock pin joins the leaf net of the nearest flop
# of its old clock, so it is clocked like the registers around it.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_net_near {clock x y} {
  set best ""
  set best_distance inf
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] getMaster] eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [centre [$iterm getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$iterm getNet]
    }
  }
  return $best
}

set clock_of_net [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_net [get_full_name $source] $clock
  }
}
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set clock [dict get $clock_of_net $net_name]
  lassign [centre [$iterm getBBox]] x y
  set leaf [leaf_net_near $clock $x $y]
  $iterm connect $leaf
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$leaf getName]"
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
