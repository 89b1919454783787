# ------------------------------------------------------------------
# xbar_port_region_empty.tcl
# Row register fence left without its registers
# ------------------------------------------------------------------

foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
  }
  break
}
