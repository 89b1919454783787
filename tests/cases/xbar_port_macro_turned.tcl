# ------------------------------------------------------------------
# xbar_port_macro_turned.tcl
# One SRAM turned so its pins face the wrong way
# ------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}
