// ----------------------------------------------------------------------------
// xbar_link_partner.sv
// Link partner of one tile port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xbar_link_partner
  import xbar_ref_pkg::*;
  import xbar_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         core_clk,

  // Flits and credits into the tile
  output logic         rx_valid,
  output logic [255:0] rx_flit,
  input  logic         rx_credit_valid,
  input  logic [2:0]   rx_credit_lane,

  // Flits and credits out of the tile
  input  logic         tx_valid,
  input  logic [255:0] tx_flit,
  output logic         tx_credit_valid,
  output logic [2:0]   tx_credit_lane,

  input  logic         ready,
  output logic         peer_ready
);

  // ==========================================================================
  // State
  // ==========================================================================

  // Receive side: space granted to the tile, space not yet granted, flits held
  int    granted[LANE_CODES];
  int    ungranted[LANE_CODES];
  int    held[LANE_CODES];
  flit_t packet[LANE_CODES][$];
  bit    in_packet[LANE_CODES];
  bit    cut[LANE_CODES];
  int    credit_turn;

  // Credits granted since link-up that the tile can have used by now
  longint unsigned credit_usable_from[LANE_CODES][$];
  int    usable[LANE_CODES];

  // Credit order: credits and overruns per lane since link-up
  int    credits_since_up[LANES];
  int    overruns_since_up[LANES];
  int    last_credit_lane;

  // Send side: a credit seen in one cycle is used from the next
  int    credit_arriving[LANE_CODES];
  int    send_turn;
  bit    was_up;
  int    hold_left;

  initial begin
    rx_valid        = 1'b0;
    rx_flit         = '0;
    tx_credit_valid = 1'b0;
    tx_credit_lane  = 3'd0;
    peer_ready      = 1'b0;
    credit_turn     = 0;
    send_turn       = 0;
    was_up          = 1'b0;
    hold_left       = 0;
    for (int lane = 0; lane < LANE_CODES; lane++) begin
      usable[lane]    = 0;
      granted[lane]   = 0;
      ungranted[lane] = 0;
      held[lane]      = 0;
      in_packet[lane] = 1'b0;
      cut[lane]       = 1'b0;
      credit_arriving[lane] = 0;
    end
    last_credit_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      credits_since_up[lane]  = 0;
      overruns_since_up[lane] = 0;
    end
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  function automatic void free_flits(int lane, int count);
    held[lane]      -= count;
    ungranted[lane] += count;
  endfunction

  function automatic void receive(flit_t flit);
    int lane = lane_of(flit);

    flits_out[PORT]++;
    if (trace)
      $display("cycle %0d port %0d out: %s", cycle, PORT, flit_text(flit));
    if (lane >= LANES) begin
      fail($sformatf("port %0d sent a flit on lane %0d", PORT, lane));
      return;
    end
    if (granted[lane] <= 0)
      fail($sformatf("port %0d sent on lane %0d without credit", PORT, lane));
    else if (usable[lane] <= 0)
      fail($sformatf("port %0d lane %0d: flit sent on a credit granted before the last link-up", PORT, lane));
    granted[lane]--;
    usable[lane]--;
    held[lane]++;

    if (faulty("framing") && PORT == 1 && is_head(flit) && !is_tail(flit) && flits_out[PORT] > 100)
      return;
    if (faulty("head_inside") && PORT == 2 && type_of(flit) == TAIL && flits_out[PORT] > 100) begin
      packet[lane].push_back(flit);
      return;
    end
    if (is_head(flit)) begin
      head_seen[PORT][lane] = cycle;
      if (in_packet[lane])
        fail($sformatf("port %0d lane %0d: head inside a packet, %0d flits open", PORT, lane, packet[lane].size()));
      packet[lane].delete();
      in_packet[lane] = 1'b1;
      cut[lane]       = 1'b0;
    end else if (!in_packet[lane]) begin
      // The rest of a packet cut by a link-down is dropped here, as a
      // framing error, up to its tail.
      if (!cut[lane])
        fail($sformatf("port %0d lane %0d: %s outside a packet", PORT, lane, is_tail(flit) ? "tail" : "body"));
      cut_rest[PORT][lane].push_back(flit);
      if (is_tail(flit))
        cut[lane] = 1'b0;
      free_flits(lane, 1);
      return;
    end

    packet[lane].push_back(flit);
    if (!free_on_tail[PORT])
      free_flits(lane, 1);
    if (is_tail(flit)) begin
      deliver(PORT, lane, packet[lane]);
      if (free_on_tail[PORT])
        free_flits(lane, packet[lane].size());
      packet[lane].delete();
      in_packet[lane] = 1'b0;
    end
  endfunction

  // Every lane may lose flits at the tile's link register, a head included,
  // so each may see the rest of a packet that it never opened.
  function automatic void receive_link_down();
    for (int lane = 0; lane < LANE_CODES; lane++) begin
      if (in_packet[lane]) begin
        if (free_on_tail[PORT])
          free_flits(lane, packet[lane].size());
        packet[lane].delete();
        in_packet[lane] = 1'b0;
      end
      cut[lane]     = 1'b1;
      granted[lane] = 0;
      usable[lane]  = 0;
      credit_usable_from[lane].delete();
    end
  endfunction

  // Round-robin credit order.  A lane that has taken fewer than eight
  // credits since a link-up with the tile empty still has eight flits of
  // ungranted space, less one per overrun flit for a closing tail, so a
  // credit may not pass over it.
  function automatic void check_credit_order(int lane);
    if (credit_order_sure[PORT] && last_credit_lane >= 0)
      for (int step = 1; step < LANES; step++) begin
        int skipped = (last_credit_lane + step) % LANES;
        if (skipped == lane)
          break;
        if (LANE_DEPTH - CREDIT_FLITS * credits_since_up[skipped] - overruns_since_up[skipped] >= CREDIT_FLITS)
          fail($sformatf("port %0d: credit on lane %0d after lane %0d passes over lane %0d, which has %0d credits since link-up",
                         PORT, lane, last_credit_lane, skipped, credits_since_up[skipped]));
      end
    credits_since_up[lane]++;
    last_credit_lane = lane;
  endfunction

  // ==========================================================================
  // Send side
  // ==========================================================================

  function automatic void refill();
    for (int lane = 0; lane < generate_lanes; lane++) begin
      if (generate_mode[PORT] != GENERATE_OFF && send_queue[PORT][lane].size() < 2) begin
        int egress = generate_mode[PORT] == GENERATE_UNIFORM ? random_below(PORTS) : generate_egress[PORT];
        int length = generate_shortest + random_below(generate_longest - generate_shortest + 1);
        send(make_packet(PORT, lane, egress, length));
      end
    end
  endfunction

  function automatic bit can_send(int lane);
    xbar_tb_packet front;
    if (send_queue[PORT][lane].size() == 0)
      return 1'b0;
    front = send_queue[PORT][lane][0];
    if (front.sent == front.pause_at || cycle < front.hold_until)
      return 1'b0;
    return lane >= LANES || send_credit[PORT][lane] > 0 || front.ignore_credit || early();
  endfunction

  // The deliberate fault "early" sends one flit a cycle before the first
  // credit can be used, and tells the model that it had credit.
  function automatic bit early();
    return faulty("early") && cycle == early_cycle + 4;
  endfunction

  // Drives the next flit; it is accepted at the coming edge.
  function automatic void send_flit();
    for (int step = 0; step < LANE_CODES; step++) begin
      int lane = (send_turn + step) % LANE_CODES;
      if (can_send(lane)) begin
        xbar_tb_packet front = send_queue[PORT][lane][0];
        flit_t flit = front.flits[front.sent];
        bit overrun = lane < LANES && send_credit[PORT][lane] <= 0 && !early();
        rx_valid = 1'b1;
        rx_flit  = flit;
        if (lane < LANES && send_credit[PORT][lane] > 0)
          send_credit[PORT][lane]--;
        if (overrun) begin
          overruns_since_up[lane]++;
          overrun_driven[PORT] = cycle;
        end
        if (first_send_cycle[PORT] == 0)
          first_send_cycle[PORT] = cycle;
        if (trace)
          $display("cycle %0d port %0d in:  %s", cycle, PORT, flit_text(flit));
        models[PORT].accept(flit, overrun);
        collect(PORT);
        flits_in[PORT]++;
        front.sent++;
        if (front.sent == front.flits.size())
          void'(send_queue[PORT][lane].pop_front());
        send_turn = (lane + 1) % LANE_CODES;
        return;
      end
    end
  endfunction

  // The next body flit of the open packet on lane, sent without credit.
  // The rest of that packet is never sent.
  function automatic void send_overrun(int lane);
    xbar_tb_packet front = send_queue[PORT][lane][0];
    flit_t flit = front.flits[front.sent];

    rx_valid = 1'b1;
    rx_flit  = flit;
    overruns_since_up[lane]++;
    overrun_driven[PORT] = cycle;
    if (trace)
      $display("cycle %0d port %0d in:  %s (overrun)", cycle, PORT, flit_text(flit));
    models[PORT].accept(flit, 1'b1);
    collect(PORT);
    flits_in[PORT]++;
    void'(send_queue[PORT][lane].pop_front());
    if (send_queue[PORT][lane].size() != 0)
      send_queue[PORT][lane][0].hold_until = cycle + overrun_gap[PORT];
    overrun_lane[PORT]  = -1;
    overrun_cycle[PORT] = cycle;
    overrun_sent[PORT].delete();
    send_turn = lane;
  endfunction

  function automatic bit body_next(int lane);
    xbar_tb_packet front;
    if (send_queue[PORT][lane].size() == 0)
      return 1'b0;
    front = send_queue[PORT][lane][0];
    return front.sent != 0 && front.sent < front.flits.size() && type_of(front.flits[front.sent]) == BODY;
  endfunction

  function automatic void send_link_down();
    models[PORT].link_down();
    collect(PORT);
    first_credit_cycle[PORT] = 0;
    first_send_cycle[PORT]   = 0;
    for (int lane = 0; lane < LANE_CODES; lane++) begin
      send_credit[PORT][lane] = 0;
      credit_arriving[lane]   = 0;
      if (send_queue[PORT][lane].size() != 0 && send_queue[PORT][lane][0].sent != 0)
        void'(send_queue[PORT][lane].pop_front());
    end
  endfunction

  // ==========================================================================
  // Each cycle
  // ==========================================================================

  // Tile outputs are read and inputs driven at the falling edge, half a
  // cycle away from every edge that the tile uses.
  always @(negedge core_clk) begin
    bit up;
    int overrun_now;

    random_stream = 1 + PORT;
    peer_ready = !partner_in_reset[PORT] && cycle != peer_low_cycle[PORT];
    up = ready === 1'b1 && peer_ready;

    // Ready hold after a drop
    if (hold_left > 0) begin
      hold_left--;
      if (hold_left > 0 && ready !== 1'b0)
        fail($sformatf("port %0d: link_ready is %b %0d cycles after the link went down, inside the hold", PORT, ready,
                       LINK_HOLD_CYCLES + 1 - hold_left));
      else if (hold_left == 0 && ready !== 1'b1)
        fail($sformatf("port %0d: link_ready is %b %0d cycles after the link went down, expected to rise", PORT, ready,
                       faulty("hold") ? LINK_HOLD_CYCLES : LINK_HOLD_CYCLES + 1));
    end

    // Link state changes
    if (was_up && !up) begin
      if (hold_watch[PORT])
        hold_left = faulty("hold") ? LINK_HOLD_CYCLES : LINK_HOLD_CYCLES + 1;
      link_down_cycle[PORT] = cycle;
      credit_order_sure[PORT] = 1'b0;
      receive_link_down();
      send_link_down();
      unsure_egress(PORT);
    end
    if (!was_up && up) begin
      link_up_cycle[PORT] = cycle;
      last_credit_lane    = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        credits_since_up[lane]  = 0;
        overruns_since_up[lane] = 0;
      end
    end
    link_up[PORT] = up;

    for (int lane = 0; lane < LANE_CODES; lane++)
      while (credit_usable_from[lane].size() != 0 && credit_usable_from[lane][0] <= cycle) begin
        void'(credit_usable_from[lane].pop_front());
        usable[lane] += CREDIT_FLITS;
      end

    // Flit out of the tile, loaded at the last rising edge
    if (armed && tx_valid === 1'b1) begin
      if (!was_up || faulty("tx_down") && PORT == 3 && flits_out[PORT] == 5)
        fail($sformatf("port %0d: link_tx_valid after a cycle with the link down", PORT));
      else if (up)
        receive(tx_flit);
    end else if (armed && tx_valid !== 1'b0 && was_up) begin
      fail($sformatf("port %0d: link_tx_valid is %b", PORT, tx_valid));
    end

    // Credit returned by the tile, usable from the next cycle
    overrun_now = -1;
    for (int lane = 0; lane < LANE_CODES; lane++) begin
      send_credit[PORT][lane] += credit_arriving[lane];
      credit_arriving[lane] = 0;
    end
    if (armed && rx_credit_valid === 1'b1) begin
      if (!was_up || faulty("credit_down") && PORT == 2 && first_credit_cycle[PORT] != 0)
        fail($sformatf("port %0d: link_rx_credit_valid after a cycle with the link down", PORT));
      else if (up) begin
        int lane;
        lane = int'(rx_credit_lane);
        if (lane >= LANES)
          fail($sformatf("port %0d: credit returned on lane %0d", PORT, lane));
        else begin
          if (lane == overrun_lane[PORT] && send_credit[PORT][lane] == 0 && body_next(lane))
            overrun_now = lane;
          credit_arriving[lane] = CREDIT_FLITS;
          check_credit_order(lane);
          if (first_credit_cycle[PORT] == 0)
            first_credit_cycle[PORT] = cycle;
          if (trace)
            $display("cycle %0d port %0d credit lane %0d", cycle, PORT, lane);
          if (send_credit[PORT][lane] + CREDIT_FLITS > LANE_DEPTH)
            fail($sformatf("port %0d lane %0d: the tile granted %0d flits of credit, more than its %0d", PORT, lane,
                           send_credit[PORT][lane] + CREDIT_FLITS, LANE_DEPTH));
        end
      end
    end

    // Flit into the tile
    rx_valid = 1'b0;
    rx_flit  = '0;
    if (faulty("junk") && up && cycle == link_up_cycle[PORT] + 10) begin
      rx_valid = 1'b1;
      rx_flit  = junk_flit(2, (PORT + 3) % PORTS, PORT);
    end else if (overrun_now >= 0) begin
      send_overrun(overrun_now);
    end else if ((up || faulty("early") && peer_ready && cycle == early_cycle) && !send_stop[PORT]
                 && !(faulty("stall") && PORT == 0 && cycle % 128 == 0)) begin
      refill();
      send_flit();
    end else if (!up && peer_ready && junk_while_down[PORT]) begin
      rx_valid = 1'b1;
      rx_flit  = junk_flit(2, (PORT + 3) % PORTS, PORT);
    end

    if (overrun_cycle[PORT] != 0 && overrun_sent[PORT].size() < 8)
      overrun_sent[PORT].push_back(rx_valid ? lane_of(rx_flit) : -1);

    // Credit into the tile
    tx_credit_valid = 1'b0;
    tx_credit_lane  = 3'd0;
    if (!up) begin
      for (int lane = 0; lane < LANE_CODES; lane++)
        ungranted[lane] = receive_space[PORT][lane] - held[lane];
    end else begin
      for (int step = 0; step < LANE_CODES; step++) begin
        int lane;
        lane = (credit_turn + step) % LANE_CODES;
        if (ungranted[lane] >= CREDIT_FLITS && !credit_hold[PORT][lane]) begin
          tx_credit_valid  = 1'b1;
          tx_credit_lane   = 3'(lane);
          ungranted[lane] -= CREDIT_FLITS;
          granted[lane]   += faulty("credit") && PORT == 4 ? CREDIT_FLITS / 2 : CREDIT_FLITS;
          credit_usable_from[lane].push_back(cycle + CREDIT_TO_FLIT);
          if (trace)
            $display("cycle %0d port %0d grants lane %0d", cycle, PORT, lane);
          credit_turn      = (lane + 1) % LANE_CODES;
          break;
        end
      end
    end

    was_up = up;
    random_stream = 0;
  end

endmodule
