// ----------------------------------------------------------------------------
// port_lane_arbiter.sv
// Lane announcements to the allocator and launch of grants
// ----------------------------------------------------------------------------

module port_lane_arbiter
  import xbar_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // Lane fronts
  input  logic [LANES-1:0]                front_valid,
  input  logic [LANES-1:0][PORT_BITS+1:0] front_descriptor,
  output logic                            announce_valid,
  output logic [LANES-1:0]                announce_select,

  // Announcement to the allocator
  output logic                            xb_ann_valid,
  output logic [LANE_BITS-1:0]            xb_ann_lane,
  output logic [PORT_BITS-1:0]            xb_ann_egress,
  output logic [1:0]                      xb_ann_type,

  // Grant from the allocator
  input  logic                            xb_grant_valid,
  input  logic [LANE_BITS-1:0]            xb_grant_lane,

  // Launch
  input  logic [LANES-1:0][FLIT_BITS-1:0] prefetch_front,
  output logic                            launch_valid,
  output logic [LANE_BITS-1:0]            launch_lane,
  output logic [FLIT_BITS-1:0]            launch_flit,
  input  logic [FLIT_BITS-1:0]            rewritten_flit,
  output logic                            xb_flit_valid,
  output logic [FLIT_BITS-1:0]            xb_flit
);

  localparam int PENDING_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef logic [PENDING_BITS-1:0] pending_t;

  // ==========================================================================
  // Grant input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      launch_lane  <= '0;
    end else begin
      launch_valid <= xb_grant_valid;
      launch_lane  <= xb_grant_lane;
    end
  end

  // ==========================================================================
  // Announcement
  // ==========================================================================

  // An announcement stays outstanding until its grant reaches the grant input
  // register, which keeps it within the allocator queue and the prefetch.
  pending_t             outstanding [LANES];
  logic [LANES-1:0]     outstanding_full;
  logic [LANES-1:0]     granted;
  logic [LANES-1:0]     eligible;
  logic [LANE_BITS-1:0] announce_lane;
  logic [LANES-1:0]     announce_last;
  logic [PORT_BITS+1:0] announce_descriptor;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      granted[l]  = launch_valid && (launch_lane == LANE_BITS'(l));
      eligible[l] = front_valid[l] && (!outstanding_full[l] || granted[l]);
    end
  end

  // Round robin from the lane after the last announced one
  always_comb begin
    announce_valid  = 1'b0;
    announce_select = '0;
    announce_lane   = '0;
    for (int step = 1; step <= LANES; step++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!announce_valid && eligible[l] && announce_last[(l + LANES - step) % LANES]) begin
          announce_valid     = 1'b1;
          announce_select[l] = 1'b1;
          announce_lane      = LANE_BITS'(l);
        end
      end
    end
  end

  // The full flag is registered from the next count to keep the compare
  // off the path from the grant register to the SRAM read enable.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        outstanding[l]      <= '0;
        outstanding_full[l] <= 1'b0;
      end else if (announce_select[l] && !granted[l]) begin
        outstanding[l]      <= outstanding[l] + pending_t'(1);
        outstanding_full[l] <= outstanding[l] == pending_t'(QUEUE_DEPTH - 1);
      end else if (!announce_select[l] && granted[l]) begin
        outstanding[l]      <= outstanding[l] - pending_t'(1);
        outstanding_full[l] <= 1'b0;
      end
    end
  end

  always_comb begin
    announce_descriptor = '0;
    for (int l = 0; l < LANES; l++) begin
      announce_descriptor = announce_descriptor | (front_descriptor[l] & {(PORT_BITS + 2){announce_select[l]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce_last <= LANES'(1) << (LANES - 1);
      xb_ann_valid  <= 1'b0;
    end else begin
      xb_ann_valid <= announce_valid;
      if (announce_valid) begin
        announce_last <= announce_select;
      end
    end
  end

  // The fields load every cycle and read 0 without an announcement, so they
  // need neither an enable nor a reset.
  always_ff @(posedge clk) begin
    xb_ann_lane                  <= announce_lane;
    {xb_ann_type, xb_ann_egress} <= announce_descriptor;
  end

  // ==========================================================================
  // Launch register
  // ==========================================================================

  logic launch_clk;

  always_comb begin
    launch_flit = '0;
    for (int l = 0; l < LANES; l++) begin
      if (launch_lane == LANE_BITS'(l)) begin
        launch_flit = prefetch_front[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_flit_valid <= 1'b0;
    end else begin
      xb_flit_valid <= launch_valid;
    end
  end

  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch_valid),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    xb_flit <= rewritten_flit;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      outstanding[l] <= pending_t'(QUEUE_DEPTH))
      else $error("more than %0d announcements outstanding on lane %0d", QUEUE_DEPTH, l);

    assert property (@(posedge clk) disable iff (!rst_n)
      outstanding_full[l] == (outstanding[l] == pending_t'(QUEUE_DEPTH)))
      else $error("outstanding flag disagrees with the count on lane %0d", l);

    assert property (@(posedge clk) disable iff (!rst_n)
      granted[l] |-> (outstanding[l] != '0))
      else $error("grant without an announcement on lane %0d", l);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    launch_valid |-> (int'(launch_lane) < LANES))
    else $error("grant of an unused lane");

endmodule
