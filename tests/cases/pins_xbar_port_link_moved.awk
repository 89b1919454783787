# ------------------------------------------------------------------
# pins_xbar_port_link_moved.awk
# Link input pin moved 20 tracks up its edge
# ------------------------------------------------------------------

/^ *- link_rx_flit\[0\] / { pin = 1 }
pin && /\+ (FIXED|PLACED) \(/ {
  for (i = 1; i <= NF; i++) {
    if ($i == "(") { $(i + 2) += 960; break }
  }
  $0 = "        " $0
  pin = 0
}
{ print }
