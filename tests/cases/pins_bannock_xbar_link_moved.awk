# ------------------------------------------------------------------
# pins_bannock_xbar_link_moved.awk
# Tile link pin moved two tracks off its partition pin
# ------------------------------------------------------------------

$6 == "link2_rx_flit[7]" { $3 = sprintf("%.3f", $3 + 0.096) }
{ print }
