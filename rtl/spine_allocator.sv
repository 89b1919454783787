// ----------------------------------------------------------------------------
// spine_allocator.sv
// Separable switch allocator with lane ownership and credits
// ----------------------------------------------------------------------------

module spine_allocator
  import xbar_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [PORTS-1:0]           ann_valid,
  input  logic [PORTS*LANE_BITS-1:0] ann_lane,
  input  logic [PORTS*PORT_BITS-1:0] ann_egress,
  input  logic [PORTS*2-1:0]         ann_type,

  input  logic [PORTS-1:0]           credit_valid,
  input  logic [PORTS*LANE_BITS-1:0] credit_lane,
  input  logic [PORTS-1:0]           link_up,

  output logic [PORTS-1:0]           grant_valid,
  output logic [PORTS*LANE_BITS-1:0] grant_lane,
  output logic [PORTS*PORTS-1:0]     grant_select
);

  localparam int CREDIT_BITS = $clog2(BUFFER_FLITS + 1);
  localparam int CREDIT_MAX  = (1 << CREDIT_BITS) - 1;
  localparam int SLOT_BITS   = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);

  // ==========================================================================
  // State
  // ==========================================================================

  // Request queues, indexed [input][lane]. The front register copies the
  // oldest entry with its egress one-hot, and is all zero while the queue is
  // empty, so that request formation starts from flops.
  logic [PORTS-1:0][LANES-1:0][QUEUE_DEPTH-1:0][PORT_BITS-1:0] entry_egress;
  logic [PORTS-1:0][LANES-1:0][QUEUE_DEPTH-1:0][1:0]           entry_type;
  logic [PORTS-1:0][LANES-1:0][SLOT_BITS-1:0]                  read_slot;
  logic [PORTS-1:0][LANES-1:0][SLOT_BITS-1:0]                  write_slot;
  logic [PORTS-1:0][LANES-1:0][COUNT_BITS-1:0]                 queue_count;
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0]                      front_egress;
  logic [PORTS-1:0][LANES-1:0][1:0]                            front_type;

  // Output lanes, indexed [output][lane]
  logic [PORTS-1:0][LANES-1:0]                  owner_busy;
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0]       owner_input;
  logic [PORTS-1:0][LANES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [PORTS-1:0][LANES-1:0]                  credit_ok;

  // Round-robin pointers as thermometer masks (bit set = eligible first)
  logic [PORTS-1:0][PORTS-1:0] output_mask;
  logic [PORTS-1:0][LANES-1:0] input_mask;
  logic [PORTS-1:0][LANES-1:0] first_lanes;

  // Inputs that requested exactly one output in the previous cycle, and
  // inputs that have waited too long, are granted first
  // Each output ranks each input in one of four classes, loaded every
  // cycle: 3 for an input with a starving lane to this output, 2 for an
  // input that requested exactly one output, 1 for the rest, and 0 for an
  // input with a starving lane to another output, which would take that
  // lane instead.
  logic [PORTS-1:0][LANES-1:0]  lane_starving;
  logic [PORTS-1:0]             starving;
  logic [PORTS-1:0][PORTS-1:0]  starving_to;
  logic [PORTS-1:0][PORTS-1:0][1:0] rank;

  // ==========================================================================
  // Allocation
  // ==========================================================================

  logic [PORTS-1:0][PORTS-1:0][LANES-1:0] request;
  logic [PORTS-1:0][PORTS-1:0]            input_request;
  logic [PORTS-1:0][PORTS-1:0]            output_grant;
  logic [PORTS-1:0][LANES-1:0]            candidate;
  logic [PORTS-1:0][LANES-1:0]            accept;
  logic [PORTS-1:0][PORTS-1:0]            select;
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0] lane_hit;
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0] head_hit;
  logic [PORTS-1:0][LANES-1:0][PORTS-1:0] tail_hit;

  // Requests per output, input and lane
  for (genvar o = 0; o < PORTS; o++) begin : g_request_output
    for (genvar i = 0; i < PORTS; i++) begin : g_request_input
      for (genvar l = 0; l < LANES; l++) begin : g_request_lane
        logic lane_free;
        logic lane_mine;
        logic lane_open;

        assign lane_free = !owner_busy[o][l];
        assign lane_mine = owner_input[o][l][i];
        assign lane_open = front_type[i][l][1] ? lane_free : lane_mine;
        assign request[o][i][l] = front_egress[i][l][o] && credit_ok[o][l] && lane_open;
      end

      assign input_request[o][i] = |request[o][i];
    end
  end

  // Output stage: each output grants one input. Inputs flagged as single
  // choice come first, then the round-robin pointer decides. The order is
  // formed from flops alone, so the requests only meet one AND-OR level.
  for (genvar o = 0; o < PORTS; o++) begin : g_output_arbiter
    for (genvar i = 0; i < PORTS; i++) begin : g_bit
      logic [PORTS-1:0] ahead;

      for (genvar j = 0; j < PORTS; j++) begin : g_rival
        if (j == i) begin : g_self
          assign ahead[j] = 1'b0;
        end else begin : g_other
          assign ahead[j] = rank[o][j] != rank[o][i] ? rank[o][j] > rank[o][i] :
                            output_mask[o][j] != output_mask[o][i] ? output_mask[o][j] :
                            1'(j < i);
        end
      end

      assign output_grant[o][i] = input_request[o][i] && !(|(input_request[o] & ahead));
    end
  end

  // Input stage: each input accepts one granted lane
  for (genvar i = 0; i < PORTS; i++) begin : g_input_arbiter
    logic [LANES-1:0] masked;
    logic             masked_any;

    for (genvar l = 0; l < LANES; l++) begin : g_candidate
      logic [PORTS-1:0] granted;

      for (genvar o = 0; o < PORTS; o++) begin : g_output
        assign granted[o] = request[o][i][l] && output_grant[o][i];
      end

      assign candidate[i][l] = |granted;
    end

    assign masked = candidate[i] & first_lanes[i];
    assign masked_any = |masked;

    for (genvar l = 0; l < LANES; l++) begin : g_bit
      localparam logic [LANES-1:0] BELOW = LANES'((1 << l) - 1);
      logic first_masked;
      logic first_any;

      assign first_masked = masked[l] && !(|(masked & BELOW));
      assign first_any = candidate[i][l] && !(|(candidate[i] & BELOW));
      assign accept[i][l] = masked_any ? first_masked : first_any;
    end
  end

  // Accepted grants per output lane
  for (genvar o = 0; o < PORTS; o++) begin : g_hit_output
    for (genvar l = 0; l < LANES; l++) begin : g_hit_lane
      for (genvar i = 0; i < PORTS; i++) begin : g_hit_input
        assign lane_hit[o][l][i] = accept[i][l] && front_egress[i][l][o];
        assign head_hit[o][l][i] = lane_hit[o][l][i] && front_type[i][l] == TYPE_HEAD;
        assign tail_hit[o][l][i] = lane_hit[o][l][i] && front_type[i][l] == TYPE_TAIL;
      end
    end

    for (genvar i = 0; i < PORTS; i++) begin : g_select
      logic [LANES-1:0] lanes;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lanes[l] = lane_hit[o][l][i];
      end

      assign select[o][i] = |lanes;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // A pointer moves to one past the winner, and only on an accepted grant.
  for (genvar o = 0; o < PORTS; o++) begin : g_output_pointer
    logic [PORTS-1:0] mask_next;

    for (genvar i = 0; i < PORTS; i++) begin : g_bit
      localparam logic [PORTS-1:0] BELOW = PORTS'((1 << i) - 1);

      assign mask_next[i] = |(select[o] & BELOW);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        output_mask[o] <= '1;
      end else if (|select[o]) begin
        output_mask[o] <= mask_next;
      end
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_input_pointer
    logic [LANES-1:0] mask_next;

    for (genvar l = 0; l < LANES; l++) begin : g_bit
      localparam logic [LANES-1:0] BELOW = LANES'((1 << l) - 1);

      assign mask_next[l] = |(accept[i] & BELOW);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_mask[i] <= '1;
      end else if (|accept[i]) begin
        input_mask[i] <= mask_next;
      end
    end
  end

  // Starvation guard, per input lane. A lane whose oldest announcement
  // waits STARVE_WAIT cycles with credit at its output lane, and is not
  // granted, starves until the tail of its packet is granted; a granted
  // head or body stops the count but does not clear it. The input then
  // ranks first at that output and last at the others, and takes that lane
  // first.
  localparam int STARVE_WAIT = 63;
  localparam int WAIT_BITS   = $clog2(STARVE_WAIT);

  for (genvar i = 0; i < PORTS; i++) begin : g_starving
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [WAIT_BITS-1:0] wait_count;
      logic [PORTS-1:0]     credited;

      for (genvar o = 0; o < PORTS; o++) begin : g_output
        assign credited[o] = front_egress[i][l][o] && credit_ok[o][l];
      end

      // The count and flag for a granted and for a refused lane are formed
      // ahead, and the late acceptance only picks one of them.
      logic [WAIT_BITS-1:0] count_granted;
      logic [WAIT_BITS-1:0] count_refused;
      logic                 starving_granted;
      logic                 starving_refused;
      logic                 waiting;
      logic                 limit;

      assign waiting = |credited && !lane_starving[i][l];
      assign limit = wait_count == WAIT_BITS'(STARVE_WAIT - 1);
      assign count_granted = front_type[i][l][0] ? '0 : wait_count;
      assign starving_granted = !front_type[i][l][0] && lane_starving[i][l];
      assign count_refused = waiting && !limit ? wait_count + 1'b1 : wait_count;
      assign starving_refused = lane_starving[i][l] || (waiting && limit);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wait_count <= '0;
          lane_starving[i][l] <= 1'b0;
        end else begin
          wait_count <= accept[i][l] ? count_granted : count_refused;
          lane_starving[i][l] <= accept[i][l] ? starving_granted : starving_refused;
        end
      end
    end

    assign starving[i] = |lane_starving[i];

    // The lane mask starts at the lowest starving lane while there is one,
    // so that acceptance keeps its depth
    for (genvar l = 0; l < LANES; l++) begin : g_first
      localparam logic [LANES-1:0] UP_TO = LANES'((2 << l) - 1);

      assign first_lanes[i][l] = starving[i] ? |(lane_starving[i] & UP_TO) : input_mask[i][l];
    end

    for (genvar o = 0; o < PORTS; o++) begin : g_output
      logic [LANES-1:0] lanes;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign lanes[l] = lane_starving[i][l] && front_egress[i][l][o];
      end

      assign starving_to[i][o] = |lanes;
    end
  end

  // Ranks, loaded every cycle from this cycle's requests and starving lanes
  for (genvar i = 0; i < PORTS; i++) begin : g_rank
    logic [PORTS-1:0] outputs;
    logic             single;

    for (genvar o = 0; o < PORTS; o++) begin : g_output
      assign outputs[o] = input_request[o][i];
    end

    assign single = outputs != '0 && (outputs & (outputs - 1'b1)) == '0;

    for (genvar o = 0; o < PORTS; o++) begin : g_output_rank
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rank[o][i] <= 2'd1;
        end else begin
          rank[o][i] <= starving_to[i][o] ? 2'd3 :
                        starving[i]       ? 2'd0 :
                        single            ? 2'd2 : 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Request queues
  // ==========================================================================

  for (genvar i = 0; i < PORTS; i++) begin : g_queue_input
    logic [LANE_BITS-1:0] push_lane;
    logic [PORT_BITS-1:0] push_egress;
    logic [1:0]           push_type;
    logic [PORTS-1:0]     push_egress_onehot;

    assign push_lane = ann_lane[i*LANE_BITS +: LANE_BITS];
    assign push_egress = ann_egress[i*PORT_BITS +: PORT_BITS];
    assign push_type = ann_type[i*2 +: 2];
    assign push_egress_onehot = PORTS'(1) << push_egress;

    for (genvar l = 0; l < LANES; l++) begin : g_queue_lane
      logic                  push;
      logic                  pop;
      logic                  empty;
      logic                  several;
      logic [SLOT_BITS-1:0]  read_next;
      logic [SLOT_BITS-1:0]  write_next;
      logic [PORTS-1:0]      next_egress;
      logic [1:0]            next_type;
      logic [PORTS-1:0]      refill_egress;
      logic [1:0]            refill_type;

      assign push = ann_valid[i] && push_lane == LANE_BITS'(l);
      assign pop = accept[i][l];
      assign empty = queue_count[i][l] == '0;
      assign several = queue_count[i][l] > COUNT_BITS'(1);
      assign read_next = read_slot[i][l] == SLOT_BITS'(QUEUE_DEPTH - 1) ? '0 : read_slot[i][l] + 1'b1;
      assign write_next = write_slot[i][l] == SLOT_BITS'(QUEUE_DEPTH - 1) ? '0 : write_slot[i][l] + 1'b1;

      // Entries are written by the announcement alone
      always_ff @(posedge clk) begin
        if (push) begin
          entry_egress[i][l][write_slot[i][l]] <= push_egress;
          entry_type[i][l][write_slot[i][l]] <= push_type;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          read_slot[i][l] <= '0;
          write_slot[i][l] <= '0;
          queue_count[i][l] <= '0;
        end else begin
          if (pop) begin
            read_slot[i][l] <= read_next;
          end
          if (push) begin
            write_slot[i][l] <= write_next;
          end
          queue_count[i][l] <= queue_count[i][l] + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
      end

      // Front register. The entry behind the front is decoded ahead of the
      // grant, which then only steers the 2:1 choice.
      assign next_egress = PORTS'(1) << entry_egress[i][l][read_next];
      assign next_type = entry_type[i][l][read_next];
      assign refill_egress = several ? next_egress : (push ? push_egress_onehot : '0);
      assign refill_type = several ? next_type : push_type;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          front_egress[i][l] <= '0;
        end else if (pop) begin
          front_egress[i][l] <= refill_egress;
        end else if (empty && push) begin
          front_egress[i][l] <= push_egress_onehot;
        end
      end

      always_ff @(posedge clk) begin
        if (pop) begin
          front_type[i][l] <= refill_type;
        end else if (empty && push) begin
          front_type[i][l] <= push_type;
        end
      end
    end
  end

  // ==========================================================================
  // Output lane ownership and credits
  // ==========================================================================

  for (genvar o = 0; o < PORTS; o++) begin : g_output_lane
    logic [LANE_BITS-1:0] arrive_lane;

    assign arrive_lane = credit_lane[o*LANE_BITS +: LANE_BITS];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic                   granted;
      logic                   head;
      logic                   tail;
      logic                   arrive;
      logic [CREDIT_BITS-1:0] credit_plus;
      logic [CREDIT_BITS-1:0] credit_minus;
      logic [CREDIT_BITS-1:0] credit_plus_minus;
      logic [CREDIT_BITS-1:0] credit_added;
      logic [CREDIT_BITS-1:0] credit_taken;
      logic                   credit_several;
      logic                   credit_single;
      logic                   credit_high;

      assign granted = |lane_hit[o][l];
      assign head = |head_hit[o][l];
      assign tail = |tail_hit[o][l];

      // Owner kept one-hot beside its busy flag
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          owner_busy[o][l] <= 1'b0;
          owner_input[o][l] <= '0;
        end else if (head) begin
          owner_busy[o][l] <= 1'b1;
          owner_input[o][l] <= head_hit[o][l];
        end else if (tail) begin
          owner_busy[o][l] <= 1'b0;
          owner_input[o][l] <= '0;
        end
      end

      // Every sum is formed from the count alone, so the credit input, which
      // comes from the far rows, and the late grant only pick one of them.
      // The count saturates, so that a partner's credit beyond its range is
      // left unused instead of wrapping it to zero.
      assign arrive = credit_valid[o] && arrive_lane == LANE_BITS'(l);
      assign credit_high = credit_count[o][l] > CREDIT_BITS'(CREDIT_MAX - CREDIT_FLITS);
      assign credit_plus = credit_high ? CREDIT_BITS'(CREDIT_MAX) : credit_count[o][l] + CREDIT_BITS'(CREDIT_FLITS);
      assign credit_minus = credit_count[o][l] - 1'b1;
      assign credit_plus_minus = credit_high ? CREDIT_BITS'(CREDIT_MAX - 1) : credit_count[o][l] + CREDIT_BITS'(CREDIT_FLITS - 1);
      assign credit_added = arrive ? credit_plus : credit_count[o][l];
      assign credit_taken = arrive ? credit_plus_minus : credit_minus;
      assign credit_several = credit_count[o][l] > CREDIT_BITS'(1);
      assign credit_single = credit_count[o][l] == CREDIT_BITS'(1);

      always_ff @(posedge clk) begin
        if (!rst_n || !link_up[o]) begin
          credit_count[o][l] <= '0;
          credit_ok[o][l] <= 1'b0;
        end else begin
          credit_count[o][l] <= granted ? credit_taken : credit_added;
          credit_ok[o][l] <= arrive || credit_several || (credit_single && !granted);
        end
      end
    end
  end

  // ==========================================================================
  // Grant registers
  // ==========================================================================

  for (genvar i = 0; i < PORTS; i++) begin : g_grant_input
    logic [LANE_BITS-1:0] lane;

    always_comb begin
      lane = '0;
      for (int l = 0; l < LANES; l++) begin
        lane = lane | (accept[i][l] ? LANE_BITS'(l) : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid[i] <= 1'b0;
        grant_lane[i*LANE_BITS +: LANE_BITS] <= '0;
      end else begin
        grant_valid[i] <= |accept[i];
        grant_lane[i*LANE_BITS +: LANE_BITS] <= lane;
      end
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_grant_output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_select[o*PORTS +: PORTS] <= '0;
      end else begin
        grant_select[o*PORTS +: PORTS] <= select[o];
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar i = 0; i < PORTS; i++) begin : g_check_input
    logic [PORTS-1:0] outputs;

    for (genvar o = 0; o < PORTS; o++) begin : g_output
      assign outputs[o] = select[o][i];
    end

    a_one_output_per_input: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(outputs));
    a_one_lane_per_input: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(accept[i]));
    a_known_lane: assert property (@(posedge clk) disable iff (!rst_n) ann_valid[i] |-> 32'(ann_lane[i*LANE_BITS +: LANE_BITS]) < LANES);

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [PORTS-1:0] owned;

      for (genvar o = 0; o < PORTS; o++) begin : g_output
        assign owned[o] = owner_input[o][l][i];
      end

      a_body_follows_head: assert property (@(posedge clk) disable iff (!rst_n) |front_egress[i][l] && !front_type[i][l][1] |-> |(front_egress[i][l] & owned));
      a_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) g_queue_input[i].g_queue_lane[l].push && queue_count[i][l] == COUNT_BITS'(QUEUE_DEPTH) |-> accept[i][l]);
      a_front_matches: assert property (@(posedge clk) disable iff (!rst_n) front_egress[i][l] == (queue_count[i][l] == '0 ? '0 : PORTS'(1) << entry_egress[i][l][read_slot[i][l]]));
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_check_output
    a_one_input_per_output: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select[o]));
    for (genvar i = 0; i < PORTS; i++) begin : g_rank_first
      logic [PORTS-1:0] higher;

      for (genvar j = 0; j < PORTS; j++) begin : g_rival
        assign higher[j] = rank[o][j] > rank[o][i];
      end

      a_highest_rank_first: assert property (@(posedge clk) disable iff (!rst_n) output_grant[o][i] |-> !(|(input_request[o] & higher)));
    end
    a_grant_requested: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(output_grant[o]) && !(|(output_grant[o] & ~input_request[o])) && (|input_request[o] == |output_grant[o]));

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      a_credit_spent: assert property (@(posedge clk) disable iff (!rst_n) |lane_hit[o][l] |-> credit_count[o][l] != '0);
      a_head_on_free_lane: assert property (@(posedge clk) disable iff (!rst_n) |head_hit[o][l] |-> !owner_busy[o][l]);
      a_tail_on_owned_lane: assert property (@(posedge clk) disable iff (!rst_n) |tail_hit[o][l] |-> owner_busy[o][l]);
      a_owner_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(owner_input[o][l]) && (|owner_input[o][l] == owner_busy[o][l]));
    end
  end

endmodule
