# ------------------------------------------------------------------
# global_route.tcl
# Global route, repair on its parasitics, no overflow
# ------------------------------------------------------------------

source flow/open.tcl
source flow/summary.tcl

set reports $::env(REPORTS_DIR)

# Grid at routing density
if {[info exists ::env(ROUTE_GRID_TCL)] && $::env(ROUTE_GRID_TCL) ne ""} {
  source $::env(ROUTE_GRID_TCL)
}

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ------------------------------------------------------------------
# Register file pin edges
# ------------------------------------------------------------------

# A register file's pins are small M4 squares on one edge.  Reached by
# a via from M5, each needs an M4 patch that runs into the obstruction
# behind it and breaks end-of-line spacing.  An M5 blockage along the
# pin edge makes every pin be entered along its M4 track instead.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set reach [expr {round($::env(SRAM_PIN_BLOCKAGE) * $dbu)}]
set layer [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pin_x [[$iterm getBBox] xMin]
  }
  set edge [expr {[tcl::mathfunc::min {*}$pin_x] == [$box xMin] ? [$box xMin] : [$box xMax]}]
  odb::dbObstruction_create $block $layer [expr {$edge - $reach}] [$box yMin] \
    [expr {$edge + $reach}] [$box yMax]
}

# ------------------------------------------------------------------
# Route and repair
# ------------------------------------------------------------------

# The route may take more of each layer than the placer was told, which
# keeps the placement's spreading.  Without -allow_congestion the route
# stops on any overflow.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/9_congestion.rpt

# Repair on the global routes, rerouting what it changes.  The tile
# leaves it to the routed ECO: there its electrical repair under the
# incremental route had not ended after 11 minutes.
if {$::env(GLOBAL_ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_congestion_repaired.rpt
}

check_placement
check_supplies 1
save_stage 9_global_route

estimate_parasitics -global_routing
stage_summary 9
