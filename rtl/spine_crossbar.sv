// ----------------------------------------------------------------------------
// spine_crossbar.sv
// Eight-by-eight flit crossbar with output registers
// ----------------------------------------------------------------------------

module spine_crossbar
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [PORTS*PORTS-1:0]     grant_select,

  input  logic [PORTS-1:0]           flit_valid,
  input  logic [PORTS*FLIT_BITS-1:0] flit,

  output logic [PORTS-1:0]           out_valid,
  output logic [PORTS*FLIT_BITS-1:0] out_flit
);

  // Inputs by port
  logic [PORTS-1:0][FLIT_BITS-1:0] flit_by_input;

  assign flit_by_input = flit;

  // ==========================================================================
  // One slice per output
  // ==========================================================================

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic [PORTS-1:0]     select_early;
    logic [PORTS-1:0]     select;
    logic                 valid_next;
    logic [FLIT_BITS-1:0] flit_next;
    logic                 data_clk;
    logic [FLIT_BITS-1:0] flit_held;

    // Select pipeline. The second register is placed beside this output's
    // multiplexer, so the grant crosses the spine in a cycle of its own.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_early <= '0;
        select <= '0;
      end else begin
        select_early <= grant_select[o*PORTS +: PORTS];
        select <= select_early;
      end
    end

    // One-hot AND-OR multiplexer
    always_comb begin
      valid_next = 1'b0;
      flit_next = '0;
      for (int i = 0; i < PORTS; i++) begin
        valid_next = valid_next | (select[i] & flit_valid[i]);
        flit_next = flit_next | ({FLIT_BITS{select[i]}} & flit_by_input[i]);
      end
    end

    // Output register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= valid_next;
      end
    end

    // The data gate opens on the registered select rather than on the
    // multiplexed valid, which arrives too late from the far rows.
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (|select),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      flit_held <= flit_next;
    end

    assign out_flit[o*FLIT_BITS +: FLIT_BITS] = flit_held;
  end

endmodule
