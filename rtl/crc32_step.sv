// ----------------------------------------------------------------------------
// crc32_step.sv
// CRC-32 update over one word, MSB first
// ----------------------------------------------------------------------------

module crc32_step
  import xbar_pkg::*;
#(
  parameter int WIDTH = FLIT_BITS
) (
  input  logic [31:0]      state,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      next
);

  always_comb begin
    next = state;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      next = {next[30:0], 1'b0} ^ (CRC_POLY & {32{next[31] ^ data[i]}});
    end
  end

endmodule
