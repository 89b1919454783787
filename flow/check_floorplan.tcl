# ------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on a placed level
# ------------------------------------------------------------------

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) ne ""} {
  source $::env(CHECK_BREAK)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set level $::env(DESIGN_NAME)
set top   [expr {$level eq "bannock_xbar"}]

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

set layer_goal [expr {$top ? "M7" : "M6"}]
check settings.utilization [expr {$::env(CORE_UTILIZATION) == 53}] \
  "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
check settings.signal_layers \
  [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $layer_goal}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), goal up to $layer_goal"
if {$top} {
  check settings.channel [expr {$::env(PARTITION_CHANNEL) <= 12.0}] \
    "PARTITION_CHANNEL $::env(PARTITION_CHANNEL) um"
} else {
  check settings.power_pins [expr {$::env(POWER_PIN_LAYER) eq "M6"}] \
    "POWER_PIN_LAYER $::env(POWER_PIN_LAYER)"
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# The tile's outline follows from its partitions, so only the
# partition holds the start utilization.
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$top} {
  puts [format "INFO  %-26s %.2f%% of the tile core (partitions, spine and taps)" \
    utilization.tile [$property getValue]]
} elseif {$property eq "NULL"} {
  check utilization.start 0 "no start utilization recorded"
} else {
  set start [$property getValue]
  check utilization.start [expr {$start >= 52.0 && $start < 53.5}] \
    [format "%.2f%% (goal 53%% to the whole point, at most 1 point under)" $start]
}

# ------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------

set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set blockages [$block getBlockages]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

foreach name $macros {
  set inst [$block findInst $name]
  set box  [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check macro.placed [expr {$inside && $fixed}] \
    "$name [$inst getPlacementStatus] at ([um [$box xMin]] [um [$box yMin]])"

  set covered 0
  foreach blockage $blockages {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo_x && [$area xMax] >= [$box xMax] + $halo_x
        && [$area yMin] <= [$box yMin] - $halo_y && [$area yMax] >= [$box yMax] + $halo_y} {
      set covered 1
    }
  }
  check keepout.blockage $covered "$name"
}

# No standard cell may lie inside a keep-out.
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach name $macros {
    set box [[$block findInst $name] getBBox]
    if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x
        && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
check keepout.cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside keep-outs [lrange $intruders 0 4]"

# Orientation: SRAM slices alternate R0 and MY in the partition.  At
# the top, ports 0 to 3 are the west column (MY) and 4 to 7 the east
# column (R0), each from north to south.
if {$top} {
  set columns {}
  foreach port {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL"} {
      check partition.present 0 "u_port$port missing"
      continue
    }
    set goal [expr {$port < 4 ? "MY" : "R0"}]
    check partition.orientation [expr {[$inst getOrient] eq $goal}] \
      "u_port$port [$inst getOrient], goal $goal"
    dict lappend columns [expr {$port < 4 ? "west" : "east"}] $inst
  }
  dict for {column insts} $columns {
    for {set k 1} {$k < [llength $insts]} {incr k} {
      set upper [[lindex $insts [expr {$k - 1}]] getBBox]
      set lower [[lindex $insts $k] getBBox]
      set channel [um [expr {[$upper yMin] - [$lower yMax]}]]
      check partition.order [expr {[$lower yMax] <= [$upper yMin]}] \
        "$column column, [[lindex $insts $k] getName] below [[lindex $insts [expr {$k - 1}]] getName]"
      check partition.channel [expr {$channel >= 0 && $channel <= 12.0}] \
        [format "%s column, %.3f um above %s" $column $channel [[lindex $insts $k] getName]]
    }
  }
} else {
  set orientations [lmap name $macros {[$block findInst $name] getOrient}]
  check macro.count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"
  check macro.orientation \
    [expr {[llength [lsearch -all $orientations R0]] == 4 && [llength [lsearch -all $orientations MY]] == 4}] \
    "$orientations"
  set pin_sides [dict create]
  foreach name $macros {
    set inst [$block findInst $name]
    set pins_west [expr {[$inst getOrient] eq "R0"}]
    set x [um [[$inst getBBox] xMin]]
    dict lappend pin_sides [format %.3f $x] [expr {$pins_west ? "west" : "east"}]
  }
  set faces [lmap x [lsort -real [dict keys $pin_sides]] {lindex [dict get $pin_sides $x] 0}]
  check macro.pins_face_logic [expr {$faces eq {west east west east}}] \
    "pin sides of the columns from west to east: $faces"
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Each region of the floorplan must hold its cells, and every one of
# them must lie inside it.  A flop rebuilt outside its group leaves the
# region empty without any other sign.
set goal [expr {$top ? {crossbar0 crossbar1 crossbar2 crossbar3 crossbar4 crossbar5 crossbar6 crossbar7 allocator row_stage}
                     : {row_link row_spine}}]
set found {}
foreach region [$block getRegions] {
  lappend found [$region getName]
  set members 0
  set outside {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr members
      set box [$inst getBBox]
      set inside 0
      foreach area [$region getBoundaries] {
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
            && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
          set inside 1
        }
      }
      if {!$inside} { lappend outside [$inst getName] }
    }
  }
  check region.cells [expr {$members > 0 && [llength $outside] == 0}] \
    "[$region getName] holds $members cells, [llength $outside] outside it [lrange $outside 0 2]"
}
set missing [lmap name $goal {
  if {[lsearch -exact $found $name] >= 0} continue
  set name
}]
check region.present [expr {[llength $missing] == 0}] "[llength $goal] regions expected, missing: $missing"

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

if {$top} {
  set sides {
    west  {link0_* link1_* link2_* link3_* row_eb_in_* row_wb_out_*}
    east  {link4_* link5_* link6_* link7_* row_eb_out_* row_wb_in_*}
    north {ring_in_* scan_en scan_in* core_clk ring_clk core_rst_n ring_rst_n}
    south {ring_out_* scan_out*}
  }
} else {
  set sides {
    west  {xb_* row_inner_* core_clk ring_clk core_rst_n ring_rst_n port_id*}
    east  {link_* row_outer_*}
    north {scan_en scan_in* ring_in_*}
    south {scan_out* ring_out_*}
  }
}

proc pin_box {term} {
  set pins [$term getBPins]
  if {[llength $pins] == 0} { return "" }
  return [[lindex $pins 0] getBBox]
}
proc side_of {box} {
  if {[$box xMin] < [$::die xMin] || [$box xMax] > [$::die xMax]
      || [$box yMin] < [$::die yMin] || [$box yMax] > [$::die yMax]} { return outside }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMax] == [$::die yMax]} { return north }
  if {[$box yMin] == [$::die yMin]} { return south }
  return inside
}

set wrong {}
set unplaced {}
set high {}
set checked 0
set max_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set goal ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set goal $side }
    }
  }
  set box [pin_box $term]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  if {$goal ne "" && [side_of $box] ne $goal} {
    lappend wrong "$name ([side_of $box], goal $goal)"
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_level} { lappend high $name }
    }
  }
  incr checked
}
check pins.placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
check pins.sides [expr {[llength $wrong] == 0}] "$checked pins, [llength $wrong] on a wrong edge [lrange $wrong 0 3]"
check pins.layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $::env(MAX_ROUTING_LAYER)"

proc pin_height {name} {
  set box [pin_box [$::block findBTerm $name]]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {$top} {
  set clock [pin_box [$block findBTerm core_clk]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [um [expr {abs(([$clock xMin] + [$clock xMax]) / 2.0 - $middle)}]]
  check pins.core_clk [expr {$offset <= 0.05 * [um [$die dx]]}] \
    [format "%.2f um from the middle of the north edge" $offset]
} else {
  # Row bits level across the partition
  set skewed {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match row_outer_* $name]} continue
    set twin [string map {row_outer_in_ row_inner_out_ row_outer_out_ row_inner_in_} $name]
    if {[pin_height $name] != [pin_height $twin]} { lappend skewed $name }
  }
  check pins.row_level [expr {[llength $skewed] == 0}] "[llength $skewed] row bits not level [lrange $skewed 0 3]"
}

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact $supply_layers $layer] < 0} { lappend supply_layers $layer }
    }
  }
}
set supply_layers [lsort $supply_layers]
if {$top} {
  check power.mesh [expr {[lsearch $supply_layers M8] >= 0 && [lsearch $supply_layers M9] >= 0}] \
    "supply wires on $supply_layers"
} else {
  set pin_layers {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach shape [$pin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  check power.pins [expr {$pin_layers eq "M6"}] "supply pins on $pin_layers"
  set above [lmap layer $supply_layers {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= 6} continue
    set layer
  }]
  check power.layers [expr {[llength $above] == 0}] "supply wires on $supply_layers"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

# Clock domain of a net: the port reached through buffers and gates
set domain_of_net [dict create]
proc clock_root {net} {
  if {[dict exists $::domain_of_net $net]} {
    return [dict get $::domain_of_net $net]
  }
  set root ""
  foreach term [$net getBTerms] { set root [$term getName] }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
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
proc domain_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [clock_root $net]}]
}

source flow/scan_rules.tcl

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} { incr scan_flops }
}

# The next flop of a chain, or its output port: on this net, or behind
# the buffers and inverters that repair put into it
proc scan_load {net out} {
  set frontier [list $net]
  for {set level 0} {$level < 40} {incr level} {
    set next {}
    foreach net $frontier {
      if {[$out getNet] eq $net} { return $out }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
        if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

set stitched 0
set chain_count 0
foreach bit $::env(SCAN_BITS) {
  set in  [$block findBTerm "$::env(SCAN_IN)\[$bit\]"]
  set out [$block findBTerm "$::env(SCAN_OUT)\[$bit\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    check scan.chain 0 "chain $bit has no ports"
    continue
  }
  set net [$in getNet]
  set domains {}
  set length 0
  set first ""
  set last ""
  set ended 0
  while {$length <= $scan_flops} {
    set next [scan_load $net $out]
    if {$next eq $out} {
      set ended 1
      break
    }
    if {$next eq ""} break
    incr length
    if {$first eq ""} { set first $next }
    set last $next
    set domain [domain_of $next]
    if {[lsearch -exact $domains $domain] < 0} { lappend domains $domain }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$ended && $length > 0} { incr chain_count }
  incr stitched $length
  check scan.chain $ended "chain $bit reaches its output after $length flops"
  check scan.domain [expr {[llength $domains] == 1}] "chain $bit in $domains"
  if {$last ne ""} {
    check scan.tail [expr {![first_stage $last]}] "chain $bit ends on [$last getName]"
    check scan.ends [expr {![offset_clock $first] && ![offset_clock $last]}] \
      "chain $bit runs from [$first getName] to [$last getName]"
  }
}
check scan.count [expr {$chain_count == [llength $::env(SCAN_BITS)]}] \
  "$chain_count chains of [llength $::env(SCAN_BITS)]"
check scan.coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on chains"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
