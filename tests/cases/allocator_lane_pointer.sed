# ------------------------------------------------------------------
# allocator_lane_pointer.sed
# Input lane pointer of input 2 never moves
# ------------------------------------------------------------------
# breaks rtl/spine_allocator.sv
s/end else if (|accept\[i\]) begin/end else if (|accept[i] \&\& i != 2) begin/
