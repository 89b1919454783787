# ------------------------------------------------------------------
# gate_xbar_port_unconstrained.sdc
# Partition constraints with one output left untimed
# ------------------------------------------------------------------

source constraints/xbar_port.func.sdc

unset_output_delay -clock core_clk [get_ports xb_link_up]
