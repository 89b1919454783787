# ------------------------------------------------------------------
# floorplan_tile.tcl
# Tile outline, partition columns, spine regions and pins
# ------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------
# Spine width
# ------------------------------------------------------------------

set partition [$db findMaster xbar_port]
set part_width  [um [$partition getWidth]]
set part_height [um [$partition getHeight]]

# Every crossbar input bus runs the full height of the spine, and half
# of the partitions' allocator wires cross the centre line.
set flit_bits 0
set control_bits 0
foreach mterm [$partition getMTerms] {
  set name [$mterm getName]
  if {[string match xb_flit* $name]} { incr flit_bits }
  if {[regexp {^xb_(ann|grant|credit|link_up)} $name]} { incr control_bits }
}
set crossing [expr {8 * $flit_bits + 4 * $control_bits}]

set tracks_per_um 0.0
foreach name $::env(SPINE_LAYERS) {
  set layer [$tech findLayer $name]
  set tracks_per_um [expr {$tracks_per_um + $::env(SPINE_TRACK_USE) * $dbu / double([$layer getPitch])}]
}
set wire_width [expr {$crossing / $tracks_per_um}]

# The spine's own cells, at the area of their scan twins
set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]
      && [dict exists $scan_twin $base]} {
    set master [$db findMaster "[dict get $scan_twin $base]$suffix"]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set margin   $::env(TILE_MARGIN)
set channel  $::env(PARTITION_CHANNEL)
set core_height [expr {4 * $part_height + 3 * $channel}]
set cell_width  [expr {$cell_area / ($core_height * $::env(SPINE_UTILIZATION))}]
set spine_width [snap_up [expr {max($wire_width, $cell_width)}] 0.432]

puts [format "floorplan: %d bits cross the centre line, %.1f tracks per um: spine %.1f um for wires" \
  $crossing $tracks_per_um $wire_width]
puts [format "floorplan: spine cells %.1f um2 need %.1f um; spine %.3f um" \
  $cell_area $cell_width $spine_width]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Rows run out to CORE_MARGIN from the die edge, so the band between
# the edge and the partitions' keep-outs takes the port buffers beside
# their pins.
set die_width  [expr {2 * $margin + 2 * $part_width + $spine_width}]
set die_height [expr {2 * $margin + $core_height}]
set core_margin $::env(CORE_MARGIN)
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_layers
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.2f um" \
  $die_width $die_height $part_width $part_height $channel]

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# Ports 0 to 3 form the west column and 4 to 7 the east column, each
# from north to south.  The west column is mirrored, so link edges face
# the tile's edges and spine edges face the spine.  A mirrored copy
# sits 24 nm off the 48 nm step, which puts its M5 pins on track.
set west_x  [expr {$margin + 0.024}]
set east_x  [expr {$margin + $part_width + $spine_width}]
set spine_x0 [expr {$margin + $part_width}]
set spine_x1 $east_x
for {set port 0} {$port < 8} {incr port} {
  set row [expr {$port % 4}]
  set y [expr {$die_height - $margin - $part_height - $row * ($part_height + $channel)}]
  set x [expr {$port < 4 ? $west_x : $east_x}]
  set orient [expr {$port < 4 ? "MY" : "R0"}]
  place_macro -macro_name u_port$port -location [list $x $y] -orientation $orient -exact
  [$block findInst u_port$port] setPlacementStatus FIRM
  puts [format "floorplan: u_port%d %s at (%.3f %.3f)" $port $orient $x $y]
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
for {set port 0} {$port < 8} {incr port} {
  set box [[$block findInst u_port$port] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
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

# The channels between partition rows carry only the ring's short
# hops between neighbours.  Repair placed buffers of the spine's long
# nets there, beside the mouths, and their wires crowded the channel's
# horizontal tracks, so each channel is closed to cells from the tile's
# edge to the spine.
set channel_cells 0
set removed 0
for {set row 0} {$row < 3} {incr row} {
  set y0 [[[$block findInst u_port[expr {$row + 1}]] getBBox] yMax]
  set y1 [[[$block findInst u_port$row] getBBox] yMin]
  foreach {x0 x1} [list 0.0 $spine_x0 $spine_x1 $die_width] {
    set bx0 [expr {round($x0 * $dbu)}]
    set bx1 [expr {round($x1 * $dbu)}]
    odb::dbBlockage_create $block $bx0 $y0 $bx1 $y1
    incr channel_cells
    # The taps and end caps there serve no cell
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $bx0 && [$box xMax] <= $bx1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
}
puts "floorplan: $channel_cells channel blockages closed to cells, $removed taps and end caps removed"

# ------------------------------------------------------------------
# Channel mouths
# ------------------------------------------------------------------

# The crossbar input buses run down the spine edges, and the placer
# filled the gap between two crossbar bands at each channel mouth with
# their buffers, about 450 in 9 x 9 um.  A soft blockage keeps the
# placer out of each mouth and still lets repair buffer there.
lassign $::env(CHANNEL_MOUTH) mouth_depth mouth_reach
for {set row 0} {$row < 3} {incr row} {
  set y0 [[[$block findInst u_port[expr {$row + 1}]] getBBox] yMax]
  set y1 [[[$block findInst u_port$row] getBBox] yMin]
  foreach {x0 x1} [list [expr {$spine_x0 - $mouth_depth}] [expr {$spine_x0 + $mouth_reach}] \
                        [expr {$spine_x1 - $mouth_reach}] [expr {$spine_x1 + $mouth_depth}]] {
    set mouth [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] $y0 \
      [expr {round($x1 * $dbu)}] $y1]
    $mouth setSoft
  }
}
puts [format "floorplan: soft blockages %.1f um into each channel and %.1f um into the spine" \
  $mouth_depth $mouth_reach]

# ------------------------------------------------------------------
# Spine regions
# ------------------------------------------------------------------

# Cells are found by module path.  The netlist is flat, so only
# registers and clock gates keep their paths, and the logic between
# them follows its registers.
proc cells_like {pattern {except ""}} {
  return [lmap inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} continue
    if {$except ne "" && [string match $except $name]} continue
    set inst
  }]
}
proc region {name box insts} {
  set region [odb::dbRegion_create $::block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  set fill [expr {100.0 * [scan_area_of $insts] / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "floorplan: region %-12s %5d cells, %4.1f%% of (%.1f %.1f) (%.1f %.1f)" \
    $name [llength $insts] $fill {*}$box]
}

# A region holds its own cells and no others, so each one is sized
# for its registers at the fill that the settings give, and the logic
# between the registers has the rest of the spine.  Registers are
# counted at the area of their scan twins.
proc scan_area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]
        && [dict exists $::scan_twin $base]} {
      set master [$::db findMaster "[dict get $::scan_twin $base]$suffix"]
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
  }
  return $area
}

# Each crossbar output register, its select register and its data gate
# sit in a band beside the output partition's keep-out.  The first
# select register stays with the allocator, which loads it.
set groups [dict create]
for {set port 0} {$port < 8} {incr port} {
  set output [string map [list @ $port] {u_spine.u_crossbar.g_output\\\[@\\\].*}]
  dict set groups crossbar$port [cells_like $output *.select_early*]
}
dict set groups allocator [concat [cells_like u_spine.u_allocator.*] \
  [cells_like {u_spine.u_crossbar.g_output\\\[*\\\].select_early*}]]

# Logic joins a group when it lies in the fan-in of that group's
# registers and of no other group's.  The multiplexers then spread
# along the spine beside their outputs instead of crowding its centre,
# and the allocator's logic stays inside its block.
set owners [dict create]
dict for {name registers} $groups {
  set data_pins [lmap inst $registers {
    set pin [$inst findITerm D]
    if {$pin eq "NULL"} continue
    sta::find_pin [$pin getName]
  }]
  foreach cell [get_fanin -to $data_pins -only_cells -flat -trace_arcs timing] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    dict lappend owners $inst $name
  }
}
dict for {inst names} $owners {
  set names [lsort -unique $names]
  if {[llength $names] == 1} {
    dict lappend groups $names $inst
  }
}

set inner_x0 $spine_x0
set inner_x1 $spine_x1
for {set port 0} {$port < 8} {incr port} {
  set box [[$block findInst u_port$port] getBBox]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set cells [dict get $groups crossbar$port]
  set width [snap_up [expr {[scan_area_of $cells] / ($y1 - $y0) / $::env(CROSSBAR_FILL)}] 0.054]
  set x0 [expr {$port < 4 ? $spine_x0 + $halo_x : $spine_x1 - $halo_x - $width}]
  region crossbar$port [list $x0 $y0 [expr {$x0 + $width}] $y1] $cells
  set inner_x0 [expr {$port < 4 ? max($inner_x0, $x0 + $width) : $inner_x0}]
  set inner_x1 [expr {$port < 4 ? $inner_x1 : min($inner_x1, $x0)}]
}

# The allocator sits at the centre of the spine, where the announcements
# of all rows meet, across the width between the crossbar bands.
set centre_x [expr {($spine_x0 + $spine_x1) / 2}]
set centre_y [expr {$die_height / 2}]
set allocator [dict get $groups allocator]
set half [expr {[scan_area_of $allocator] / ($inner_x1 - $inner_x0) / $::env(ALLOCATOR_FILL) / 2}]
region allocator [list $inner_x0 [expr {$centre_y - $half}] $inner_x1 [expr {$centre_y + $half}]] \
  $allocator

# The spine's row stage sits on the centre line in row 1, between its
# two partitions' spine edges and clear of the allocator.
set row1 [[$block findInst u_port1] getBBox]
set row_y0 [expr {max([um [$row1 yMin]], $centre_y + $half)}]
set row_y1 [um [$row1 yMax]]
set cells [cells_like u_spine.u_row_stage.*]
set row_half [snap_up [expr {[scan_area_of $cells] / ($row_y1 - $row_y0) / $::env(ROW_STAGE_FILL) / 2}] 0.054]
region row_stage [list [expr {$centre_x - $row_half}] $row_y0 [expr {$centre_x + $row_half}] $row_y1] $cells

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Link and row pins sit level with the partition pins that they feed,
# found through the netlist.
proc partition_pin {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[string match u_port* [[$iterm getInst] getName]]} { return $iterm }
  }
  return ""
}

# Abutted tiles join the east row pins of one to the west row pins of
# the next, so each east row pin takes the height of the west pin of the
# same bit, and the top's wire jogs to its partition pin.
set edge_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![regexp {^(link([0-7])_|row_(eb|wb)_)} $name -> prefix port direction]} continue
  set partner $name
  regsub {^row_eb_out} $partner row_eb_in partner
  regsub {^row_wb_in} $partner row_wb_out partner
  set iterm [partition_pin [$block findBTerm $partner]]
  if {$iterm eq ""} {
    error "floorplan: $name reaches no partition"
  }
  set box [$iterm getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$port ne ""} {
    set west [expr {$port < 4}]
  } else {
    set west [string match {row_eb_in*} $name]
    set west [expr {$west || [string match {row_wb_out*} $name]}]
  }
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) \
    -location [list [expr {$west ? 0 : $die_width}] $y] -force_to_die_boundary
  incr edge_pins
}
puts "floorplan: $edge_pins link and row pins level with their partitions"

# North and south: clocks, resets and ring entry around the middle of
# the north edge, with core_clk at its centre; scan on both edges.
set pitch 0.048
set offset 0.012
proc names_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach term [$::block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}
proc row_of_pins {names centre edge_y} {
  set step [expr {4 * $::pitch}]
  set first [expr {$centre - ([llength $names] - 1) * $step / 2}]
  foreach name $names index [lsearch -all $names *] {
    set x [expr {round(($first + $index * $step - $::offset) / $::pitch) * $::pitch + $::offset}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $edge_y] \
      -force_to_die_boundary
  }
}

place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) \
  -location [list [expr {round(($centre_x - $offset) / $pitch) * $pitch + $offset}] $die_height] \
  -force_to_die_boundary
row_of_pins [names_like {ring_clk core_rst_n ring_rst_n scan_en}] [expr {$centre_x - 6.0}] $die_height
row_of_pins [names_like {ring_in_*}] [expr {$centre_x + 8.0}] $die_height
row_of_pins [names_like {scan_in*}] [expr {$centre_x - 16.0}] $die_height
row_of_pins [names_like {ring_out_*}] [expr {$centre_x + 8.0}] 0
row_of_pins [names_like {scan_out*}] [expr {$centre_x - 16.0}] 0

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_macros
check_endpoints

save_stage 1_floorplan
