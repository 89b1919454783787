# ------------------------------------------------------------------
# allocator_queue_write.sed
# Queue egress entry write enable stuck at 1
# ------------------------------------------------------------------
# breaks rtl/spine_allocator.sv
/Entries are written by the announcement alone/,/end/s/if (push) begin/if (push || (i == 0 \&\& l == 1)) begin/
s/^\( *\)entry_type\[i\]\[l\]\[write_slot\[i\]\[l\]\] <= push_type;/\1if (push)\n\1  entry_type[i][l][write_slot[i][l]] <= push_type;/
