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
foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIBS) $::env(SRAM_LIB)] {
  read_liberty $lib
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

# Constraints
source flow/checks.tcl
read_constraints $::env(SDC_FILE)

# Wires and layers
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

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
