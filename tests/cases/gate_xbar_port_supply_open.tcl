# ------------------------------------------------------------------
# gate_xbar_port_supply_open.tcl
# One cell with its power pin cut off
# ------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set power [$inst findITerm VDD]
  if {$power eq "NULL"} continue
  $power disconnect
  break
}
