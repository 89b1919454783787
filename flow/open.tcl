# ------------------------------------------------------------------
# open.tcl
# Read the kit, the design and its constraints
# ------------------------------------------------------------------

# Views
if {![string match *.odb $::env(STAGE_INPUT)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(SRAM_LEF) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}
# Stages behind the tree repair the slow and the fast corner together,
# each with its own views of the partitions.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    set block_libs [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}]
    foreach lib [concat $::env(${corner}_LIB_FILES) $block_libs $::env(SRAM_LIB)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS) $::env(SRAM_LIB)] {
    read_liberty $lib
  }
}

# Design
if {[string match *.odb $::env(STAGE_INPUT)]} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN_NAME)
}

# A test case can break the design here, ahead of the stage's checks.
if {[info exists ::env(STAGE_BREAK)] && $::env(STAGE_BREAK) ne ""} {
  source $::env(STAGE_BREAK)
}

# Wires and layers
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Constraints
# Behind the tree the port delays count from the register nearest the
# mean clock arrival, which the constraints look up only with
# clock_tree_built set.  Wires are estimated first, so that the pick
# matches the timing that follows; without them it fell 24 ps early.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {$::clock_tree_built} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
}
source flow/checks.tcl
read_constraints $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Layers need tracks, so a new floorplan sets them once it has made its own.
proc set_layers {} {
  set range $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $range
  set_global_routing_layer_adjustment $range $::env(ROUTING_ADJUSTMENT)
}
if {[string match *.odb $::env(STAGE_INPUT)]} {
  set_layers
}

# Results
set results $::env(RESULTS_DIR)
proc save_stage {name} {
  write_db      $::results/$name.odb
  write_def     $::results/$name.def
  write_verilog $::results/$name.v
}
