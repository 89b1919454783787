# ------------------------------------------------------------------
# bannock_xbar_scan_end_offset.tcl
# Crossbar output flop moved to a chain's end
# ------------------------------------------------------------------

set block [ord::get_db_block]
set out   [$block findBTerm "scan_out\[32\]"]
set tail  [$out getNet]

# The first crossbar output flop that hands its chain straight to the
# next flop leaves its place and ends chain 32 instead.
foreach inst [$block getInsts] {
  if {![string match *u_crossbar.g_output*flit_held* [$inst getName]]} continue
  set scan_input [$inst findITerm SI]
  set output_net [[$inst findITerm QN] getNet]
  if {[$scan_input getNet] eq "NULL" || $output_net eq "NULL" || $output_net eq $tail} continue
  set next ""
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
  }
  if {$next eq ""} continue

  set before [$scan_input getNet]
  $next disconnect
  $next connect $before
  $scan_input disconnect
  $scan_input connect $tail
  $out disconnect
  $out connect $output_net
  puts "bannock_xbar_scan_end_offset: [$inst getName] ends chain 32"
  break
}
