# ------------------------------------------------------------------
# gate_xbar_port_unmatched.sdc
# Partition constraints with a port that does not exist
# ------------------------------------------------------------------

source constraints/xbar_port.func.sdc

set_output_delay -clock core_clk -max 450 [get_ports link_tx_flits*]
