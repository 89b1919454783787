// ----------------------------------------------------------------------------
// port_rx_frame.sv
// Link input, lane framing and CRC check
// ----------------------------------------------------------------------------

module port_rx_frame
  import xbar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          link_enable,

  // Link input
  input  logic                          link_rx_valid,
  input  logic [FLIT_BITS-1:0]          link_rx_flit,
  input  logic                          link_peer_ready,
  output logic                          link_ready,
  output logic                          link_up,

  // Head route
  output logic [3*POOL_TURNS-1:0]       route_pool,
  output logic [4:0]                    route_pointer,
  output logic                          route_direction,
  input  logic [PORT_BITS-1:0]          route_egress,
  input  logic                          route_error,

  // Buffer write
  input  logic [LANES-1:0]              lane_full,
  output logic                          write_valid,
  output logic [LANE_BITS-1:0]          write_lane,
  output logic [FLIT_BITS-1:0]          write_flit,
  output logic [1:0]                    write_type,
  output logic [PORT_BITS-1:0]          write_egress,
  output logic                          refund_valid,
  output logic                          reserve_valid,
  output logic [LANE_BITS-1:0]          space_lane,
  output logic [LANES-1:0]              lane_closing,
  output logic [LANES-1:0]              lane_head,
  output logic                          link_head,
  output logic [LANE_BITS-1:0]          link_head_lane,
  output logic                          tail_owed,

  // Returned credits
  input  logic                          credit_valid,
  input  logic [LANE_BITS-1:0]          credit_lane,

  // Error events
  output logic                          crc_error,
  output logic                          frame_error,
  output logic                          route_failure,
  output logic                          overrun_error,
  output logic                          lane_error
);

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_PACKET  = 2'd1,
    STATE_DISCARD = 2'd2
  } frame_state_t;

  // ==========================================================================
  // Link input register
  // ==========================================================================

  logic                 rx_valid;
  logic [FLIT_BITS-1:0] rx_flit;
  logic                 rx_clk;

  // After a drop the link is held down long enough for every flit granted
  // against the old credits to reach the link register and be discarded,
  // because a drop of one cycle would otherwise let them through after the
  // partner has recounted its space.
  localparam int HOLD_CYCLES = 8;

  logic       link_drop;
  logic [3:0] hold_count;

  assign link_drop = link_up && !(link_ready && link_peer_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (link_drop) begin
      hold_count <= 4'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
      link_up    <= 1'b0;
      rx_valid   <= 1'b0;
    end else begin
      link_ready <= link_enable && !link_drop && hold_count == '0;
      link_up    <= link_ready && link_peer_ready;
      rx_valid   <= link_rx_valid && link_ready && link_peer_ready;
    end
  end

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (link_rx_valid),
    .test_enable (test_enable),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_flit <= link_rx_flit;
  end

  // ==========================================================================
  // Lane state
  // ==========================================================================

  frame_state_t         state         [LANES];
  logic [LANES-1:0]     close_pending;
  logic [PORT_BITS-1:0] packet_egress [LANES];
  logic [31:0]          lane_crc      [LANES];
  logic [LANES-1:0]     granted_empty;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_closing[l] = close_pending[l] || (state[l] == STATE_PACKET);
    end
  end

  // A head that can open a packet holds back its lane's next credit from
  // the cycle in which it is on the link input (link_head) until its
  // reservation reaches the credit count (lane_head, then the reservation).
  // A credit picked in the head's cycle on the link leaves after the edge
  // that accepts the head, when the partner may already have spent the
  // head's own credit, so it must not count the tail's entry.
  assign link_head_lane = link_rx_flit[LANE_MSB:LANE_LSB];
  assign link_head      = link_rx_valid && link_rx_flit[TYPE_MSB] && !link_rx_flit[TYPE_LSB]
                       && (32'(link_head_lane) < LANES);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_head[l] = rx_valid && rx_head && !rx_tail && (rx_lane == LANE_BITS'(l));
    end
  end

  // ==========================================================================
  // Flit fields
  // ==========================================================================

  logic [1:0]           rx_type;
  logic [LANE_BITS-1:0] rx_lane;
  logic                 rx_poison;
  logic                 rx_head;
  logic                 rx_tail;
  logic                 rx_lane_valid;
  frame_state_t         rx_state;
  logic                 rx_overrun;
  logic [31:0]          rx_crc;
  logic [31:0]          crc_start;
  logic [31:0]          crc_next;
  logic                 crc_good;

  always_comb begin
    rx_type          = rx_flit[TYPE_MSB:TYPE_LSB];
    rx_lane          = rx_flit[LANE_MSB:LANE_LSB];
    rx_poison        = rx_flit[POISON_BIT];
    rx_head          = rx_type[1];
    rx_tail          = rx_type[0];
    route_pool       = rx_flit[POOL_LSB +: 3*POOL_TURNS];
    route_pointer    = rx_flit[POINTER_MSB:POINTER_LSB];
    route_direction  = rx_flit[DIRECTION_BIT];
    rx_lane_valid    = 1'b0;
    rx_state         = STATE_IDLE;
    rx_overrun       = 1'b0;
    rx_crc           = CRC_INIT;
    for (int l = 0; l < LANES; l++) begin
      if (rx_lane == LANE_BITS'(l)) begin
        rx_lane_valid    = 1'b1;
        rx_state         = state[l];
        rx_overrun       = granted_empty[l];
        rx_crc           = lane_crc[l];
      end
    end
    crc_start = rx_head ? CRC_INIT : rx_crc;
  end

  crc32_step #(
    .WIDTH (FLIT_BITS)
  ) u_crc (
    .state (crc_start),
    .data  (rx_flit),
    .next  (crc_next)
  );

  assign crc_good = crc_next == CRC_RESIDUE;

  // ==========================================================================
  // Granted space
  // ==========================================================================

  // A credit that the partner takes at an edge can carry a flit from the
  // next edge on. It is counted one edge late, in step with the framing
  // stage, which sees each flit one edge after the link accepted it.
  localparam int GRANT_BITS = $clog2(LANE_DEPTH + 1);

  typedef logic [GRANT_BITS-1:0] grant_t;

  logic                 credit_taken;
  logic [LANE_BITS-1:0] credit_taken_lane;
  grant_t               granted       [LANES];
  grant_t               granted_next  [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_taken <= 1'b0;
    end else begin
      credit_taken <= credit_valid && link_ready && link_peer_ready;
    end
  end

  always_ff @(posedge clk) begin
    credit_taken_lane <= credit_lane;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      granted_next[l] = granted[l];
      if (credit_taken && (credit_taken_lane == LANE_BITS'(l))) begin
        granted_next[l] = granted_next[l] + grant_t'(CREDIT_FLITS);
      end
      if (rx_valid && (rx_lane == LANE_BITS'(l)) && !granted_empty[l]) begin
        granted_next[l] = granted_next[l] - grant_t'(1);
      end
    end
  end

  // The empty flag is registered so that the framing decision starts
  // without a compare
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || !link_up) begin
        granted[l]       <= '0;
        granted_empty[l] <= 1'b1;
      end else begin
        granted[l]       <= granted_next[l];
        granted_empty[l] <= granted_next[l] == '0;
      end
    end
  end

  // ==========================================================================
  // Framing decision
  // ==========================================================================

  logic         take_flit;
  logic         take_close;
  logic         take_route;
  logic         drop_refund;
  logic         release_space;
  logic         reserve_space;
  logic         open_close;
  logic         count_crc;
  logic         count_frame;
  logic         count_route;
  logic         count_overrun;
  logic         count_lane;
  frame_state_t rx_next_state;

  always_comb begin
    take_flit     = 1'b0;
    take_close    = 1'b0;
    take_route    = 1'b0;
    drop_refund   = 1'b0;
    open_close    = 1'b0;
    count_crc     = 1'b0;
    count_frame   = 1'b0;
    count_route   = 1'b0;
    count_overrun = 1'b0;
    count_lane    = 1'b0;
    rx_next_state = rx_state;

    if (rx_valid && !rx_lane_valid) begin
      count_lane = 1'b1;
    end else if (rx_valid && rx_overrun) begin
      count_overrun = 1'b1;
      open_close    = rx_state == STATE_PACKET;
      if (rx_tail) begin
        rx_next_state = STATE_IDLE;
      end else if (rx_head || (rx_state != STATE_IDLE)) begin
        rx_next_state = STATE_DISCARD;
      end
    end else if (rx_valid && (rx_state == STATE_PACKET)) begin
      if (rx_head) begin
        // Unexpected head, written as the closing tail of the open packet
        take_close    = 1'b1;
        count_frame   = 1'b1;
        rx_next_state = rx_tail ? STATE_IDLE : STATE_DISCARD;
      end else begin
        take_flit = 1'b1;
        if (rx_tail) begin
          count_crc     = !crc_good && !rx_poison;
          rx_next_state = STATE_IDLE;
        end
      end
    end else if (rx_valid && (rx_state == STATE_DISCARD) && !rx_head) begin
      drop_refund = 1'b1;
      if (rx_tail) begin
        rx_next_state = STATE_IDLE;
      end
    end else if (rx_valid) begin
      // Idle lane, or a head that ends a discarded packet
      count_frame = rx_state == STATE_DISCARD;
      if (!rx_head) begin
        drop_refund   = 1'b1;
        count_frame   = 1'b1;
        rx_next_state = STATE_IDLE;
      end else if (route_error) begin
        drop_refund   = 1'b1;
        count_route   = 1'b1;
        rx_next_state = rx_tail ? STATE_IDLE : STATE_DISCARD;
      end else begin
        take_flit     = 1'b1;
        take_route    = 1'b1;
        count_crc     = rx_tail && !crc_good && !rx_poison;
        rx_next_state = rx_tail ? STATE_IDLE : STATE_PACKET;
      end
    end
  end

  // ==========================================================================
  // Closing tails
  // ==========================================================================

  // Each open packet holds one entry of its lane for a closing tail. An
  // overrun flit is never written, so its closing tail takes that entry in
  // the same cycle, ahead of anything accepted later. Only a lane with every
  // entry written can owe the tail, and it then has no credit outstanding.
  logic                 close_now;
  logic                 insert_valid;
  logic [LANE_BITS-1:0] insert_lane;

  always_comb begin
    close_now = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (open_close && (rx_lane == LANE_BITS'(l)) && !lane_full[l]) begin
        close_now = 1'b1;
      end
    end
    release_space = (take_flit && rx_tail && (rx_state == STATE_PACKET)) || take_close;
    reserve_space = take_route && !rx_tail;
  end

  // An owed closing tail goes in a cycle without another write
  always_comb begin
    insert_valid = 1'b0;
    insert_lane  = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (close_pending[l] && !lane_full[l] && !take_flit && !take_close && !close_now) begin
        insert_valid = 1'b1;
        insert_lane  = LANE_BITS'(l);
      end
    end
  end

  // No credit leaves while a tail is owed, so that the lane drains and the
  // other lanes leave a cycle free for the tail
  assign tail_owed = |close_pending;

  // ==========================================================================
  // Lane state registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        state[l]         <= STATE_IDLE;
        close_pending[l] <= 1'b0;
      end else if (!link_up) begin
        state[l] <= STATE_IDLE;
        if (state[l] == STATE_PACKET) begin
          close_pending[l] <= 1'b1;
        end else if (insert_valid && (insert_lane == LANE_BITS'(l))) begin
          close_pending[l] <= 1'b0;
        end
      end else begin
        if (rx_valid && (rx_lane == LANE_BITS'(l))) begin
          state[l] <= rx_next_state;
        end
        if (open_close && !close_now && (rx_lane == LANE_BITS'(l))) begin
          close_pending[l] <= 1'b1;
        end else if (insert_valid && (insert_lane == LANE_BITS'(l))) begin
          close_pending[l] <= 1'b0;
        end
      end
    end
  end

  // CRC and packet egress need no reset because every head restarts them
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rx_valid && (rx_lane == LANE_BITS'(l))) begin
        lane_crc[l] <= crc_next;
      end
      if (take_route && (rx_lane == LANE_BITS'(l))) begin
        packet_egress[l] <= route_egress;
      end
    end
  end

  // ==========================================================================
  // Buffer write register
  // ==========================================================================

  logic                 write_next;
  logic                 write_is_close;
  logic [LANE_BITS-1:0] close_lane;
  logic [FLIT_BITS-1:0] flit_next;
  logic                 write_clk;
  logic [PORT_BITS-1:0] write_route;

  always_comb begin
    write_next     = take_flit || take_close || close_now || insert_valid;
    write_is_close = take_close || close_now || insert_valid;
    close_lane     = (take_flit || take_close || close_now) ? rx_lane : insert_lane;
    if (write_is_close) begin
      flit_next                       = '0;
      flit_next[TYPE_MSB:TYPE_LSB]    = TYPE_TAIL;
      flit_next[LANE_MSB:LANE_LSB]    = close_lane;
      flit_next[POISON_BIT]           = 1'b1;
    end else begin
      flit_next             = rx_flit;
      flit_next[POISON_BIT] = rx_poison || (rx_tail && !crc_good);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      refund_valid  <= 1'b0;
      reserve_valid <= 1'b0;
      crc_error     <= 1'b0;
      frame_error   <= 1'b0;
      route_failure <= 1'b0;
      overrun_error <= 1'b0;
      lane_error    <= 1'b0;
    end else begin
      write_valid   <= write_next;
      refund_valid  <= drop_refund || release_space;
      reserve_valid <= reserve_space;
      crc_error     <= count_crc;
      frame_error   <= count_frame;
      route_failure <= count_route;
      overrun_error <= count_overrun;
      lane_error    <= count_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      write_lane <= close_lane;
      write_type <= write_is_close ? TYPE_TAIL : rx_type;
    end
    if (drop_refund || release_space || reserve_space) begin
      space_lane <= rx_lane;
    end
  end

  // Descriptor egress
  // The route is registered unconditionally and the egress picked after
  // the register, because the packet egress of the written lane has been
  // updated by then. This keeps the framing decision off the egress path.
  always_ff @(posedge clk) begin
    write_route <= route_egress;
  end

  always_comb begin
    write_egress = write_route;
    if (!write_type[1]) begin
      for (int l = 0; l < LANES; l++) begin
        if (write_lane == LANE_BITS'(l)) begin
          write_egress = packet_egress[l];
        end
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_flit <= flit_next;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (granted_empty[l] == (granted[l] == '0)) && (granted[l] <= grant_t'(LANE_DEPTH)))
      else $error("granted space out of range on lane %0d", l);

    assert property (@(posedge clk) disable iff (!rst_n)
      ((take_flit || take_close) && (rx_lane == LANE_BITS'(l))) |-> (!lane_full[l] && !close_pending[l]))
      else $error("granted flit without an entry, or ahead of a closing tail, on lane %0d", l);
  end

endmodule
