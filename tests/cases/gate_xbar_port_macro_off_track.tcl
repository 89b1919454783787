# ------------------------------------------------------------------
# gate_xbar_port_macro_off_track.tcl
# One SRAM moved up by a third of a track
# ------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 16}]
  $inst setPlacementStatus FIRM
  break
}
