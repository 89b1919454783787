// ----------------------------------------------------------------------------
// row_stage.sv
// Row bus register in each direction
// ----------------------------------------------------------------------------

module row_stage
  import xbar_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // Forward direction
  input  logic                forward_in_valid,
  input  logic [ROW_BITS-1:0] forward_in_data,
  output logic                forward_out_valid,
  output logic [ROW_BITS-1:0] forward_out_data,

  // Backward direction
  input  logic                backward_in_valid,
  input  logic [ROW_BITS-1:0] backward_in_data,
  output logic                backward_out_valid,
  output logic [ROW_BITS-1:0] backward_out_data
);

  logic forward_clk;
  logic backward_clk;

  // The valid flops run on the free clock, because a gate that held them
  // would also hold a stale valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_out_valid  <= 1'b0;
      backward_out_valid <= 1'b0;
    end else begin
      forward_out_valid  <= forward_in_valid;
      backward_out_valid <= backward_in_valid;
    end
  end

  // Data flops
  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_in_valid && rst_n),
    .test_enable (test_enable),
    .gated_clk   (forward_clk)
  );

  clock_gate u_backward_gate (
    .clk         (clk),
    .enable      (backward_in_valid && rst_n),
    .test_enable (test_enable),
    .gated_clk   (backward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_out_data <= forward_in_data;
  end

  always_ff @(posedge backward_clk) begin
    backward_out_data <= backward_in_data;
  end

endmodule
