// ----------------------------------------------------------------------------
// xbar_spine.sv
// Crossbar spine with allocator, ring stop and row stage
// ----------------------------------------------------------------------------

module xbar_spine
  import xbar_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ring_clk,
  input  logic                       core_rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0]          scan_out,

  // Partition spine edges, port P in slice P
  input  logic [PORTS-1:0]           ann_valid,
  input  logic [PORTS*LANE_BITS-1:0] ann_lane,
  input  logic [PORTS*PORT_BITS-1:0] ann_egress,
  input  logic [PORTS*2-1:0]         ann_type,
  output logic [PORTS-1:0]           grant_valid,
  output logic [PORTS*LANE_BITS-1:0] grant_lane,
  input  logic [PORTS-1:0]           flit_valid,
  input  logic [PORTS*FLIT_BITS-1:0] flit,
  output logic [PORTS-1:0]           out_valid,
  output logic [PORTS*FLIT_BITS-1:0] out_flit,
  input  logic [PORTS-1:0]           credit_valid,
  input  logic [PORTS*LANE_BITS-1:0] credit_lane,
  input  logic [PORTS-1:0]           link_up,

  // Row bus, west side from port 1 and east side from port 5
  input  logic                       row_west_in_valid,
  input  logic [ROW_BITS-1:0]        row_west_in_data,
  output logic                       row_east_out_valid,
  output logic [ROW_BITS-1:0]        row_east_out_data,
  input  logic                       row_east_in_valid,
  input  logic [ROW_BITS-1:0]        row_east_in_data,
  output logic                       row_west_out_valid,
  output logic [ROW_BITS-1:0]        row_west_out_data,

  // Ring
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;
  logic core_ready;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_n       (ring_reset_n)
  );

  sync_2ff u_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  // ==========================================================================
  // Switch
  // ==========================================================================

  logic [PORTS*PORTS-1:0] grant_select;

  // Credits and link state come from every row, so they are registered
  // once beside the allocator before they reach its counters.
  logic [PORTS-1:0]           credit_valid_q;
  logic [PORTS*LANE_BITS-1:0] credit_lane_q;
  logic [PORTS-1:0]           link_up_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit_valid_q <= '0;
      link_up_q      <= '0;
    end else begin
      credit_valid_q <= credit_valid;
      link_up_q      <= link_up;
    end
  end

  always_ff @(posedge core_clk) begin
    credit_lane_q <= credit_lane;
  end

  spine_allocator u_allocator (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .ann_valid    (ann_valid),
    .ann_lane     (ann_lane),
    .ann_egress   (ann_egress),
    .ann_type     (ann_type),
    .credit_valid (credit_valid_q),
    .credit_lane  (credit_lane_q),
    .link_up      (link_up_q),
    .grant_valid  (grant_valid),
    .grant_lane   (grant_lane),
    .grant_select (grant_select)
  );

  spine_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .grant_select (grant_select),
    .flit_valid   (flit_valid),
    .flit         (flit),
    .out_valid    (out_valid),
    .out_flit     (out_flit)
  );

  // ==========================================================================
  // Ring stop and row bus
  // ==========================================================================

  spine_ring_stop u_ring_stop (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .core_ready     (core_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  row_stage u_row_stage (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .forward_in_valid   (row_west_in_valid),
    .forward_in_data    (row_west_in_data),
    .forward_out_valid  (row_east_out_valid),
    .forward_out_data   (row_east_out_data),
    .backward_in_valid  (row_east_in_valid),
    .backward_in_data   (row_east_in_data),
    .backward_out_valid (row_west_out_valid),
    .backward_out_data  (row_west_out_data)
  );

endmodule
