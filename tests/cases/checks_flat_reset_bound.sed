# ------------------------------------------------------------------
# checks_flat_reset_bound.sed
# Partition's raw reset bound cut to 400 ps
# ------------------------------------------------------------------
s/^set_max_delay \$core_period \(-comment "raw reset into the reset synchronizers[^"]*" -ignore_clock_latency -from \[get_ports {core_rst_n ring_rst_n}\]\)$/set_max_delay 400 \1/
