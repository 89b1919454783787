# ------------------------------------------------------------------
# cts_tile.tcl
# Tile clock trunk down the spine, row taps, ring tree
# ------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ------------------------------------------------------------------
# Trunk geometry
# ------------------------------------------------------------------

# The trunk runs down the centre of the spine.  Each row's tap sits
# level with the clock pins of its two partitions, which face the spine.
set west [[$block findInst u_port0] getBBox]
set east [[$block findInst u_port4] getBBox]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]

set tap_y {}
for {set row 0} {$row < 4} {incr row} {
  set box [[[$block findInst u_port$row] findITerm core_clk] getBBox]
  lappend tap_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

# An H of equal arms from the centre of the rows: one branch point
# between rows 0 and 1, one between rows 2 and 3.  The root sits under
# the pin, and a repeater halves the run to the centre.
set middle_y [expr {([lindex $tap_y 0] + [lindex $tap_y 3]) / 2}]
set north_y  [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}]
set south_y  [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]
set pin_box  [[$block findBTerm core_clk] getBBox]
set root_y   [expr {[$pin_box yMin] - [dbu $::env(TRUNK_ROOT_DROP)]}]
set repeat_y [expr {($root_y + $middle_y) / 2}]

# ------------------------------------------------------------------
# Trunk cells
# ------------------------------------------------------------------

set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]
set tap_master   [$db findMaster $::env(TAP_BUFFER)]
# Each cell is held on the row and site nearest its spot.  Placed
# only, the middle cell was legalized about 22 um north, towards the
# clock pin: the south arm was then 126 um long against the north's 81 um,
# and the south rows' taps and partitions were clocked 13 ps after the
# north rows' (run 10; run 14).
set trunk_rows [$block getRows]
proc trunk_cell {name master y input} {
  set inst [odb::dbInst_create $::block $master $name]
  set width [$master getWidth]
  set x [expr {round($::centre_x - $width / 2)}]
  set best ""
  foreach row $::trunk_rows {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} { set best $row }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set core_net [$block findNet core_clk]
set root   [trunk_cell clock_trunk_root   $trunk_master $root_y   $core_net]
set repeat [trunk_cell clock_trunk_repeat $trunk_master $repeat_y $root]
set middle [trunk_cell clock_trunk_middle $trunk_master $middle_y $repeat]
set north  [trunk_cell clock_trunk_north  $trunk_master $north_y  $middle]
set south  [trunk_cell clock_trunk_south  $trunk_master $south_y  $middle]
set taps {}
for {set row 0} {$row < 4} {incr row} {
  lappend taps [trunk_cell clock_tap_row$row $tap_master [lindex $tap_y $row] \
    [expr {$row < 2 ? $north : $south}]]
}

# Crossbar tap four rows below the middle cell
set row_height [[[lindex $trunk_rows 0] getSite] getHeight]
set crossbar_tap [trunk_cell clock_tap_crossbar $tap_master [expr {$middle_y - 4 * $row_height}] $middle]
global_connect

# ------------------------------------------------------------------
# Sinks onto the taps
# ------------------------------------------------------------------

# Each partition's clock pin joins its row's tap; every other sink of
# the clock (registers and clock gates) joins the nearest tap, so each
# row's spine registers hang on the same tap as its partitions.  The
# crossbar output gates, whose registers are clocked late on purpose,
# get a tap and a tree of their own: balanced against the gates' trees,
# the row 2 tap's tree clocked its 1,658 spine registers 24 to 37 ps
# after the other rows' in its estimate (run 14).
set trunk_cells {clock_trunk_root clock_trunk_repeat clock_trunk_middle clock_trunk_north
                 clock_trunk_south clock_tap_row0 clock_tap_row1 clock_tap_row2 clock_tap_row3
                 clock_tap_crossbar}
set moved [dict create]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] in $trunk_cells} continue
  if {[string match $::env(CROSSBAR_GATE_PATTERN) [$inst getName]]} {
    $iterm disconnect
    $iterm connect $crossbar_tap
    dict incr moved crossbar
    continue
  }
  if {[regexp {^u_port([0-7])$} [$inst getName] -> port]} {
    set row [expr {$port % 4}]
  } else {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row 0
    for {set k 1} {$k < 4} {incr k} {
      if {abs($y - [lindex $tap_y $k]) < abs($y - [lindex $tap_y $row])} { set row $k }
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $row]
  dict incr moved $row
}
dict for {tap count} $moved {
  puts "cts: tap $tap takes $count sinks"
}

# The trunk stays as built: repair may not resize or rebuffer it.
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}

# ------------------------------------------------------------------
# Trees behind the gates, then under the taps and for ring_clk
# ------------------------------------------------------------------

# Trees are built only on the listed nets.  The gated branches come
# first, each as short as it can be, so that the taps' trees then see
# the time behind every gate and balance it.  Built together, each
# gated tree was padded to the taps' latency and its registers ended
# 250 ps late.  The partitions' pins count with the insertion delay of
# their timing views, so each row's registers are balanced against the
# partitions' own registers.  The taps' trees are built without regard
# to the data paths (CTS_TAP_ARGS): built with it, the tree clocked 230
# allocator registers about 60 ps after the rest of the spine (run 10).
# Their nets above the registers are spaced from their neighbours
# (CTS_TAP_NDR): routed among the spine's dense middle, the nets of the
# row 2 tap's tree carried 30 to 58% more capacitance than the estimate
# the tree was balanced on, and its registers came 38 ps later than
# estimated, against 2 to 3 ps under the sparse rows 0 and 3 (run 11).
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
set tree_nets [concat [lmap net [concat $taps $crossbar_tap] {$net getName}] ring_clk]

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
foreach {nets options ndr} [list $gated_nets $::env(CTS_GATED_ARGS) none \
                                $tree_nets $::env(CTS_TAP_ARGS) $::env(CTS_TAP_NDR)] {
  clock_tree_synthesis \
    -clk_nets    $nets \
    -buf_list    $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -apply_ndr   $ndr \
    {*}$::env(CTS_ARGS) \
    {*}$options
}

# The trunk's nets take the taps' spacing rule.  Without it the south
# arm, routed past the allocator, clocked the south taps 4 ps after the
# north ones (run 14).
set tap_rule [[lindex $taps 0] getNonDefaultRule]
foreach name {clock_trunk_root clock_trunk_repeat clock_trunk_middle clock_trunk_north clock_trunk_south} {
  [$block findNet ${name}_clk] setNonDefaultRule $tap_rule
}

# ------------------------------------------------------------------
# Crossbar output registers clocked late
# ------------------------------------------------------------------

# A crossbar output register takes a flit from any row, up to the
# tile's height away, and passes it to the partition beside it.  Placed
# with a balanced tree, the far inputs missed setup by up to 115 ps
# while the short run out kept over 400 ps.  A chain of buffers ahead
# of each output's data gate moves that clock later, and the gate's
# 256 registers with it.  The registers carry no tile port path.
set late_cells {}
for {set port 0} {$port < 8} {incr port} {
  set gate [get_cells "u_spine.u_crossbar.g_output\\\[$port\\\].u_data_gate.u_cell"]
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  for {set stage 0} {$stage < $::env(CROSSBAR_CLOCK_BUFFERS)} {incr stage} {
    set cell [expr {$stage == $::env(CROSSBAR_CLOCK_BUFFERS) - 1 ? $::env(CROSSBAR_CLOCK_LAST_BUFFER) : $::env(CROSSBAR_CLOCK_BUFFER)}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name crossbar_late_${port}_$stage -net_name crossbar_late_${port}_$stage]
    lappend late_cells [get_full_name $buffer]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# The tile's port budgets count from the mean arrival at the top's own
# registers, the late crossbar registers among them, and the partitions'
# registers sat 60 to 80 ps before that mean, which left the link
# inputs' longest path, link_peer_ready, 10 to 14 ps short.  A chain
# ahead of each partition's clock pin moves them towards the mean; the
# crossbar chains above are that much longer, so that the crossbar keeps
# its margin.
#
# The tree builder puts cells of its own ahead of each pin, and these
# clocked the pins 279 to 300 ps on the same tap time (run 14).  They are
# taken out, so that each chain starts at its tap.
set partition_cells {}
for {set port 0} {$port < 8} {incr port} {
  set iterm [[$block findInst u_port$port] findITerm core_clk]
  while {![string match clock_tap_row* [set driver [net_driver [$iterm getNet]]]]} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} { error "cts: u_port$port/core_clk shares its net" }
    set inst [$block findInst $driver]
    set upper [[$inst findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pin [get_pins u_port$port/core_clk]
  for {set stage 0} {$stage < $::env(PARTITION_CLOCK_BUFFERS)} {incr stage} {
    set cell [expr {$stage == $::env(PARTITION_CLOCK_BUFFERS) - 1 ? $::env(PARTITION_CLOCK_LAST_BUFFER) : $::env(CROSSBAR_CLOCK_BUFFER)}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name partition_late_${port}_$stage -net_name partition_late_${port}_$stage]
    lappend partition_cells [get_full_name $buffer]
  }
}
# At the tile, the registers on port paths are the partitions' clock
# pins and the first and last flops of the spine's scan chains.  The
# sign-off's port skew counts them all against one mean, and the
# partitions' registers stand two stages after the spine's.  The ends of
# each core_clk chain therefore hang behind two stages of their own, so
# that every port register of the tile is clocked at the partitions'
# planned insertion.

# The clock pin of the register behind a chain's port, through the
# buffers and inverters that may stand between them.
proc chain_end_clock {port direction} {
  set net [get_nets -of_objects $port]
  for {set depth 0} {$depth < 64} {incr depth} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == $direction"]
    foreach pin $pins {
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
      if {[llength $clock] == 1} { return $clock }
    }
    if {[llength $pins] != 1} break
    set through [expr {$direction eq "input" ? "output" : "input"}]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pins] \
      -filter "direction == $through"]]
  }
  error "cts: no register behind port [get_full_name $port]"
}

set end_cells {}
foreach bit $::env(SCAN_BITS) {
  set ends [list first [chain_end_clock [get_ports "$::env(SCAN_IN)\[$bit\]"] input] \
                 last  [chain_end_clock [get_ports "$::env(SCAN_OUT)\[$bit\]"] output]]
  foreach {side pin} $ends {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne $::env(SCAN_END_LATE_CLOCK)} continue
    for {set stage 0} {$stage < $::env(SCAN_END_CLOCK_BUFFERS)} {incr stage} {
      set buffer [insert_buffer -buffer_cell $::env(CROSSBAR_CLOCK_BUFFER) -load_pins $pin \
        -buffer_name chain_end_late_${bit}_${side}_$stage -net_name chain_end_late_${bit}_${side}_$stage]
      lappend end_cells [get_full_name $buffer]
    }
    # A chain's scan input counts its hold from the port registers'
    # mean, which its first flop is now clocked after.  The same stages
    # on the scan input keep that hold as it was: the flat run of the
    # tile built without them (X4) missed it by 6.3 ps at FF.
    if {$side eq "first"} {
      set scan_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SI"]
      for {set stage 0} {$stage < $::env(SCAN_END_CLOCK_BUFFERS)} {incr stage} {
        set buffer [insert_buffer -buffer_cell $::env(CROSSBAR_CLOCK_BUFFER) -load_pins $scan_pin \
          -buffer_name chain_start_hold_${bit}_$stage -net_name chain_start_hold_${bit}_$stage]
        lappend end_cells [get_full_name $buffer]
      }
    }
    puts "cts: chain $bit $side register [get_full_name $pin] clocked with the partitions"
  }
}

foreach name [concat $late_cells $partition_cells $end_cells] {
  set_dont_touch [get_cells $name]
}
puts "cts: [llength $late_cells] buffers ahead of the crossbar output gates,\
  [llength $partition_cells] ahead of the partitions' clock pins,\
  [llength $end_cells] at the scan chain ends"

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
