# ------------------------------------------------------------------
# gate_xbar_port_macro_overlap.tcl
# One SRAM moved onto another
# ------------------------------------------------------------------

set macros [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set moved [lindex $macros 0]
lassign [[lindex $macros 1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setOrient [[lindex $macros 1] getOrient]
$moved setLocation $x $y
$moved setPlacementStatus FIRM
