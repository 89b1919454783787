# ------------------------------------------------------------------
# checks_scan_cut.tcl
# Placed partition with one scan chain cut
# ------------------------------------------------------------------

source flow/open.tcl

# The first scan flop whose scan input comes from another flop loses it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
  if {[string match scan_in* [[$scan_input getNet] getName]]} continue
  puts "checks_scan_cut: [$inst getName]/SI left open"
  $scan_input disconnect
  break
}

write_verilog $::env(CUT_NETLIST)
