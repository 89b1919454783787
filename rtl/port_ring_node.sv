// ----------------------------------------------------------------------------
// port_ring_node.sv
// Ring node with the port registers
// ----------------------------------------------------------------------------

module port_ring_node
  import xbar_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [PORT_BITS-1:0] port_id,

  // Ring
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  // Port status and events
  input  logic                 link_up,
  input  logic                 crc_error,
  input  logic                 frame_error,
  input  logic                 route_failure,
  input  logic                 overrun_error,
  input  logic                 lane_error,
  output logic                 link_enable
);

  typedef enum logic [2:0] {
    RING_IDLE   = 3'd0,
    RING_TAKE   = 3'd1,
    RING_ACCESS = 3'd2,
    RING_HEADER = 3'd3,
    RING_DATA   = 3'd4
  } ring_state_t;

  // ==========================================================================
  // Ring half
  // ==========================================================================

  ring_state_t          ring_state;
  logic                 beat_phase;
  logic                 data_beat_hit;
  logic                 request;
  logic                 request_write;
  logic [7:0]           request_register;
  logic                 request_control;
  logic [1:0]           reply_status;
  logic [RING_BITS-1:0] reply_data;
  logic                 acknowledge;
  logic                 acknowledge_seen;
  logic                 refusal;
  logic                 refusal_seen;
  logic                 core_ready_seen;
  logic [1:0]           request_history;
  logic                 reset_reply;
  logic [1:0]           response_status;
  logic [RING_BITS-1:0] response_data;
  logic                 header_beat;
  logic                 request_hit;
  logic [RING_BITS-1:0] reply_header;

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sync_2ff u_refusal_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (refusal),
    .q     (refusal_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_ready_seen)
  );

  always_comb begin
    header_beat  = ring_in_valid && !beat_phase;
    request_hit  = header_beat
                && !ring_in_data[RING_RESPONSE_BIT]
                && (ring_in_data[RING_NODE_MSB:RING_NODE_LSB] == {1'b0, port_id});
    reply_header = {1'b1, request_write, reply_status, 1'b0, port_id, request_register};
  end

  // Core reset answer
  // The view of the core reset is two ring edges old, so it is trusted only
  // for a request that is still low or was already high when that view was
  // sampled. A reset seen any later may have ended before the request
  // reached the core half, which then performs it, so the handshake decides.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_history <= '0;
    end else begin
      request_history <= {request_history[0], request};
    end
  end

  assign reset_reply = !core_ready_seen && (!request || request_history[1]);

  // Valid beats pair up as header and data, and an idle cycle restarts them
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      beat_phase    <= 1'b0;
      data_beat_hit <= 1'b0;
    end else begin
      beat_phase    <= ring_in_valid && !beat_phase;
      data_beat_hit <= request_hit;
    end
  end

  // Request capture and handshake
  // Fields are held in these flops while the request is high, and the core
  // half reads them only then.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request    <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (request_hit) begin
            ring_state <= RING_TAKE;
          end
        end
        RING_TAKE: begin
          ring_state <= ring_in_valid ? RING_ACCESS : RING_IDLE;
        end
        RING_ACCESS: begin
          if (reset_reply) begin
            request    <= 1'b0;
            ring_state <= RING_HEADER;
          end else if (request && (acknowledge_seen || refusal_seen)) begin
            request    <= 1'b0;
            ring_state <= RING_HEADER;
          end else if (!acknowledge_seen && !refusal_seen) begin
            request <= 1'b1;
          end
        end
        RING_HEADER: begin
          if (!ring_in_valid) begin
            ring_state <= RING_DATA;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((ring_state == RING_IDLE) && request_hit) begin
      request_write    <= ring_in_data[RING_WRITE_BIT];
      request_register <= ring_in_data[7:0];
    end
    if (ring_state == RING_TAKE) begin
      request_control <= ring_in_data[0];
    end
    if ((ring_state == RING_ACCESS) && reset_reply) begin
      reply_status <= RING_CORE_RESET;
      reply_data   <= '0;
    end else if ((ring_state == RING_ACCESS) && request && acknowledge_seen) begin
      reply_status <= response_status;
      reply_data   <= response_data;
    end else if ((ring_state == RING_ACCESS) && request && refusal_seen) begin
      reply_status <= RING_CORE_RESET;
      reply_data   <= '0;
    end
  end

  // Ring output register
  // Requests for this node are removed, also one that arrives while an
  // access is still open, which is then never answered. The reply goes out
  // in an idle slot, and its data beat follows the header in the next cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (ring_state == RING_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_data;
    end else if (request_hit || data_beat_hit) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= ring_in_data;
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= ring_in_data;
    end else if (ring_state == RING_HEADER) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_header;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= ring_in_data;
    end
  end

  // ==========================================================================
  // Core half
  // ==========================================================================

  logic request_seen;
  logic ring_ready_seen;
  logic armed;
  logic access;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_2ff u_ring_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_ready_seen)
  );

  // After a reset of either domain the core half arms only once it has seen
  // the request low, so a request left high across the reset is refused and
  // never performed. The refusal has its own line and leaves the response
  // flops alone, because the ring half may still be sampling them on an
  // acknowledge raised before a short core reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !ring_ready_seen) begin
      acknowledge <= 1'b0;
      refusal     <= 1'b0;
      armed       <= 1'b0;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
      refusal     <= 1'b0;
      armed       <= 1'b1;
    end else if (armed) begin
      acknowledge <= 1'b1;
    end else begin
      refusal <= 1'b1;
    end
  end

  assign access = core_rst_n && ring_ready_seen && request_seen && !acknowledge && armed;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  localparam int COUNTERS = 5;

  logic [RING_BITS-1:0] counter [COUNTERS];
  logic [COUNTERS-1:0]  counter_event;
  logic [COUNTERS-1:0]  counter_clear;
  logic [RING_BITS-1:0] status_value;
  logic [1:0]           access_status;
  logic [RING_BITS-1:0] access_value;

  always_comb begin
    counter_event = {lane_error, overrun_error, route_failure, frame_error, crc_error};
    status_value  = {8'd0, 4'(LANES), link_up, port_id};
    access_status = RING_OK;
    access_value  = '0;
    counter_clear = '0;
    case (request_register)
      REG_STATUS: begin
        access_value = status_value;
      end
      REG_CONTROL: begin
        access_value = {15'd0, request_write ? request_control : link_enable};
      end
      REG_CRC_ERRORS, REG_FRAME_ERRORS, REG_ROUTE_ERRORS, REG_OVERRUN_ERRORS, REG_LANE_ERRORS: begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (request_register == REG_CRC_ERRORS + 8'(c)) begin
            counter_clear[c] = access && request_write;
            access_value     = request_write ? '0 : counter[c];
          end
        end
      end
      default: begin
        access_status = RING_NO_REGISTER;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_enable <= 1'b1;
    end else if (access && request_write && (request_register == REG_CONTROL)) begin
      link_enable <= request_control;
    end
  end

  // Saturating error counters, a write clears
  // Each bit toggles when every bit below it is set, written as one
  // reduction per bit so that synthesis builds no ripple carry chain.
  logic [RING_BITS-1:0] counter_next [COUNTERS];
  logic [COUNTERS-1:0]  counter_saturated;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      for (int b = 0; b < RING_BITS; b++) begin
        counter_next[c][b] = counter[c][b] ^ (&(counter[c] | ~RING_BITS'((1 << b) - 1)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!core_rst_n || counter_clear[c]) begin
        counter[c]           <= '0;
        counter_saturated[c] <= 1'b0;
      end else if (counter_event[c] && !counter_saturated[c]) begin
        counter[c]           <= counter_next[c];
        counter_saturated[c] <= counter[c] == ~RING_BITS'(1);
      end
    end
  end

  // Loaded only by a performed access and held until the next one
  always_ff @(posedge core_clk) begin
    if (access) begin
      response_status <= access_status;
      response_data   <= access_value;
    end
  end

endmodule
