# ------------------------------------------------------------------
# scan_swap.tcl
# Replace plain flops by mux-D scan flops
# ------------------------------------------------------------------

source flow/open.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  [$block findBTerm $::env(SCAN_ENABLE)] connect $scan_enable
}

# Each flop is rebuilt under its own name with the same D, CLK and QN
# nets, and in the same region group, since a new instance belongs to
# none.  SI stays open until the chains are stitched after placement.
set swapped 0
set kept    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base suffix]
      || ![dict exists $scan_twin $base]} {
    dict incr kept $name
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_twin $base]$suffix"]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies
check_endpoints 1

puts "scan_swap: $swapped flops replaced by scan flops"
dict for {name count} $kept {
  puts "scan_swap: kept $count $name (no scan twin)"
}

# Start utilization: cells, taps and macros over the core, now that
# every flop has its final size.  The floorplan check reads it back.
set dbu  [$block getDefUnits]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
odb::dbDoubleProperty_create $block start_utilization $utilization
puts [format "scan_swap: start utilization %.2f%%" $utilization]

save_stage 3_scan_swap
