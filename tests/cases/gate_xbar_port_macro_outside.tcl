# ------------------------------------------------------------------
# gate_xbar_port_macro_outside.tcl
# One SRAM pushed across the north core edge
# ------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set top [[$block getCoreArea] yMax]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$top - [[$inst getBBox] dy] / 2}]
  $inst setPlacementStatus FIRM
  break
}
