// ----------------------------------------------------------------------------
// xbar_port.sv
// Port partition of the crossbar tile
// ----------------------------------------------------------------------------

module xbar_port
  import xbar_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_rst_n,
  input  logic [PORT_BITS-1:0] port_id,
  input  logic                 scan_en,
  input  logic [CHAINS-1:0]    scan_in,
  output logic [CHAINS-1:0]    scan_out,

  // Link edge
  input  logic                 link_rx_valid,
  input  logic [FLIT_BITS-1:0] link_rx_flit,
  output logic                 link_rx_credit_valid,
  output logic [LANE_BITS-1:0] link_rx_credit_lane,
  output logic                 link_tx_valid,
  output logic [FLIT_BITS-1:0] link_tx_flit,
  input  logic                 link_tx_credit_valid,
  input  logic [LANE_BITS-1:0] link_tx_credit_lane,
  output logic                 link_ready,
  input  logic                 link_peer_ready,

  // Spine edge
  output logic                 xb_ann_valid,
  output logic [LANE_BITS-1:0] xb_ann_lane,
  output logic [PORT_BITS-1:0] xb_ann_egress,
  output logic [1:0]           xb_ann_type,
  input  logic                 xb_grant_valid,
  input  logic [LANE_BITS-1:0] xb_grant_lane,
  output logic                 xb_flit_valid,
  output logic [FLIT_BITS-1:0] xb_flit,
  input  logic                 xb_out_valid,
  input  logic [FLIT_BITS-1:0] xb_out_flit,
  output logic                 xb_credit_valid,
  output logic [LANE_BITS-1:0] xb_credit_lane,
  output logic                 xb_link_up,

  // Row bus
  input  logic                 row_outer_in_valid,
  input  logic [ROW_BITS-1:0]  row_outer_in_data,
  output logic                 row_inner_out_valid,
  output logic [ROW_BITS-1:0]  row_inner_out_data,
  input  logic                 row_inner_in_valid,
  input  logic [ROW_BITS-1:0]  row_inner_in_data,
  output logic                 row_outer_out_valid,
  output logic [ROW_BITS-1:0]  row_outer_out_data,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data
);

  // Chains are stitched after placement, so the scan inputs have no load here
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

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

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                            link_enable;
  logic                            link_up;
  logic [3*POOL_TURNS-1:0]         route_pool;
  logic [4:0]                      route_pointer;
  logic                            route_direction;
  logic [PORT_BITS-1:0]            route_egress;
  logic                            route_error;
  logic [LANES-1:0]                lane_full;
  logic                            write_valid;
  logic [LANE_BITS-1:0]            write_lane;
  logic [FLIT_BITS-1:0]            write_flit;
  logic [1:0]                      write_type;
  logic [PORT_BITS-1:0]            write_egress;
  logic                            refund_valid;
  logic                            reserve_valid;
  logic [LANE_BITS-1:0]            space_lane;
  logic [LANES-1:0]                lane_closing;
  logic [LANES-1:0]                lane_head;
  logic                            link_head;
  logic [LANE_BITS-1:0]            link_head_lane;
  logic                            tail_owed;
  logic                            crc_error;
  logic                            frame_error;
  logic                            route_failure;
  logic                            overrun_error;
  logic                            lane_error;

  port_rx_frame u_rx_frame (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (scan_en),
    .link_enable     (link_enable),
    .link_rx_valid   (link_rx_valid),
    .link_rx_flit    (link_rx_flit),
    .link_peer_ready (link_peer_ready),
    .link_ready      (link_ready),
    .link_up         (link_up),
    .route_pool      (route_pool),
    .route_pointer   (route_pointer),
    .route_direction (route_direction),
    .route_egress    (route_egress),
    .route_error     (route_error),
    .lane_full       (lane_full),
    .write_valid     (write_valid),
    .write_lane      (write_lane),
    .write_flit      (write_flit),
    .write_type      (write_type),
    .write_egress    (write_egress),
    .refund_valid    (refund_valid),
    .reserve_valid   (reserve_valid),
    .space_lane      (space_lane),
    .lane_closing    (lane_closing),
    .lane_head       (lane_head),
    .link_head       (link_head),
    .link_head_lane  (link_head_lane),
    .tail_owed       (tail_owed),
    .credit_valid    (link_rx_credit_valid),
    .credit_lane     (link_rx_credit_lane),
    .crc_error       (crc_error),
    .frame_error     (frame_error),
    .route_failure   (route_failure),
    .overrun_error   (overrun_error),
    .lane_error      (lane_error)
  );

  // ==========================================================================
  // Turn pool
  // ==========================================================================

  logic [FLIT_BITS-1:0] launch_flit;
  logic [FLIT_BITS-1:0] rewritten_flit;

  port_turn_pool u_turn_pool (
    .port_id         (port_id),
    .route_pool      (route_pool),
    .route_pointer   (route_pointer),
    .route_direction (route_direction),
    .route_egress    (route_egress),
    .route_error     (route_error),
    .launch_flit     (launch_flit),
    .rewritten_flit  (rewritten_flit)
  );

  // ==========================================================================
  // Lane buffer
  // ==========================================================================

  logic [LANES-1:0]                front_valid;
  logic [LANES-1:0][PORT_BITS+1:0] front_descriptor;
  logic                            announce_valid;
  logic [LANES-1:0]                announce_select;
  logic [LANES-1:0][FLIT_BITS-1:0] prefetch_front;
  logic                            launch_valid;
  logic [LANE_BITS-1:0]            launch_lane;

  port_lane_buffer u_lane_buffer (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .write_valid          (write_valid),
    .write_lane           (write_lane),
    .write_flit           (write_flit),
    .write_type           (write_type),
    .write_egress         (write_egress),
    .lane_full            (lane_full),
    .refund_valid         (refund_valid),
    .reserve_valid        (reserve_valid),
    .space_lane           (space_lane),
    .lane_closing         (lane_closing),
    .lane_head            (lane_head),
    .link_head            (link_head),
    .link_head_lane       (link_head_lane),
    .tail_owed            (tail_owed),
    .front_valid          (front_valid),
    .front_descriptor     (front_descriptor),
    .announce_valid       (announce_valid),
    .announce_select      (announce_select),
    .prefetch_front       (prefetch_front),
    .launch_valid         (launch_valid),
    .launch_lane          (launch_lane),
    .link_up              (link_up),
    .link_enable          (link_enable),
    .link_ready           (link_ready),
    .link_peer_ready      (link_peer_ready),
    .link_rx_credit_valid (link_rx_credit_valid),
    .link_rx_credit_lane  (link_rx_credit_lane)
  );

  // ==========================================================================
  // Lane arbiter
  // ==========================================================================

  port_lane_arbiter u_lane_arbiter (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .front_valid      (front_valid),
    .front_descriptor (front_descriptor),
    .announce_valid   (announce_valid),
    .announce_select  (announce_select),
    .xb_ann_valid     (xb_ann_valid),
    .xb_ann_lane      (xb_ann_lane),
    .xb_ann_egress    (xb_ann_egress),
    .xb_ann_type      (xb_ann_type),
    .xb_grant_valid   (xb_grant_valid),
    .xb_grant_lane    (xb_grant_lane),
    .prefetch_front   (prefetch_front),
    .launch_valid     (launch_valid),
    .launch_lane      (launch_lane),
    .launch_flit      (launch_flit),
    .rewritten_flit   (rewritten_flit),
    .xb_flit_valid    (xb_flit_valid),
    .xb_flit          (xb_flit)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  port_egress u_egress (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .link_up              (link_up),
    .link_enable          (link_enable),
    .link_ready           (link_ready),
    .link_peer_ready      (link_peer_ready),
    .xb_out_valid         (xb_out_valid),
    .xb_out_flit          (xb_out_flit),
    .link_tx_valid        (link_tx_valid),
    .link_tx_flit         (link_tx_flit),
    .link_tx_credit_valid (link_tx_credit_valid),
    .link_tx_credit_lane  (link_tx_credit_lane),
    .xb_credit_valid      (xb_credit_valid),
    .xb_credit_lane       (xb_credit_lane),
    .xb_link_up           (xb_link_up)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  port_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .port_id        (port_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .link_up        (link_up),
    .crc_error      (crc_error),
    .frame_error    (frame_error),
    .route_failure  (route_failure),
    .overrun_error  (overrun_error),
    .lane_error     (lane_error),
    .link_enable    (link_enable)
  );

  // ==========================================================================
  // Row bus
  // ==========================================================================

  row_stage u_row_stage (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .forward_in_valid   (row_outer_in_valid),
    .forward_in_data    (row_outer_in_data),
    .forward_out_valid  (row_inner_out_valid),
    .forward_out_data   (row_inner_out_data),
    .backward_in_valid  (row_inner_in_valid),
    .backward_in_data   (row_inner_in_data),
    .backward_out_valid (row_outer_out_valid),
    .backward_out_data  (row_outer_out_data)
  );

endmodule
