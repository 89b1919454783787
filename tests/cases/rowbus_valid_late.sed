# ------------------------------------------------------------------
# rowbus_valid_late.sed
# Row stage forward valid one cycle late
# ------------------------------------------------------------------
# breaks rtl/row_stage.sv
s/^  logic forward_clk;$/&\n  logic forward_late_valid;/
s/^      forward_out_valid  <= forward_in_valid;$/      forward_late_valid <= forward_in_valid;\n      forward_out_valid  <= forward_late_valid;/
