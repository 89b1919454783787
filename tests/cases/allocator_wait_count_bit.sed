# ------------------------------------------------------------------
# allocator_wait_count_bit.sed
# Wait count bit 1 inverted on refusal
# ------------------------------------------------------------------
# breaks rtl/spine_allocator.sv
s/wait_count <= accept\[i\]\[l\] ? count_granted : count_refused;/wait_count <= accept[i][l] ? count_granted : count_refused ^ WAIT_BITS'(i == 2 \&\& l == 0 ? 2 : 0);/
