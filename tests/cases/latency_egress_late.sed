# ------------------------------------------------------------------
# latency_egress_late.sed
# Egress input valid two cycles late
# ------------------------------------------------------------------
# breaks rtl/port_egress.sv
s/^  logic                 out_clk;$/&\n  logic                 out_late;\n  logic                 out_later;/
s/^      out_valid <= xb_out_valid;$/      out_late  <= xb_out_valid;\n      out_later <= out_late;\n      out_valid <= out_later;/
