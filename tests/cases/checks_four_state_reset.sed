# ------------------------------------------------------------------
# checks_four_state_reset.sed
# Returned credit valid loses its reset
# ------------------------------------------------------------------
# breaks rtl/port_lane_buffer.sv
/^ *link_rx_credit_valid <= 1'b0;$/d
