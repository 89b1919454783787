# ------------------------------------------------------------------
# floorplan_port.tcl
# Port partition die, SRAM columns, taps and pins
# ------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tech  [ord::get_db_tech]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# ------------------------------------------------------------------
# Die size
# ------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them
# once the floorplan is saved.
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]
      && [dict exists $scan_twin $base]} {
    set master [$db findMaster "[dict get $scan_twin $base]$suffix"]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set tap_area   [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set margin     $::env(CORE_MARGIN)
set target     [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect     $::env(CORE_ASPECT_RATIO)

# Height steps of eight rows and width steps of eight sites keep the
# pins on the M4 and M5 tracks wherever the top places a copy.
set height_step [expr {8 * $row_height}]
set width_step  [expr {8 * $site_width}]

# Taps depend on the die, so the size is found in a few rounds.
set taps 0.0
for {set round 0} {$round < 4} {incr round} {
  set core_area   [expr {($cell_area + $macro_area + $taps) / $target}]
  set core_height [expr {sqrt($core_area * $aspect)}]
  set core_width  [expr {$core_area / $core_height}]
  set rows        [expr {$core_height / $row_height}]
  set per_row     [expr {ceil($core_width / (2.0 * $::env(TAPCELL_DISTANCE))) + 4}]
  set taps        [expr {$rows * $per_row * $tap_area}]
}

# The SRAM stack needs a tapped band of 14 um or more below it.
set sram_master [$db findMaster $::env(SRAM_MASTER)]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set core_height [expr {max($core_height, 2 * $sram_height + 14.0 + 2 * $margin)}]

# The height is rounded to its coarse step and the width then takes up
# the area on a finer one, to land close to the target.
set die_height [expr {round(($core_height + 2 * $margin) / $height_step) * $height_step}]
set die_width  [snap_up [expr {$core_area / ($die_height - 2 * $margin) + 2 * $margin}] $width_step]
puts [format "floorplan: die from the cell area %.3f x %.3f um" $die_width $die_height]

# The outline was fixed at the RTL freeze, and the tile's outline is
# built from it, so later cells fill it instead of widening it.
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_layers

puts [format "floorplan: cells %.1f um2  macros %.1f um2  taps %.1f um2 (estimate)" \
  $cell_area $macro_area $taps]
puts [format "floorplan: die %.3f x %.3f um  core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# ------------------------------------------------------------------
# SRAM columns
# ------------------------------------------------------------------

# Four columns of two macros: each column holds one 64-bit slice of
# both banks.  Columns pair back to back, so the outer pins face the
# spine-side and link-side logic and the inner pins face the channel.
#
#   spine edge | R0 MY | channel | R0 MY | link edge
#
set core_x0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set channel $::env(MACRO_CHANNEL)
set block_width [expr {4 * $sram_width + $channel}]
set free_width  [expr {$core_x1 - $core_x0 - $block_width}]
set block_x0    [snap_down [expr {$core_x0 + $free_width * $::env(MACRO_SPINE_SHARE)}] $site_width]

# The stack sits flush with the north core edge, because rows under
# 14 um beside a macro get no taps.  Macro pins land on M4 tracks when
# the origin is on a 48 nm step.
set stack_y0 [snap_down [expr {$core_y1 - 2 * $sram_height}] 0.048]

if {[llength $macros] != 8} {
  error "floorplan: expected 8 SRAM macros, found [llength $macros]"
}
set macros [lsort -dictionary [lmap inst $macros {$inst getName}]]

set column_x [list \
  $block_x0 \
  [expr {$block_x0 + $sram_width}] \
  [expr {$block_x0 + 2 * $sram_width + $channel}] \
  [expr {$block_x0 + 3 * $sram_width + $channel}]]
set column_orient {R0 MY R0 MY}

foreach name $macros index [lsearch -all $macros *] {
  set bank  [expr {$index / 4}]
  set slice [expr {$index % 4}]
  set x [lindex $column_x $slice]
  set y [expr {$stack_y0 + (1 - $bank) * $sram_height}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [lindex $column_orient $slice] -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %-48s bank %d slice %d  %s at (%.3f %.3f)" \
    $name $bank $slice [lindex $column_orient $slice] $x $y]
}

# Keep-outs around every macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
  -distance       $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Ports are gathered by name from the netlist.  Edges run from south
# to north (east and west) or from the spine side (north and south).
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap term [$::block getBTerms] {
      if {![string match $pattern [$term getName]]} continue
      $term getName
    }]]
    foreach name $found {
      if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
  }
  return $names
}

set link_tx  [ports_like {link_tx_valid link_tx_flit* link_rx_credit_* link_ready}]
set link_rx  [ports_like {link_rx_valid link_rx_flit* link_tx_credit_* link_peer_ready}]
set xb_out   [ports_like {xb_out_valid xb_out_flit* xb_credit_* xb_link_up}]
set xb_in    [ports_like {xb_flit_valid xb_flit* xb_ann_* xb_grant_*}]
set control  [ports_like {core_clk ring_clk core_rst_n ring_rst_n port_id*}]
set north    [ports_like {scan_en ring_in_*}]
set south    [ports_like {ring_out_*}]
set scan     [ports_like {scan_in* scan_out*}]

# A row bit enters on one edge and leaves on the other at the same
# height.  Each eastbound bit and its westbound twin take neighbouring
# slots, so the two partitions of a row line up across the spine.
set row_east {}
set row_west {}
set row_bits [concat valid [lmap name [ports_like {row_outer_in_data*}] {
  string range $name [string length row_outer_in_] end}]]
foreach suffix $row_bits {
  lappend row_east row_outer_in_$suffix  row_outer_out_$suffix
  lappend row_west row_inner_out_$suffix row_inner_in_$suffix
}

set placed [concat $link_tx $link_rx $xb_out $xb_in $control $north $south $scan $row_east $row_west]
set others [lmap term [$block getBTerms] {
  set name [$term getName]
  if {[lsearch -exact $placed $name] >= 0} continue
  if {[$term getSigType] in {POWER GROUND}} continue
  set name
}]
if {[llength $others]} {
  puts "floorplan: ports with no side of their own join the control group: $others"
  set control [concat $control $others]
}

set h_pitch   0.048
set h_offset  0.012
set v_pitch   0.048
set v_offset  0.012
set min_slots $::env(PIN_MIN_TRACKS)

# Spreads names evenly over tracks between low and high, in order.
proc spread {names low high pitch offset} {
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last  [expr {int(floor(($high - $offset) / $pitch))}]
  set count [llength $names]
  set step  [expr {$count > 1 ? double($last - $first) / ($count - 1) : 0}]
  if {$step < $::min_slots} {
    error "floorplan: [llength $names] pins do not fit between $low and $high"
  }
  set result {}
  foreach name $names index [lsearch -all $names *] {
    lappend result $name [expr {$offset + ($first + round($index * $step)) * $pitch}]
  }
  return $result
}

# Row group in the middle of both edges at the tightest even spacing
set row_slots [llength $row_east]
set row_span  [expr {($row_slots - 1) * $min_slots * $h_pitch}]
set row_low   [snap_down [expr {$die_height / 2 - $row_span / 2}] $h_pitch]
set row_high  [expr {$row_low + $row_span + $h_pitch}]
set gap       1.0
set edge_low  2.0
set edge_high [expr {$die_height - 2.0}]

foreach {name y} [spread $row_east $row_low $row_high $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_width $y] \
    -force_to_die_boundary
}
foreach {name y} [spread $row_west $row_low $row_high $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list 0 $y] \
    -force_to_die_boundary
}

# Link edge: transmit side in the egress band, receive side above
foreach {name y} [spread $link_tx $edge_low [expr {$row_low - $gap}] $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_width $y] \
    -force_to_die_boundary
}
foreach {name y} [spread $link_rx [expr {$row_high + $gap}] $edge_high $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_width $y] \
    -force_to_die_boundary
}

# Spine edge: crossbar output in the egress band, launch above the
# clocks and straps
foreach {name y} [spread $xb_out $edge_low [expr {$row_low - $gap}] $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list 0 $y] \
    -force_to_die_boundary
}
set control_high [expr {$row_high + $gap + [llength $control] * 4 * $h_pitch}]
foreach {name y} [spread $control [expr {$row_high + $gap}] $control_high $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list 0 $y] \
    -force_to_die_boundary
}
foreach {name y} [spread $xb_in [expr {$control_high + $gap}] $edge_high $h_pitch $h_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list 0 $y] \
    -force_to_die_boundary
}

# Ring and scan enable cross the north and south edges at matching
# places near the spine side, so a column of partitions chains straight
# down.
set cross_low  3.0
set cross_high [expr {$cross_low + [llength $north] * 4 * $v_pitch}]
foreach {name x} [spread $north $cross_low $cross_high $v_pitch $v_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_height] \
    -force_to_die_boundary
}
foreach {name x} [spread $south $cross_low $cross_high $v_pitch $v_offset] {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] \
    -force_to_die_boundary
}

# Each chain fills a strip of the die from north to south, so its scan
# input sits on the north edge and its output on the south edge over
# the strip, at the share of the width that SCAN_PIN_SPOTS gives.
foreach bit $::env(SCAN_BITS) spot $::env(SCAN_PIN_SPOTS) {
  set x [expr {$v_offset + round(($spot * $die_width - $v_offset) / $v_pitch) * $v_pitch}]
  place_pin -pin_name "$::env(SCAN_IN)\[$bit\]" -layer $::env(IO_PLACER_V) \
    -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name "$::env(SCAN_OUT)\[$bit\]" -layer $::env(IO_PLACER_V) \
    -location [list $x 0] -force_to_die_boundary
}

# ------------------------------------------------------------------
# Edge registers
# ------------------------------------------------------------------

# Each row bus register sits at its input pin, held there by a fence
# beside the row pins of that edge.  A fence keeps every other cell out,
# so it spans the row pins alone.  The registers are found from the
# input ports.
proc registers_at {ports} {
  set registers {}
  foreach name $ports {
    set net [[$::block findBTerm $name] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set band $::env(EDGE_REGISTER_BAND)
set row_y0 [snap_down [expr {$row_low - $gap}] $row_height]
set row_y1 [snap_up [expr {$row_high + $gap}] $row_height]
set fences [list \
  row_link  [registers_at [ports_like {row_outer_in_*}]] \
    [list [expr {$core_x1 - $band}] $row_y0 $core_x1 $row_y1] \
  row_spine [registers_at [ports_like {row_inner_in_*}]] \
    [list $core_x0 $row_y0 [expr {$core_x0 + $band}] $row_y1]]
foreach {fence registers box} $fences {
  set region [odb::dbRegion_create $block $fence]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $fence]
  foreach inst $registers {
    $group addInst $inst
  }
  puts "floorplan: fence $fence holds [llength $registers] registers"
}

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_macros
check_endpoints

save_stage 1_floorplan
