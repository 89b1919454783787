// ----------------------------------------------------------------------------
// queue_write_proof.sv
// Allocator ports equal to a copy that always writes
// ----------------------------------------------------------------------------

module queue_write_proof
  import xbar_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic [PORTS-1:0]           ann_valid,
  input logic [PORTS*LANE_BITS-1:0] ann_lane,
  input logic [PORTS*PORT_BITS-1:0] ann_egress,
  input logic [PORTS*2-1:0]         ann_type,
  input logic [PORTS-1:0]           credit_valid,
  input logic [PORTS*LANE_BITS-1:0] credit_lane,
  input logic [PORTS-1:0]           link_up
);

  // ==========================================================================
  // Both allocators on the same inputs
  // ==========================================================================

  logic [PORTS-1:0]           design_grant_valid;
  logic [PORTS*LANE_BITS-1:0] design_grant_lane;
  logic [PORTS*PORTS-1:0]     design_grant_select;
  logic [PORTS-1:0]           changed_grant_valid;
  logic [PORTS*LANE_BITS-1:0] changed_grant_lane;
  logic [PORTS*PORTS-1:0]     changed_grant_select;

  spine_allocator u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .ann_valid    (ann_valid),
    .ann_lane     (ann_lane),
    .ann_egress   (ann_egress),
    .ann_type     (ann_type),
    .credit_valid (credit_valid),
    .credit_lane  (credit_lane),
    .link_up      (link_up),
    .grant_valid  (design_grant_valid),
    .grant_lane   (design_grant_lane),
    .grant_select (design_grant_select)
  );

  spine_allocator_changed u_changed (
    .clk          (clk),
    .rst_n        (rst_n),
    .ann_valid    (ann_valid),
    .ann_lane     (ann_lane),
    .ann_egress   (ann_egress),
    .ann_type     (ann_type),
    .credit_valid (credit_valid),
    .credit_lane  (credit_lane),
    .link_up      (link_up),
    .grant_valid  (changed_grant_valid),
    .grant_lane   (changed_grant_lane),
    .grant_select (changed_grant_select)
  );

  // ==========================================================================
  // Inputs the partitions can drive
  // ==========================================================================

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // Announced flits not yet seen at the grant outputs, per input lane. A
  // lane announces only while it has fewer than QUEUE_DEPTH of them; the
  // partition sees each grant a cycle later than counted here.
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [PORTS-1:0][LANES-1:0][2:0] outstanding;

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    logic [LANE_BITS-1:0] lane;
    logic [LANE_BITS-1:0] granted_lane;

    assign lane = ann_lane[i*LANE_BITS +: LANE_BITS];
    assign granted_lane = design_grant_lane[i*LANE_BITS +: LANE_BITS];

    always_comb begin
      if (!rst_n)
        assume (!ann_valid[i]);
      if (ann_valid[i]) begin
        assume (32'(lane) < LANES);
        assume (outstanding[i][lane[1:0]] - 3'(design_grant_valid[i] && granted_lane == lane) < 3'(QUEUE_DEPTH));
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!rst_n)
          outstanding[i][l] <= '0;
        else
          outstanding[i][l] <= outstanding[i][l] + 3'(ann_valid[i] && lane == LANE_BITS'(l))
                               - 3'(design_grant_valid[i] && granted_lane == LANE_BITS'(l));
      end
    end
  end

  // ==========================================================================
  // Ports equal
  // ==========================================================================

  always_comb
    if (started)
      assert ({changed_grant_valid, changed_grant_lane, changed_grant_select} ==
              {design_grant_valid, design_grant_lane, design_grant_select});

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // Both copies hold the same state, except in queue entries that are free
  // or already copied to the front register, and in the unreset front type
  // of an empty queue, whose front egress is 0. Every queue holds at most
  // QUEUE_DEPTH entries, and the outstanding count is the queue plus a
  // grant not yet seen.
  always_comb begin
    if (started) begin
      assert (u_changed.read_slot == u_design.read_slot);
      assert (u_changed.write_slot == u_design.write_slot);
      assert (u_changed.queue_count == u_design.queue_count);
      assert (u_changed.front_egress == u_design.front_egress);
      assert (u_changed.owner_busy == u_design.owner_busy);
      assert (u_changed.owner_input == u_design.owner_input);
      assert (u_changed.credit_count == u_design.credit_count);
      assert (u_changed.credit_ok == u_design.credit_ok);
      assert (u_changed.output_mask == u_design.output_mask);
      assert (u_changed.input_mask == u_design.input_mask);
      assert (u_changed.lane_starving == u_design.lane_starving);
      assert (u_changed.rank == u_design.rank);
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_state_input
    for (genvar l = 0; l < LANES; l++) begin : g_state_lane
      logic [COUNT_WIDTH-1:0] count;
      logic [1:0]             read;
      logic [LANE_BITS-1:0]   granted_lane;

      assign count = u_design.queue_count[i][l];
      assign read = u_design.read_slot[i][l];
      assign granted_lane = design_grant_lane[i*LANE_BITS +: LANE_BITS];

      always_comb begin
        if (started) begin
          assert (u_changed.g_starving[i].g_lane[l].wait_count == u_design.g_starving[i].g_lane[l].wait_count);
          assert (count <= COUNT_WIDTH'(QUEUE_DEPTH));
          assert (u_design.write_slot[i][l] == 2'(read + count));
          assert (outstanding[i][l] == 3'(count) + 3'(design_grant_valid[i] && granted_lane == LANE_BITS'(l)));
          if (count != '0)
            assert (u_changed.front_type[i][l] == u_design.front_type[i][l]);
          else
            assert (u_design.front_egress[i][l] == '0);
        end
      end

      for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
        logic [1:0] offset;

        assign offset = 2'(slot) - read;

        always_comb begin
          if (started && COUNT_WIDTH'(offset) < count) begin
            assert (u_changed.entry_type[i][l][slot] == u_design.entry_type[i][l][slot]);
            if (offset != '0)
              assert (u_changed.entry_egress[i][l][slot] == u_design.entry_egress[i][l][slot]);
          end
        end
      end
    end
  end

endmodule
