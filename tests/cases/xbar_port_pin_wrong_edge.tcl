# ------------------------------------------------------------------
# xbar_port_pin_wrong_edge.tcl
# Link input pin moved to the spine edge
# ------------------------------------------------------------------

set term [[ord::get_db_block] findBTerm {link_rx_flit[0]}]
set box  [[lindex [$term getBPins] 0] getBBox]
set y    [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
place_pin -pin_name {link_rx_flit[0]} -layer M4 -location [list 0 $y] -force_to_die_boundary
