// ----------------------------------------------------------------------------
// bannock_xbar_tb.sv
// Self-checking testbench of the crossbar tile
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bannock_xbar_tb;

  import xbar_ref_pkg::*;
  import xbar_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real RING_PERIOD_NS = 4.0;

  // The receiver returns one credit a cycle, so a whole buffer takes 32
  // cycles to grant at any lane count, which is LANES times eight at four.
  localparam int GRANT_CYCLES = LANES * LANE_DEPTH / CREDIT_FLITS;

  real  core_period_ns = 0.8889;
  real  core_high_ns   = 0.444;
  logic core_clk       = 1'b0;
  logic ring_clk       = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  // Power-up reset
  // The reset falls at 0.1 ns, ahead of the first clock edge, because the
  // synchronizers clear only on an edge and may start in any state.  Holding
  // the reset low from time 0 would leave them unknown until that clock edge.
  initial begin
    core_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    core_high_ns = real'(longint'(core_period_ns * 500.0)) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_period_ns - core_high_ns);
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge core_clk)
    cycle++;

  // ==========================================================================
  // Tile and its neighbours
  // ==========================================================================

  logic         rx_valid        [PORTS];
  logic [255:0] rx_flit         [PORTS];
  logic         rx_credit_valid [PORTS];
  logic [2:0]   rx_credit_lane  [PORTS];
  logic         tx_valid        [PORTS];
  logic [255:0] tx_flit         [PORTS];
  logic         tx_credit_valid [PORTS];
  logic [2:0]   tx_credit_lane  [PORTS];
  logic         ready           [PORTS];
  logic         peer_ready      [PORTS];

  logic         row_eb_in_valid;
  logic [127:0] row_eb_in_data;
  logic         row_eb_out_valid;
  logic [127:0] row_eb_out_data;
  logic         row_wb_in_valid;
  logic [127:0] row_wb_in_data;
  logic         row_wb_out_valid;
  logic [127:0] row_wb_out_data;

  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  logic [35:0]  scan_out;

`define LINK(P) \
    .link``P``_rx_valid        (rx_valid[P]), \
    .link``P``_rx_flit         (rx_flit[P]), \
    .link``P``_rx_credit_valid (rx_credit_valid[P]), \
    .link``P``_rx_credit_lane  (rx_credit_lane[P]), \
    .link``P``_tx_valid        (tx_valid[P]), \
    .link``P``_tx_flit         (tx_flit[P]), \
    .link``P``_tx_credit_valid (tx_credit_valid[P]), \
    .link``P``_tx_credit_lane  (tx_credit_lane[P]), \
    .link``P``_ready           (ready[P]), \
    .link``P``_peer_ready      (peer_ready[P]),

  bannock_xbar dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    `LINK(0)
    `LINK(1)
    `LINK(2)
    `LINK(3)
    `LINK(4)
    `LINK(5)
    `LINK(6)
    `LINK(7)
    .row_eb_in_valid  (row_eb_in_valid),
    .row_eb_in_data   (row_eb_in_data),
    .row_eb_out_valid (row_eb_out_valid),
    .row_eb_out_data  (row_eb_out_data),
    .row_wb_in_valid  (row_wb_in_valid),
    .row_wb_in_data   (row_wb_in_data),
    .row_wb_out_valid (row_wb_out_valid),
    .row_wb_out_data  (row_wb_out_data),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out)
  );

`undef LINK

  for (genvar port = 0; port < PORTS; port++) begin : g_partner
    xbar_link_partner #(.PORT(port)) u_partner (
      .core_clk        (core_clk),
      .rx_valid        (rx_valid[port]),
      .rx_flit         (rx_flit[port]),
      .rx_credit_valid (rx_credit_valid[port]),
      .rx_credit_lane  (rx_credit_lane[port]),
      .tx_valid        (tx_valid[port]),
      .tx_flit         (tx_flit[port]),
      .tx_credit_valid (tx_credit_valid[port]),
      .tx_credit_lane  (tx_credit_lane[port]),
      .ready           (ready[port]),
      .peer_ready      (peer_ready[port])
    );
  end

  xbar_row_checker #(.EASTBOUND(1'b1)) u_row_east (
    .core_clk  (core_clk),
    .in_valid  (row_eb_in_valid),
    .in_data   (row_eb_in_data),
    .out_valid (row_eb_out_valid),
    .out_data  (row_eb_out_data)
  );

  xbar_row_checker #(.EASTBOUND(1'b0)) u_row_west (
    .core_clk  (core_clk),
    .in_valid  (row_wb_in_valid),
    .in_data   (row_wb_in_data),
    .out_valid (row_wb_out_valid),
    .out_data  (row_wb_out_data)
  );

  xbar_ring_controller u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Links that must stay up, as through a ring reset
  bit keep_links_up = 1'b0;

  always @(negedge core_clk) begin
    if (keep_links_up)
      for (int port = 0; port < PORTS; port++)
        if (ready[port] !== 1'b1)
          fail($sformatf("port %0d: link_ready is %b, expected to stay 1", port, ready[port]));
  end

  // Nothing leaves the tile while the core domain is held in reset
  bit core_in_reset = 1'b0;

  always @(negedge core_clk) begin
    if (armed && core_in_reset)
      for (int port = 0; port < PORTS; port++)
        if (ready[port] !== 1'b0 || tx_valid[port] !== 1'b0 || rx_credit_valid[port] !== 1'b0)
          fail($sformatf("port %0d: ready %b, tx_valid %b, rx_credit_valid %b during the core reset", port,
                         ready[port], tx_valid[port], rx_credit_valid[port]));
  end

  // Credits returned by each port
  int              credits_returned [PORTS];
  longint unsigned last_credit      [PORTS];

  always @(negedge core_clk)
    for (int port = 0; port < PORTS; port++)
      if (armed && rx_credit_valid[port] === 1'b1) begin
        credits_returned[port]++;
        last_credit[port] = cycle;
      end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void traffic(input int mode, input int shortest, input int longest, input int lanes);
    generate_shortest = shortest;
    generate_longest  = longest;
    generate_lanes    = lanes;
    for (int port = 0; port < PORTS; port++)
      generate_mode[port] = mode;
  endfunction

  function automatic void every_egress_sure();
    for (int port = 0; port < PORTS; port++)
      egress_unsure[port] = 1'b0;
  endfunction

  // Core reset release with the exact first cycle of each interface.  The
  // release falls between edges, so E1 is the next rising edge.
  task automatic release_core(input bit first_transfer);
    longint unsigned released;

    @(negedge core_clk);
    #0.1;
    core_rst_n      = 1'b1;
    core_in_reset   = faulty("reset_out");
    released        = cycle;
    row_accept_from = released + 2;
    early_cycle     = released;
    every_egress_sure();
    for (int port = 0; port < PORTS; port++)
      credit_order_sure[port] = 1'b1;

    if (first_transfer)
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < LANES; lane++)
          send(make_packet(port, lane, (port + 1 + lane) % PORTS, 1));
    for (int port = 0; port < PORTS; port++)
      send_stop[port] = 1'b0;

    // link_ready is 0 up to E3 and 1 from E3 on
    for (int step = 0; step < 4; step++) begin
      if (step > 0)
        @(negedge core_clk);
      for (int port = 0; port < PORTS; port++)
        if (ready[port] !== (faulty("ready") ? step >= 2 : step == 3))
          fail($sformatf("port %0d: link_ready is %b in cycle E%0d after the core reset, expected %0d", port,
                         ready[port], step, step == 3));
    end
    for (int port = 0; port < PORTS; port++)
      junk_while_down[port] = 1'b0;
    row_junk = 1'b0;

    // The first credit is driven after E5, and the first flit, sent in the
    // cycle after it, is taken at E7.
    if (first_transfer) begin
      wait_cycles(8);
      for (int port = 0; port < PORTS; port++)
        if (first_credit_cycle[port] != released + 5 || first_send_cycle[port] != released + 6)
          fail($sformatf("port %0d: first credit in cycle E%0d and first flit sent in cycle E%0d, expected E5 and E6",
                         port, first_credit_cycle[port] - released, first_send_cycle[port] - released));
    end
  endtask

  // Core reset in mid-traffic.  Every packet in the tile is lost, and flits
  // are driven on every link all the while.
  task automatic core_reset(input int hold_cycles, input bit first_transfer);
    bit row_was = row_traffic;

    row_traffic = 1'b0;
    wait_cycles(6);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    expect_none();
    for (int port = 0; port < PORTS; port++) begin
      models[port].core_reset();
      generate_mode[port]   = GENERATE_OFF;
      send_stop[port]       = 1'b1;
      junk_while_down[port] = 1'b1;
      for (int lane = 0; lane < LANE_CODES; lane++)
        send_queue[port][lane].delete();
    end
    row_accept_from = '1;
    row_junk        = 1'b1;
    u_row_east.forget_last();
    u_row_west.forget_last();

    // Outputs low from the first edge that samples the reset low
    @(negedge core_clk);
    for (int port = 0; port < PORTS; port++)
      if (ready[port] !== 1'b0 || tx_valid[port] !== 1'b0 || rx_credit_valid[port] !== 1'b0)
        fail($sformatf("port %0d: ready %b, tx_valid %b, rx_credit_valid %b after the first edge of the core reset",
                       port, ready[port], tx_valid[port], rx_credit_valid[port]));
    wait_cycles(1);
    core_in_reset = 1'b1;
    wait_cycles(hold_cycles);
    row_traffic = row_was;
    release_core(first_transfer);
  endtask

  // Whole free space granted within GRANT_CYCLES of link-up
  function automatic void expect_full_credit(input int port, input int used);
    for (int lane = 0; lane < LANES; lane++) begin
      int wanted = LANE_DEPTH - used;
      if (send_credit[port][lane] != wanted)
        fail($sformatf("port %0d lane %0d: partner holds %0d flits of credit after link-up, expected %0d", port,
                       lane, send_credit[port][lane], wanted));
    end
  endfunction

  task automatic wait_links_up();
    for (int waited = 0; waited < 200; waited++) begin
      bit all_up = 1'b1;
      for (int port = 0; port < PORTS; port++)
        all_up &= link_up[port];
      if (all_up)
        break;
      @(negedge core_clk);
    end
    wait_cycles(GRANT_CYCLES + 4);
  endtask

  // Stops new traffic and waits for every packet to come out.
  task automatic drain(input int limit);
    traffic(GENERATE_OFF, 1, 1, LANES);
    for (int waited = 0; waited < limit; waited++) begin
      if (queued_packets() == 0 && pending_required() == 0)
        break;
      @(negedge core_clk);
    end
    wait_cycles(40);
    close_scoreboard();
  endtask

  // Packets whose egress is not the port's present permutation target,
  // still queued at a partner or not yet delivered
  function automatic int earlier_packets();
    int total = 0;
    for (int port = 0; port < PORTS; port++)
      for (int lane = 0; lane < LANE_CODES; lane++) begin
        foreach (send_queue[port][lane][index])
          if (send_queue[port][lane][index].egress != generate_egress[port])
            total++;
        for (int egress = 0; egress < PORTS; egress++)
          if (egress != generate_egress[port])
            total += expected[port][egress][lane].size();
      end
    return total;
  endfunction

  // Waits at least settle cycles after a permutation change, and until
  // every packet of the earlier permutation has left the tile.
  task automatic wait_permutation_settled(input int settle, input int limit);
    longint unsigned changed = cycle;
    wait_cycles(settle);
    for (int waited = settle; waited < limit && earlier_packets() != 0; waited++)
      @(negedge core_clk);
    if (earlier_packets() != 0)
      fail($sformatf("%0d packets of the earlier permutation still in flight %0d cycles after the change",
                     earlier_packets(), limit));
    $display("permutation change: window opens %0d cycles after the change", cycle - changed);
  endtask

  // With the tile empty, each partner holds its lane's space less what
  // the tile has not yet granted, fewer than eight flits.
  function automatic void check_idle_credits();
    for (int port = 0; port < PORTS; port++)
      for (int lane = 0; lane < LANES; lane++) begin
        int full = LANE_DEPTH - (faulty("idle") ? CREDIT_FLITS : 0);
        if (link_up[port] && (send_credit[port][lane] > full || send_credit[port][lane] <= full - CREDIT_FLITS))
          fail($sformatf("port %0d lane %0d: partner holds %0d flits of credit with the tile empty, expected %0d to %0d",
                         port, lane, send_credit[port][lane], full - CREDIT_FLITS + 1, full));
      end
  endfunction

  // Error counters against the model, then cleared by a write
  function automatic void check_counters(input int port, input bit clear);
    string names[COUNTERS] = '{"CRC_ERRORS", "FRAME_ERRORS", "ROUTE_ERRORS", "OVERRUN_ERRORS", "LANE_ERRORS"};
    for (int counter = 0; counter < COUNTERS; counter++) begin
      int wanted = int'(models[port].counters[counter]);
      if (faulty("counter") && counter == COUNT_FRAME && port == 1)
        wanted++;
      ring_read_counter(port, counter, wanted, $sformatf("port %0d %s", port, names[counter]));
      if (clear) begin
        ring_check(port, 2 + counter, 1'b1, 16'hFFFF, 2'b00, 16'h0000, "counter clear");
        models[port].clear_counter(counter);
      end
    end
  endfunction

  task automatic ring_done();
    while (ring_served != ring_issued)
      @(negedge core_clk);
  endtask

  function automatic logic [15:0] port_status(int port, bit up);
    return 16'((LANES << 4) | (up << 3) | port);
  endfunction

  // Measures each port's flits in and out over a window of cycles, and
  // gives the lowest as percent of one flit a cycle.  With outputs drawn at
  // random, an output's rate follows what was sent to it, so uniform
  // traffic is judged by the flits each link accepted.
  task automatic measure(input int window, input bit inputs_only, output int lowest);
    longint unsigned in_start[PORTS];
    longint unsigned out_start[PORTS];
    lowest = 100;
    for (int port = 0; port < PORTS; port++) begin
      in_start[port]  = flits_in[port];
      out_start[port] = flits_out[port];
    end
    wait_cycles(window);
    for (int port = 0; port < PORTS; port++) begin
      int in_pct  = int'((flits_in[port] - in_start[port]) * 100 / window);
      int out_pct = int'((flits_out[port] - out_start[port]) * 100 / window);
      $display("port %0d: %0d%% in, %0d%% out", port, in_pct, out_pct);
      if (in_pct < lowest)
        lowest = in_pct;
      if (out_pct < lowest && !inputs_only)
        lowest = out_pct;
    end
  endtask

  // Fills lane 2 of port 1: its output lane at port 5 gets no credit.
  task automatic fill_lane();
    for (int index = 0; index < 20; index++)
      send(make_packet(1, 2, 5, 8));
    for (int waited = 0; waited < 400 && send_credit[1][2] > 0; waited++)
      @(negedge core_clk);
    wait_cycles(10);
    if (send_credit[1][2] != 0)
      fail($sformatf("lane 2 of port 1 did not fill, partner still holds %0d flits of credit", send_credit[1][2]));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int lowest;
    traffic(GENERATE_UNIFORM, 1, 8, LANES);
    row_traffic = 1'b1;
    wait_cycles(400);
    measure(4000, 1'b1, lowest);
    $display("FIGURE uniform_pct %0d", lowest);
    if (lowest < 65)
      fail($sformatf("uniform random traffic: lowest port %0d%%, below 65%%", lowest));
    drain(4000);
    check_idle_credits();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
  endtask

  task automatic test_permutation();
    int lowest;
    int shift_lowest;
    for (int port = 0; port < PORTS; port++)
      generate_egress[port] = PORTS - 1 - port;
    traffic(GENERATE_PERMUTATION, 1, 16, LANES);
    wait_cycles(200);
    measure(800, 1'b0, lowest);
    for (int port = 0; port < PORTS; port++)
      generate_egress[port] = (port + 3) % PORTS;
    // An input pair that swapped outputs leaves one output idle while the
    // other input still sends flits of the earlier permutation, so the
    // window opens only once they have all left.
    wait_permutation_settled(200, 3000);
    measure(800, 1'b0, shift_lowest);
    if (shift_lowest < lowest)
      lowest = shift_lowest;
    $display("FIGURE permutation_pct %0d", lowest);
    if (lowest < 100)
      fail($sformatf("permutation traffic: lowest port %0d%%, below 100%%", lowest));
    drain(3000);
  endtask

  task automatic test_rowbus();
    row_traffic = 1'b1;
    wait_cycles(600);
    row_traffic = 1'b0;
    wait_cycles(10);
    if (row_words < 200)
      fail($sformatf("row bus: only %0d words came out", row_words));
    if (row_latency_low == row_latency_high)
      $display("FIGURE rowbus_cycles %0d", row_latency_high);
    else
      $display("FIGURE rowbus_cycles %0d", row_latency_high + 100);
    $display("row bus: %0d words, %0d to %0d cycles", row_words, row_latency_low, row_latency_high);
  endtask

  task automatic test_core_reset();
    // Mid-traffic with lane 2 of port 1 full
    credit_hold[5][2] = 1'b1;
    traffic(GENERATE_UNIFORM, 1, 8, 2);
    row_traffic = 1'b1;
    fill_lane();
    wait_cycles(100);

    // Ring accesses while the core domain is held in reset
    fork
      core_reset(500, 1'b1);
      begin
        wait_cycles(40);
        ring_check(RING_STOP_NODE, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0000, "ring stop STATUS in core reset");
        ring_check(RING_STOP_NODE, 8'h00, 1'b0, 16'h0000, 2'b00, RING_STOP_ID, "ring stop ID in core reset");
        ring_check(3, 8'h01, 1'b0, 16'h0000, 2'b01, 16'h0000, "CONTROL read in core reset");
        ring_check(6, 8'h01, 1'b1, 16'h0000, 2'b01, 16'h0000, "CONTROL write in core reset");
        ring_done();
        if (!core_in_reset)
          fail("the ring accesses during the core reset took too long");
        credit_hold[5][2] = 1'b0;
      end
    join
    // Whole space granted again, less the flit sent in the first cycle
    wait_cycles(GRANT_CYCLES + 8);
    for (int port = 0; port < PORTS; port++)
      expect_full_credit(port, 1);
    ring_check(RING_STOP_NODE, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "ring stop STATUS after core reset");
    ring_check(6, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "CONTROL after core reset");
    ring_check(6, 8'h00, 1'b0, 16'h0000, 2'b00, port_status(6, 1'b1), "STATUS after core reset");

    traffic(GENERATE_UNIFORM, 1, 8, LANES);
    wait_cycles(600);
    drain(3000);
    for (int port = 0; port < PORTS; port += 3)
      check_counters(port, 1'b0);
    ring_done();

    // A write completes, then a core reset of 8 cycles must not repeat it
    ring_check(3, 8'h01, 1'b1, 16'h0000, 2'b00, 16'h0000, "CONTROL write 0");
    ring_done();
    wait_cycles(8);
    if (ready[3] !== 1'b0)
      fail("port 3: link_ready stays 1 after CONTROL.link_enable was written 0");
    core_reset(8, 1'b0);
    wait_cycles(300);
    if (ready[3] !== 1'b1)
      fail("port 3: link_ready is 0 after a short core reset: a CONTROL write was repeated");
    ring_check(3, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "CONTROL after a short core reset");

    ring_done();

    // A short core reset while a write crosses: done or refused, never repeated
    ring_request(3, 8'h01, 1'b1, 16'h0000, 1'b0, 2'b00, 16'h0000, "CONTROL write cut by a core reset");
    repeat (6) @(negedge ring_clk);
    core_reset(8, 1'b0);
    ring_done();
    if (!ring_last.answered)
      fail("ring: no answer to a write cut by a short core reset");
    else if (ring_last.frame !== 32'hC301_0000 && ring_last.frame !== 32'hD301_0000)
      fail($sformatf("ring: a write cut by a short core reset was answered %h", ring_last.frame));
    wait_cycles(300);
    if (ready[3] !== 1'b1)
      fail("port 3: link_ready is 0 after a short core reset cut a CONTROL write");
    ring_check(3, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "CONTROL after a cut write");
    wait_links_up();
    check_idle_credits();
    short_pulses();
  endtask

  // Core reset pulses shorter than a ring cycle, swept in half nanosecond
  // steps over the time in which a write of CONTROL crosses to port 4.  The
  // write is refused, or done and answered with the value written, but
  // never answered with the value of the access before it.
  task automatic short_pulses();
    row_traffic = 1'b0;
    wait_cycles(10);
    for (int step = 0; step < 24; step++) begin
      ring_check(4, 8'h00, 1'b0, 16'h0000, 2'b00, port_status(4, 1'b1), "STATUS before a reset pulse");
      ring_request(4, 8'h01, 1'b1, 16'h0001, 1'b0, 2'b00, 16'h0000, "CONTROL write cut by a reset pulse");
      wait (ring_in_valid === 1'b1 && ring_in_data === 16'h4401);
      #(24.0 + 0.5 * step);
      expect_none();
      u_row_east.forget_last();
      u_row_west.forget_last();
      core_rst_n = 1'b0;
      #0.4;
      core_rst_n = 1'b1;
      for (int port = 0; port < PORTS; port++)
        credit_order_sure[port] = 1'b1;
      ring_done();
      if (!ring_last.answered)
        fail($sformatf("ring: no answer to a write cut by a reset pulse %0.1f ns after its header", 24.0 + 0.5 * step));
      else if (ring_last.frame !== 32'hC401_0001 && ring_last.frame !== 32'hD401_0000)
        fail($sformatf("ring: a write cut by a reset pulse %0.1f ns after its header was answered %h",
                       24.0 + 0.5 * step, ring_last.frame));
      wait_links_up();
    end
    check_idle_credits();
  endtask

  task automatic test_ring_reset();
    // Mid-traffic with lane 2 of port 1 full, and LANE_ERRORS of port 6 at 3
    credit_hold[5][2] = 1'b1;
    for (int index = 0; index < 3; index++)
      send(make_packet(6, 4 + index, 0, 1));
    traffic(GENERATE_UNIFORM, 1, 8, 2);
    row_traffic = 1'b1;
    fill_lane();
    ring_check(6, 8'h06, 1'b0, 16'h0000, 2'b00, 16'h0003, "LANE_ERRORS before the ring reset");
    ring_done();

    keep_links_up = 1'b1;
    u_ring.reset_ring(7, 3, 70, 4, 6, 8'h06, 2'b00, 16'h0003);
    keep_links_up = 1'b0;
    credit_hold[5][2] = 1'b0;

    ring_check(4, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "CONTROL of port 4 after writes during the ring reset");
    ring_check(RING_STOP_NODE, 8'h00, 1'b0, 16'h0000, 2'b00, RING_STOP_ID, "ring stop ID after the ring reset");
    ring_check(7, 8'h00, 1'b0, 16'h0000, 2'b00, port_status(7, 1'b1), "port 7 STATUS after the ring reset");
    traffic(GENERATE_UNIFORM, 1, 8, LANES);
    wait_cycles(300);
    drain(3000);
    check_idle_credits();
    check_counters(6, 1'b1);
    check_counters(1, 1'b0);
  endtask

  task automatic test_errors();
    xbar_tb_packet packet;

    // CRC: a bad CRC field, a bad payload bit, poisoned on arrival with and without a good CRC
    for (int index = 0; index < 6; index++) begin
      packet = make_packet(2, 1, 6, 2 + index);
      case (index)
        1: packet.flits[packet.flits.size() - 1][5] ^= 1'b1;
        2: packet.flits[0][100] ^= 1'b1;
        3: begin
          packet.flits[packet.flits.size() - 1][250] = 1'b1;
          seal(packet.flits);
        end
        4: begin
          packet.flits[packet.flits.size() - 1][250] = 1'b1;
          packet.flits[packet.flits.size() - 1][31:0] = ~packet.flits[packet.flits.size() - 1][31:0];
        end
        default: ;
      endcase
      send(packet);
    end

    // Framing: a packet whose head became a body, then 64 flits on the same lane
    packet = make_packet(3, 0, 7, 10);
    packet.flits[0][255:254] = BODY;
    send(packet);
    send(make_packet(3, 0, 7, 64));

    // Framing: an open packet closed by a head, then by a head and tail
    packet = make_packet(3, 1, 5, 8);
    packet.flits = packet.flits[0:2];
    send(packet);
    send(make_packet(3, 1, 0, 5));
    packet = make_packet(3, 1, 6, 3);
    packet.flits = packet.flits[0:1];
    send(packet);
    send(make_packet(3, 1, 2, 1));
    send(make_packet(3, 1, 2, 4));

    // Framing: a stray tail, and a head after a packet that lost its tail
    packet = make_packet(3, 3, 1, 3);
    send(make_packet(3, 3, 1, 1));
    packet.flits = packet.flits[2:2];
    send(packet);
    packet = make_packet(3, 3, 1, 4);
    set_pointer(packet, 12, 1'b0);
    packet.flits = packet.flits[0:2];
    send(packet);
    send(make_packet(3, 3, 1, 2));

    // Lane errors inside an open packet
    packet = make_packet(4, 0, 1, 12);
    packet.pause_at = 6;
    send(packet);
    wait_cycles(30);
    for (int lane = LANES; lane < LANE_CODES; lane++)
      send(make_packet(4, lane, 1, 1 + lane % 2));
    wait_cycles(30);
    send_queue[4][0][0].pause_at = -1;
    wait_cycles(100);

    // Overrun: output lane 3 of port 6 without credit, then 76 flits sent on 64 of space
    credit_hold[6][3] = 1'b1;
    send(make_packet(5, 3, 6, LANE_DEPTH));
    wait_cycles(LANE_DEPTH + 60);
    packet = make_packet(2, 3, 6, LANE_DEPTH + QUEUE_DEPTH + 8);
    packet.ignore_credit = 1'b1;
    send(packet);
    wait_cycles(LANE_DEPTH + 40);
    credit_hold[6][3] = 1'b0;

    drain(3000);
    check_idle_credits();
    for (int port = 2; port <= 5; port++)
      check_counters(port, 1'b1);
    check_counters(6, 1'b0);
  endtask

  task automatic test_route();
    xbar_tb_packet packet;
    int            pointers[7] = '{9, 10, 31, 0, 10, 11, 31};
    xbar_tb_expect record;
    logic [31:0]   pool;

    // Pointer limits, on packets of three flits and single flits
    for (int length = 3; length >= 1; length -= 2)
      foreach (pointers[index]) begin
        bit reply = index >= 3;
        packet = make_packet(length == 3 ? 4 : 3, 1, 0, length);
        packet.flits[0][247:216] = {2'b00, 30'(32'o1234567012)};
        set_pointer(packet, pointers[index], reply);
        send(packet);
      end
    wait_cycles(100);

    // Round trips: every reply retraces its path and restores the pool
    for (int trip = 0; trip < 16; trip++) begin
      int from = trip % PORTS;
      int to   = random_below(PORTS);
      packet = make_packet(from, trip % LANES, to, 1 + random_below(4));
      set_pointer(packet, random_below(10), 1'b0);
      packet.flits[0][216 + 3 * int'(packet.flits[0][215:211]) +: 3] = 3'((to - from + PORTS) % PORTS);
      seal(packet.flits);
      pool = packet.flits[0][247:216];
      send(packet);
      wait_cycles(40);
      record = expect_by_tag[packet.tag];
      if (!record.delivered) begin
        fail($sformatf("round trip %0d: packet from port %0d to port %0d did not arrive", trip, from, to));
        continue;
      end
      packet = make_packet(to, trip % LANES, from, record.flits.size());
      packet.flits[0][247:210] = record.flits[0][247:210];
      packet.flits[0][210] = 1'b1;
      seal(packet.flits);
      send(packet);
      wait_cycles(40);
      record = expect_by_tag[packet.tag];
      if (!record.delivered)
        fail($sformatf("round trip %0d: reply from port %0d to port %0d did not arrive", trip, to, from));
      else if (record.flits[0][247:216] !== pool)
        fail($sformatf("round trip %0d: pool %h came back as %h", trip, pool, record.flits[0][247:216]));
    end

    drain(2000);
    check_idle_credits();
    check_counters(4, 1'b1);
    check_counters(3, 1'b1);
  endtask

  task automatic test_ring();
    // Ring stop
    ring_check(RING_STOP_NODE, 8'h00, 1'b0, 16'h0000, 2'b00, RING_STOP_ID, "ring stop ID");
    ring_check(RING_STOP_NODE, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "ring stop STATUS");
    ring_check(RING_STOP_NODE, 8'h00, 1'b1, 16'h1234, 2'b00, RING_STOP_ID, "ring stop ID write");
    ring_check(RING_STOP_NODE, 8'h02, 1'b0, 16'h0000, 2'b10, 16'h0000, "ring stop register 0x02");
    for (int node = 9; node < 16; node += 3)
      ring_check(node, 8'h01, node == 12, 16'h5A5A, 2'b00, 16'h0000, "request past the last node");

    // Every port's STATUS and CONTROL, with light traffic
    traffic(GENERATE_UNIFORM, 1, 4, LANES);
    for (int port = 0; port < PORTS; port++) begin
      ring_check(port, 8'h00, 1'b0, 16'h0000, 2'b00, port_status(port, 1'b1), "STATUS");
      ring_check(port, 8'h01, 1'b0, 16'h0000, 2'b00, 16'h0001, "CONTROL");
    end
    ring_check(5, 8'h00, 1'b1, 16'hFFFF, 2'b00, port_status(5, 1'b1), "STATUS write");
    ring_check(5, 8'h07, 1'b0, 16'h0000, 2'b10, 16'h0000, "register 0x07");
    ring_check(5, 8'hFF, 1'b1, 16'h0001, 2'b10, 16'h0000, "register 0xFF");
    drain(2000);

    // link_enable takes the link down and up, and the credits come back
    ring_check(2, 8'h01, 1'b1, 16'hFFFE, 2'b00, 16'h0000, "CONTROL write 0");
    ring_done();
    keep_links_up = faulty("keep");
    wait_cycles(6);
    keep_links_up = 1'b0;
    if (ready[2] !== 1'b0)
      fail("port 2: link_ready is 1 with link_enable 0");
    ring_check(2, 8'h00, 1'b0, 16'h0000, 2'b00, port_status(2, 1'b0), "STATUS with the link down");
    ring_check(2, 8'h01, 1'b1, 16'h0001, 2'b00, 16'h0001, "CONTROL write 1");
    ring_done();
    wait_links_up();
    expect_full_credit(2, 0);
    every_egress_sure();

    // Counters count, and a write clears them
    for (int index = 0; index < 5; index++) begin
      xbar_tb_packet packet = make_packet(1, index % LANES, 3, 2);
      packet.flits[0][255:254] = BODY;
      send(packet);
    end
    wait_cycles(60);
    check_counters(1, 1'b1);
    check_counters(1, 1'b0);
    check_idle_credits();
  endtask

  task automatic test_lanes();
    int lane_pct;
    longint unsigned start;

    // Lane 0 of port 0 streams to port 4, the other lanes send single flits
    for (int index = 0; index < 4; index++)
      send(make_packet(0, 0, 4, 300));
    for (int index = 0; index < 400; index++)
      for (int lane = 1; lane < LANES; lane++)
        send(make_packet(0, lane, lane, 1));
    wait_cycles(100);
    start = flits_in[0];
    wait_cycles(600);
    lane_pct = int'((flits_in[0] - start) * 100 / 600);
    $display("port 0 with one lane streaming and single flits on the others: %0d%% in", lane_pct);
    if (lane_pct < 100)
      fail($sformatf("port 0 took %0d%% of one flit a cycle with a lane streaming and single flits", lane_pct));
    drain(3000);
    check_idle_credits();
  endtask

  // The rest of a cut packet, as its partner dropped it, must be later
  // flits of that packet in order, ending with its tail.  Bits 31:0 are
  // left out because egress restarts its CRC at the drop.
  function automatic void check_cut_rest(input int port, input int lane, input xbar_tb_expect record);
    int position = 0;
    for (int index = 0; index < cut_rest[port][lane].size(); index++) begin
      while (position < record.flits.size() && cut_rest[port][lane][index][255:32] !== record.flits[position][255:32])
        position++;
      if (position == record.flits.size()) begin
        fail($sformatf("port %0d lane %0d: flit %0d after the drops is no later flit of the cut packet %h: %s", port,
                       lane, index, record.tag, flit_text(cut_rest[port][lane][index])));
        return;
      end
      position++;
    end
    if (position != record.flits.size())
      fail($sformatf("port %0d lane %0d: the cut packet %h ended after %0d of its %0d flits", port, lane, record.tag,
                     position, record.flits.size()));
  endfunction

  // Single-cycle drops of a partner's ready.  A long packet streams to port
  // 3 while its partner drops three times, each drop a few cycles after the
  // link came back.  Then port 0's partner drops once while it sends a long
  // packet in.
  task automatic short_drops();
    int            drop_offset[3] = '{0, 13, 29};
    longint unsigned first_drop;
    xbar_tb_packet stream;
    xbar_tb_packet cut_in;
    xbar_tb_expect record;
    int            sent_before;

    for (int port = 0; port < PORTS; port++)
      hold_watch[port] = 1'b1;

    // Output side
    stream = make_packet(1, 1, 3, 160);
    send(stream);
    for (int index = 0; index < 8; index++) begin
      send(make_packet(5, 0, 3, 6));
      send(make_packet(7, 2, 3, 6));
    end
    wait_cycles(40);

    // The link is back ten cycles after each drop, and drops again three,
    // then six cycles later, while credits are still being granted.
    first_drop = cycle + 1;
    foreach (drop_offset[index]) begin
      peer_low_cycle[3] = first_drop + drop_offset[index];
      wait_cycles(int'(peer_low_cycle[3] - cycle) + 1);
    end
    wait_cycles(LINK_HOLD_CYCLES + 2);
    if (!link_up[3])
      fail("port 3: link not up again after the single-cycle drops");

    for (int waited = 0; waited < 2000; waited++) begin
      if (cut_rest[3][1].size() != 0 && is_tail(cut_rest[3][1][$]))
        break;
      @(negedge core_clk);
    end
    wait_cycles(20);
    if (!expect_by_tag.exists(stream.tag))
      fail("port 1: the packet streaming to port 3 was not sent whole");
    else if (expect_by_tag[stream.tag].delivered)
      fail("port 3: the packet streaming through the drops came out whole");
    else
      check_cut_rest(3, 1, expect_by_tag[stream.tag]);

    // Later packets to port 3 are scored again
    unsure_egress(3);
    egress_unsure[3] = 1'b0;
    for (int index = 0; index < 16; index++)
      send(make_packet(1 + 2 * (index % 4), index % LANES, 3, 1 + random_below(CREDIT_FLITS)));

    // Input side: the open packet gets a closing tail and the space comes back
    cut_in = make_packet(0, 3, 6, 100);
    send(cut_in);
    wait_cycles(30);
    peer_low_cycle[0] = cycle + 1;
    wait_cycles(2);
    sent_before = cut_in.sent;
    wait_cycles(LINK_HOLD_CYCLES + GRANT_CYCLES + 40);
    record = expect_by_tag.exists(cut_in.tag) ? expect_by_tag[cut_in.tag] : null;
    if (record == null || !record.closed || record.flits.size() != sent_before + 1)
      fail($sformatf("port 0: the packet cut after %0d flits by a single-cycle drop was not closed with a tail",
                     sent_before));
    else if (!record.delivered)
      fail("port 0: the packet closed after a single-cycle drop did not come out");
    expect_full_credit(0, 0);
    drain(3000);
  endtask

  task automatic test_partner();
    xbar_tb_packet packet;
    xbar_tb_expect closed;

    short_drops();

    // A packet loses its tail when its partner resets alone
    packet = make_packet(2, 1, 5, 20);
    packet.pause_at = 10;
    send(packet);
    wait_cycles(40);
    partner_in_reset[2] = 1'b1;
    wait_cycles(30);
    partner_in_reset[2] = 1'b0;
    send(make_packet(6, 1, 5, 6));
    wait_cycles(GRANT_CYCLES + 20);
    expect_full_credit(2, 0);
    closed = expect_by_tag.exists(packet.tag) ? expect_by_tag[packet.tag] : null;
    if (closed == null || !closed.closed || closed.flits.size() != 11)
      fail("the packet cut by the partner reset was not closed with a tail");
    else if (!closed.delivered)
      fail("the packet cut by the partner reset did not come out");

    // A partner that holds every credit resets, and gets them back
    expect_full_credit(4, 1);
    partner_in_reset[4] = 1'b1;
    wait_cycles(6);
    egress_unsure[4] = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      send(make_packet(0, lane, 4, 5));
    wait_cycles(30);
    partner_in_reset[4] = 1'b0;
    wait_cycles(GRANT_CYCLES + 20);
    expect_full_credit(4, 0);
    every_egress_sure();

    // A partner of one credit a lane, and partners that free space only
    // after the CRC.  Such a partner grants again only with eight flits free
    // beside the packet it holds, so its packets are at most its space less
    // eight flits.
    for (int lane = 0; lane < LANES; lane++) begin
      receive_space[7][lane] = CREDIT_FLITS;
      receive_space[5][lane] = 2 * CREDIT_FLITS;
    end
    free_on_tail[5] = 1'b1;
    free_on_tail[6] = 1'b1;
    partner_in_reset[5] = 1'b1;
    partner_in_reset[6] = 1'b1;
    partner_in_reset[7] = 1'b1;
    wait_cycles(10);
    partner_in_reset[5] = 1'b0;
    partner_in_reset[6] = 1'b0;
    partner_in_reset[7] = 1'b0;
    wait_links_up();
    every_egress_sure();
    for (int index = 0; index < 12; index++)
      for (int from = 0; from < 4; from++) begin
        send(make_packet(from, (index + from) % LANES, 7, 1 + random_below(20)));
        send(make_packet(from, (index + from + 1) % LANES, 5, 1 + random_below(CREDIT_FLITS)));
        if (index % 4 == 0)
          send(make_packet(from, (index + from + 2) % LANES, 6, 32 + random_below(LANE_DEPTH - CREDIT_FLITS - 31)));
      end
    drain(6000);
    check_idle_credits();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
  endtask

  // Closing tails on blocked lanes.  Output lane 0 of port 2 runs out of
  // credit with a packet of port 6 open on it.  Lane 0 of port 6 then fills
  // to its last entry with a second packet, whose head found no ungranted
  // space to hold, and lane 0 of port 0 holds part of a packet behind it.
  // Then both partners reset.
  //
  // A single packet can no longer fill its lane.  Its head holds one entry
  // for the closing tail, so the lane keeps one free entry however long the
  // packet is.
  task automatic test_closing();
    xbar_tb_packet first_packet;
    xbar_tb_packet full_packet;
    xbar_tb_packet part_packet;

    // Output lane 0 of port 2 keeps 59 flits of credit
    credit_hold[2][0] = 1'b1;
    for (int index = 0; index < 4; index++)
      send(make_packet(3, 0, 2, 1));
    wait_cycles(30);

    // First packet, tail held back
    // Lane 0 of port 6 starts with 63 flits of credit and one ungranted flit,
    // which the head takes for its closing tail.  59 flits leave on the
    // output credit and four wait in the prefetch, so 63 flits are read,
    // seven credits come back and seven flits stay ungranted.  Of the 119
    // flits of credit, 99 are spent.
    first_packet = make_packet(6, 0, 2, 100);
    first_packet.pause_at = 99;
    send(first_packet);
    wait_cycles(30);
    part_packet = make_packet(0, 0, 2, 30);
    part_packet.pause_at = 20;
    send(part_packet);
    wait_cycles(300);
    if (first_packet.sent != 99 || send_credit[6][0] != 20 || part_packet.sent != 20)
      fail($sformatf("set-up: %0d and %0d flits sent, %0d flits of credit left on lane 0 of port 6, expected 99, 20 and 20",
                     first_packet.sent, part_packet.sent, send_credit[6][0]));

    // The tail gives back the held flit, the eighth freed flit of the lane,
    // so the eighth credit comes one flit late, with the tail.
    first_packet.pause_at = -1;
    for (int waited = 0; waited < 20 && first_packet.sent != 100; waited++)
      @(negedge core_clk);
    wait_cycles(20);
    if (first_packet.sent != 100 || send_credit[6][0] != 27)
      fail($sformatf("port 6 lane 0: %0d flits of credit after the tail of a blocked packet, expected 27",
                     send_credit[6][0]));

    // Second packet fills the lane
    // Its head finds no ungranted space, and nothing more is read, so the
    // 27 flits of credit fill the lane: 37 flits of the first packet and
    // 27 of the second take all 64 entries.
    full_packet = make_packet(6, 0, 2, 40);
    send(full_packet);
    wait_cycles(100);
    if (full_packet.sent != 27 || send_credit[6][0] != 0)
      fail($sformatf("set-up: %0d flits of the second packet sent, %0d flits of credit left on lane 0 of port 6, expected 27 and 0",
                     full_packet.sent, send_credit[6][0]));

    partner_in_reset[0] = 1'b1;
    partner_in_reset[6] = 1'b1;
    wait_cycles(20);
    partner_in_reset[0] = 1'b0;
    partner_in_reset[6] = 1'b0;
    wait_links_up();
    every_egress_sure();

    // Port 0 writes its tail at once and grants its free space.  Lane 0
    // holds 16 flits, four being in the prefetch, and the closing tail, so
    // 47 flits are free and five credits go out.  Port 6 has no free entry
    // for its tail, so it grants nothing on any lane until one drains.
    wait_cycles(50);
    for (int lane = 0; lane < LANES; lane++) begin
      int wanted = lane == 0 ? (LANE_DEPTH - 17) / CREDIT_FLITS * CREDIT_FLITS : LANE_DEPTH;
      if (send_credit[0][lane] != wanted)
        fail($sformatf("port 0 lane %0d: partner holds %0d flits of credit after link-up, expected %0d", lane,
                       send_credit[0][lane], wanted));
      if (send_credit[6][lane] != 0)
        fail($sformatf("port 6 lane %0d: partner holds %0d flits of credit with a closing tail owed", lane,
                       send_credit[6][lane]));
    end

    credit_hold[2][0] = 1'b0;
    drain(3000);
    expect_full_credit(0, 0);
    expect_full_credit(6, 0);
    check_idle_credits();
    check_counters(0, 1'b0);
    check_counters(6, 1'b0);
  endtask

  function automatic bit delivered(input xbar_tb_packet packet);
    return expect_by_tag.exists(packet.tag) && expect_by_tag[packet.tag].delivered;
  endfunction

  // Overrun on a credit that the tile returns in the same cycle.  The lane
  // of port from fills inside a packet to egress, whose output lane gets no
  // credit, until its partner holds no credit.  When the first credit comes
  // back the partner sends one more body flit on it, and gap cycles later
  // the next packet, to other.  With a gap above one the partner sends a
  // credited flit on another lane in every cycle between.
  task automatic overrun_on_credit(input int from, input int lane, input int egress, input int other, input int gap,
                                   input int length);
    int              filler_lane = (lane + 1) % LANES;
    int              later_from = (from + 3) % PORTS;
    string           name = $sformatf("port %0d lane %0d, overrun on a credit, next packet (%0d flits) %0d cycles later",
                                      from, lane, length, gap);
    xbar_tb_packet   open_packet;
    xbar_tb_packet   next_packet;
    xbar_tb_packet   later_packet;
    xbar_tb_expect   closed;
    xbar_tb_expect   next;
    longint unsigned overrun_at;
    int              blocked;

    // Lane full inside a packet
    credit_hold[egress][lane] = 1'b1;
    open_packet = make_packet(from, lane, egress, 200);
    next_packet = make_packet(from, lane, other, length);
    send(open_packet);
    send(next_packet);
    blocked = 0;
    for (int waited = 0; waited < 600 && blocked < 10; waited++) begin
      blocked = send_credit[from][lane] == 0 ? blocked + 1 : 0;
      @(negedge core_clk);
    end
    if (blocked < 10) begin
      fail($sformatf("%s: set-up: the partner still holds %0d flits of credit", name, send_credit[from][lane]));
      credit_hold[egress][lane] = 1'b0;
      return;
    end

    // Overrun on the first credit back
    if (gap > 1)
      send(make_packet(from, filler_lane, (egress + 1) % PORTS, 60));
    overrun_gap[from]  = gap;
    overrun_lane[from] = lane;
    overrun_cycle[from] = 0;
    credit_hold[egress][lane] = 1'b0;
    for (int waited = 0; waited < 200 && overrun_cycle[from] == 0; waited++)
      @(negedge core_clk);
    overrun_at = overrun_cycle[from];
    if (overrun_at == 0) begin
      fail($sformatf("%s: set-up: no credit came back on the full lane", name));
      overrun_lane[from] = -1;
      return;
    end
    wait_cycles(gap + 3);
    for (int step = 1; step <= gap; step++)
      if (overrun_sent[from][step] != (step == gap ? lane : filler_lane))
        fail($sformatf("%s: set-up: the partner sent on lane %0d in cycle k+%0d, expected lane %0d", name,
                       overrun_sent[from][step], step, step == gap ? lane : filler_lane));

    // Closing tail out ahead of the next packet
    closed = expect_by_tag.exists(open_packet.tag) ? expect_by_tag[open_packet.tag] : null;
    if (closed == null || !closed.closed) begin
      fail($sformatf("%s: set-up: the model did not close packet %h", name, open_packet.tag));
      return;
    end
    for (int waited = 0; waited < 600; waited++) begin
      next = expect_by_tag.exists(next_packet.tag) ? expect_by_tag[next_packet.tag] : null;
      if (closed.delivered && next != null && next.delivered)
        break;
      @(negedge core_clk);
    end
    if (next == null || !next.delivered)
      fail($sformatf("%s: the next packet %h never came out at port %0d", name, next_packet.tag, other));
    if (!closed.delivered)
      fail($sformatf("%s: the closing tail owed since the overrun in cycle %0d never came out at port %0d lane %0d",
                     name, overrun_at, egress, lane));
    if (next != null && next.delivered && !closed.delivered)
      fail($sformatf("%s: the next packet left port %0d in cycle %0d, ahead of the closing tail of packet %h", name,
                     other, next.head_cycle, open_packet.tag));
    else if (next != null && next.delivered && next.head_cycle <= closed.tail_cycle)
      fail($sformatf("%s: the next packet left port %0d in cycle %0d, the closing tail port %0d only in cycle %0d",
                     name, other, next.head_cycle, egress, closed.tail_cycle));

    // Output lane released
    later_packet = make_packet(later_from, lane, egress, 3);
    send(later_packet);
    for (int waited = 0; waited < 300 && !delivered(later_packet); waited++)
      @(negedge core_clk);
    if (!delivered(later_packet))
      fail($sformatf("%s: a packet from port %0d never came out at port %0d lane %0d, which stays owned", name,
                     later_from, egress, lane));

    ring_read_counter(from, COUNT_OVERRUN, int'(models[from].counters[COUNT_OVERRUN]),
                      $sformatf("port %0d OVERRUN_ERRORS", from));
    ring_read_counter(from, COUNT_FRAME, int'(models[from].counters[COUNT_FRAME]),
                      $sformatf("port %0d FRAME_ERRORS", from));
  endtask


  // Cut packet closed and out ahead of the next packet
  task automatic check_cut_order(input string name, input xbar_tb_packet cut_packet, input xbar_tb_packet next_packet,
                                 input int from, input int egress, input int other, input string missing);
    xbar_tb_expect closed = expect_by_tag.exists(cut_packet.tag) ? expect_by_tag[cut_packet.tag] : null;
    xbar_tb_expect next = expect_by_tag.exists(next_packet.tag) ? expect_by_tag[next_packet.tag] : null;

    if (closed == null || !closed.closed)
      fail($sformatf("%s: set-up: the model did not close packet %h", name, cut_packet.tag));
    else if (!closed.delivered)
      fail($sformatf("%s: %s", name, missing));
    if (next == null || !next.delivered)
      fail($sformatf("%s: the next packet %h never came out at port %0d", name, next_packet.tag, other));
    else if (closed != null && closed.delivered && next.head_cycle <= closed.tail_cycle)
      fail($sformatf("%s: the next packet left port %0d in cycle %0d, the closing tail port %0d only in cycle %0d",
                     name, other, next.head_cycle, egress, closed.tail_cycle));

    ring_read_counter(from, COUNT_OVERRUN, int'(models[from].counters[COUNT_OVERRUN]),
                      $sformatf("port %0d OVERRUN_ERRORS", from));
    ring_read_counter(from, COUNT_FRAME, int'(models[from].counters[COUNT_FRAME]),
                      $sformatf("port %0d FRAME_ERRORS", from));
  endtask
  // Overrun on a lane with every entry written, so that its closing tail is
  // owed.  A packet of port blocker owns output lane lane of egress, which
  // gets no credit, so the lane of port from has its reads stopped at the
  // four flits of its first packet in the prefetch.  The second packet's
  // head finds no ungranted space, its flits take the last entries, and
  // its tail is then sent without credit while the other lanes of port from
  // carry credited packets to other.  The next packet on the lane goes to
  // other as well.
  task automatic overrun_full_lane(input int from, input int lane, input int egress, input int other,
                                   input int blocker);
    string           name = $sformatf("port %0d lane %0d, overrun on a full lane", from, lane);
    xbar_tb_packet   blocking;
    xbar_tb_packet   first_packet;
    xbar_tb_packet   cut_packet;
    xbar_tb_packet   next_packet;
    xbar_tb_packet   credited[$];
    int              ungranted;
    int              credit_before;
    int              returned;
    longint unsigned accepted;
    longint unsigned released;
    int              blocked;

    // Output lane owned and out of credit
    credit_hold[egress][lane] = 1'b1;
    blocking = make_packet(blocker, lane, egress, 160);
    send(blocking);
    blocked = 0;
    for (int waited = 0; waited < 600 && blocked < 10; waited++) begin
      blocked = send_credit[blocker][lane] == 0 ? blocked + 1 : 0;
      @(negedge core_clk);
    end
    if (blocked < 10)
      fail($sformatf("%s: set-up: port %0d still holds %0d flits of credit", name, blocker, send_credit[blocker][lane]));

    // Four flits of ungranted space
    // With the lane empty the tile keeps what the partner does not hold,
    // and a packet of (4 - space) mod 8 flits to an open output leaves four.
    ungranted = LANE_DEPTH - send_credit[from][lane];
    if ((4 - ungranted + CREDIT_FLITS) % CREDIT_FLITS != 0) begin
      xbar_tb_packet filler = make_packet(from, lane, other, (4 - ungranted + CREDIT_FLITS) % CREDIT_FLITS);
      send(filler);
      for (int waited = 0; waited < 200 && !delivered(filler); waited++)
        @(negedge core_clk);
      wait_cycles(30);
    end
    if (send_credit[from][lane] != LANE_DEPTH - 4) begin
      fail($sformatf("%s: set-up: the partner holds %0d flits of credit, expected %0d", name, send_credit[from][lane],
                     LANE_DEPTH - 4));
      credit_hold[egress][lane] = 1'b0;
      return;
    end

    // Held flit returned with the tail
    // The first packet's four reads bring the ungranted space to eight,
    // less the flit that its head holds, so no credit comes back until its
    // tail is accepted.  Without the hold one would come with the reads.
    first_packet = make_packet(from, lane, egress, 40);
    first_packet.pause_at = 39;
    send(first_packet);
    wait_cycles(100);
    if (first_packet.sent != 39 || send_credit[from][lane] != LANE_DEPTH - 4 - 39)
      fail($sformatf("%s: %0d flits of credit with 39 flits of an open packet sent and four read, expected %0d", name,
                     send_credit[from][lane], LANE_DEPTH - 4 - 39));
    first_packet.pause_at = -1;
    wait_cycles(30);
    if (first_packet.sent != 40 || send_credit[from][lane] != LANE_DEPTH - 4 - 40 + CREDIT_FLITS)
      fail($sformatf("%s: %0d flits of credit after the tail of the open packet, expected %0d", name,
                     send_credit[from][lane], LANE_DEPTH - 4 - 40 + CREDIT_FLITS));

    // Lane filled by the second packet
    // Its head finds no ungranted space and nothing more is read, so the
    // 28 flits of credit fill the lane: 36 flits of the first packet and
    // 28 of the second.  Its last flit is held back for the overrun.
    credit_before = send_credit[from][lane];
    cut_packet = make_packet(from, lane, egress, credit_before + 1);
    cut_packet.pause_at = credit_before;
    next_packet = make_packet(from, lane, other, 3);
    send(cut_packet);
    send(next_packet);
    wait_cycles(credit_before + 30);
    if (cut_packet.sent != credit_before || send_credit[from][lane] != 0) begin
      fail($sformatf("%s: set-up: %0d of %0d flits sent and %0d flits of credit left", name, cut_packet.sent,
                     credit_before, send_credit[from][lane]));
      credit_hold[egress][lane] = 1'b0;
      return;
    end

    // Overrun among credited flits
    // The other lanes send for 30 cycles first, so that their credits are
    // coming back when the overrun flit arrives.
    for (int step = 1; step < LANES; step++) begin
      xbar_tb_packet packet = make_packet(from, (lane + step) % LANES, other, 40);
      credited.push_back(packet);
      send(packet);
    end
    wait_cycles(30);
    overrun_driven[from] = 0;
    cut_packet.ignore_credit = 1'b1;
    cut_packet.pause_at = -1;
    for (int waited = 0; waited < 20 && overrun_driven[from] == 0; waited++)
      @(negedge core_clk);
    if (overrun_driven[from] == 0) begin
      fail($sformatf("%s: set-up: the last flit was not sent", name));
      credit_hold[egress][lane] = 1'b0;
      return;
    end
    accepted = overrun_driven[from] + 1;
    if (last_credit[from] + 40 < accepted)
      fail($sformatf("%s: set-up: no credit in the 40 cycles before the overrun", name));

    // No credit while the tail is owed
    // The credited packets free 40 flits on each other lane, so without the
    // owed tail five credits would come back on each.  The credit driven in
    // the cycle after the edge that accepts the overrun flit is allowed,
    // because that edge loads it before the flit leaves the input register.
    foreach (credited[index])
      for (int waited = 0; waited < 400 && !delivered(credited[index]); waited++)
        @(negedge core_clk);
    wait_cycles(40);
    if (last_credit[from] > accepted)
      fail($sformatf("%s: credit returned in cycle %0d with the closing tail owed since the overrun taken at edge %0d",
                     name, last_credit[from], accepted));
    if (send_credit[from][lane] != 0)
      fail($sformatf("%s: the partner holds %0d flits of credit on the full lane", name, send_credit[from][lane]));

    // Output lane freed
    credit_hold[egress][lane] = 1'b0;
    released = cycle;
    returned = credits_returned[from];
    for (int waited = 0; waited < 1500 && !delivered(next_packet); waited++)
      @(negedge core_clk);
    if (credits_returned[from] == returned)
      fail($sformatf("%s: no credit returned in the %0d cycles after the output lane got credit", name,
                     cycle - released));

    check_cut_order(name, cut_packet, next_packet, from, egress, other,
                    $sformatf("the owed closing tail never came out at port %0d lane %0d", egress, lane));
  endtask

  // The next packet comes in the cycle after the overrun, as a head and as
  // a head and tail, and then 2 to 5 cycles after it.  Last comes an
  // overrun on a full lane.
  task automatic test_overrun_order();
    for (int index = 0; index < 6; index++)
      overrun_on_credit(index, index % LANES, (index + 4) % PORTS, (index + 2) % PORTS, index < 2 ? 1 : index,
                        index % 2 == 0 ? 1 : 4);
    drain(3000);
    check_idle_credits();
    overrun_full_lane(6, 2, 1, 4, 3);
    drain(3000);
    check_idle_credits();
  endtask

  // Owed closing tails on the odd lanes of port 0, whose record must stay
  // with the lane that was cut
  task automatic test_owed_tail_lane();
    overrun_full_lane(0, 1, 5, 2, 7);
    drain(3000);
    check_idle_credits();
    overrun_full_lane(0, 3, 4, 6, 1);
    drain(3000);
    check_idle_credits();
  endtask

  // Port 0 error counters past 15
  // Output lane 1 of port 3 is owned by a packet without credit, so lane 1
  // of port 0 fills and the rest of a packet sent without credit overruns.
  task automatic test_overrun_count();
    xbar_tb_packet packet;

    credit_hold[3][1] = 1'b1;
    send(make_packet(5, 1, 3, LANE_DEPTH));
    wait_cycles(LANE_DEPTH + 60);
    packet = make_packet(0, 1, 3, LANE_DEPTH + QUEUE_DEPTH + 40);
    packet.ignore_credit = 1'b1;
    send(packet);
    wait_cycles(LANE_DEPTH + 80);
    credit_hold[3][1] = 1'b0;

    // Every other counter of port 0 past 15
    for (int index = 0; index < 20; index++) begin
      xbar_tb_packet stray = make_packet(0, 2, 6, 3);
      xbar_tb_packet misrouted = make_packet(0, 3, 6, 1);
      xbar_tb_packet corrupt = make_packet(0, 0, 6, 2);
      stray.flits = stray.flits[1:1];
      set_pointer(misrouted, 12, 1'b0);
      corrupt.flits[1][5] ^= 1'b1;
      send(stray);
      send(misrouted);
      send(corrupt);
      send(make_packet(0, LANES + index % (LANE_CODES - LANES), 6, 1));
    end
    wait_cycles(200);
    drain(3000);
    check_idle_credits();

    if (models[0].counters[COUNT_OVERRUN] < 32 || models[0].counters[COUNT_OVERRUN] > 63)
      fail($sformatf("set-up: port 0 took %0d overrun flits, expected 32 to 63", models[0].counters[COUNT_OVERRUN]));
    for (int counter = 0; counter < COUNTERS; counter++)
      if (models[0].counters[counter] < 16)
        fail($sformatf("set-up: counter %0d of port 0 is %0d, expected 16 or more", counter, models[0].counters[counter]));
    check_counters(0, 1'b1);
    for (int counter = 0; counter < COUNTERS; counter++)
      ring_read_counter(0, counter, 0, $sformatf("port 0 counter %0d after its clear", counter));
    ring_done();
  endtask

  // Head held on a lane with eight flits of ungranted space
  // Lane 0 of port from sits behind output lane 0 of egress, which a packet
  // of port blocker owns without credit. The lane is filled to 55 flits with
  // seven flits ungranted and two of credit left. A stray body then frees
  // its flit, which brings the ungranted space to eight, and the head of an
  // open packet follows gap cycles later on the last credit. The next body
  // flit of that packet is sent without credit on the first credit back, and
  // the packet after it, to other, spends the credit. Every flit must keep
  // its entry, so the cut packet is closed and both packets come out whole
  // and in order.
  task automatic head_on_eight(input int from, input int egress, input int other, input int blocker, input int gap);
    string           name = $sformatf("port %0d lane 0, head %0d cycles after a refund", from, gap);
    xbar_tb_packet   blocking;
    xbar_tb_packet   filling;
    xbar_tb_packet   stray;
    xbar_tb_packet   cut_packet;
    xbar_tb_packet   next_packet;
    int              ungranted;
    int              blocked;
    longint unsigned start;

    // Output lane owned and out of credit
    credit_hold[egress][0] = 1'b1;
    blocking = make_packet(blocker, 0, egress, 160);
    send(blocking);
    blocked = 0;
    for (int waited = 0; waited < 600 && blocked < 10; waited++) begin
      blocked = send_credit[blocker][0] == 0 ? blocked + 1 : 0;
      @(negedge core_clk);
    end
    if (blocked < 10)
      fail($sformatf("%s: set-up: port %0d still holds %0d flits of credit", name, blocker, send_credit[blocker][0]));

    // Three flits ungranted with the lane empty
    ungranted = LANE_DEPTH - send_credit[from][0];
    if ((3 - ungranted + CREDIT_FLITS) % CREDIT_FLITS != 0) begin
      xbar_tb_packet filler = make_packet(from, 0, other, (3 - ungranted + CREDIT_FLITS) % CREDIT_FLITS);
      send(filler);
      for (int waited = 0; waited < 200 && !delivered(filler); waited++)
        @(negedge core_clk);
      wait_cycles(30);
    end

    // 59 flits in, four of them read, so seven ungranted and two of credit
    filling = make_packet(from, 0, egress, LANE_DEPTH - 5);
    send(filling);
    wait_cycles(LANE_DEPTH + 40);
    if (filling.sent != LANE_DEPTH - 5 || send_credit[from][0] != 2) begin
      fail($sformatf("%s: set-up: %0d flits sent and %0d flits of credit left, expected %0d and 2", name,
                     filling.sent, send_credit[from][0], LANE_DEPTH - 5));
      credit_hold[egress][0] = 1'b0;
      return;
    end

    // Stray body, then the head of the packet to be cut
    stray = make_packet(from, 0, egress, 3);
    stray.flits = stray.flits[1:1];
    cut_packet = make_packet(from, 0, egress, 20);
    next_packet = make_packet(from, 0, other, 12);
    start = cycle;
    stray.hold_until = start + 3;
    cut_packet.hold_until = start + 3 + gap;
    overrun_gap[from] = 1;
    overrun_lane[from] = 0;
    overrun_cycle[from] = 0;
    send(stray);
    send(cut_packet);
    send(next_packet);
    wait_cycles(gap + 40);
    if (cut_packet.sent == 0)
      fail($sformatf("%s: set-up: the head was not sent", name));

    // Output lane freed
    credit_hold[egress][0] = 1'b0;
    for (int waited = 0; waited < 1500 && !(delivered(next_packet) && delivered(blocking)); waited++)
      @(negedge core_clk);
    if (overrun_cycle[from] == 0)
      fail($sformatf("%s: set-up: no credit came back for the overrun", name));
    overrun_lane[from] = -1;

    check_cut_order(name, cut_packet, next_packet, from, egress, other,
                    $sformatf("the cut packet %h never came out at port %0d lane 0", cut_packet.tag, egress));
  endtask

  // The stray body's refund reaches the count two cycles after the stray.
  // At a gap of 2 the head is framed in the cycle in which the ungranted
  // space reaches eight, and at 3 it is on the link input in that cycle.
  task automatic test_head_hold();
    head_on_eight(0, 4, 6, 5, 2);
    drain(3000);
    check_idle_credits();
    head_on_eight(0, 4, 6, 5, 3);
    drain(3000);
    check_idle_credits();
  endtask

  // One output lane whose partner grants space flits of credit at link-up,
  // before any flit is sent.  A packet must then go out on the lane, and a
  // long packet after it keeps the lane sending.  rate gives the flits out
  // in percent of the cycles while the long packet streams.
  task automatic wide_grant(input int egress, input int lane, input int space, output int rate);
    string           name = $sformatf("port %0d lane %0d with %0d flits of credit", egress, lane, space);
    xbar_tb_packet   packet;
    xbar_tb_packet   stream;
    longint unsigned start;

    // Link-up with the whole space granted
    receive_space[egress][lane] = space;
    partner_in_reset[egress] = 1'b1;
    wait_cycles(10);
    partner_in_reset[egress] = 1'b0;
    for (int waited = 0; waited < 100 && !link_up[egress]; waited++)
      @(negedge core_clk);
    wait_cycles((space + (LANES - 1) * LANE_DEPTH) / CREDIT_FLITS + 10);
    every_egress_sure();

    packet = make_packet(6, lane, egress, 4);
    send(packet);
    for (int waited = 0; waited < 100 && !delivered(packet); waited++)
      @(negedge core_clk);
    if (!delivered(packet))
      fail($sformatf("%s: a packet of 4 flits was not sent within 100 cycles", name));

    stream = make_packet(7, lane, egress, 400);
    send(stream);
    wait_cycles(50);
    start = flits_out[egress];
    wait_cycles(200);
    rate = int'((flits_out[egress] - start) * 100 / 200);
    $display("%s: %0d%% out", name, rate);
    for (int waited = 0; waited < 600 && !delivered(stream); waited++)
      @(negedge core_clk);
    if (!delivered(stream))
      fail($sformatf("%s: a packet of 400 flits did not come out within 850 cycles", name));
  endtask

  // Partners that grant 512 flits or more on one lane.  Each case has an
  // output port of its own, and the first, with a partner of 64 flits, sets
  // the rate that the others must reach.
  task automatic test_wide_credit();
    int grants[4] = '{LANE_DEPTH, 512, 520, 1024};
    int rate[4];

    foreach (grants[index]) begin
      wide_grant(7 - index, index % LANES, grants[index], rate[index]);
      if (rate[index] < rate[0] - 5)
        fail($sformatf("port %0d lane %0d with %0d flits of credit: %0d%% out, against %0d%% with %0d flits",
                       7 - index, index % LANES, grants[index], rate[index], rate[0], grants[0]));
    end

    for (int index = 0; index < 4; index++) begin
      receive_space[7 - index][index % LANES] = LANE_DEPTH;
      partner_in_reset[7 - index] = 1'b1;
    end
    wait_cycles(10);
    for (int index = 0; index < 4; index++)
      partner_in_reset[7 - index] = 1'b0;
    wait_links_up();
    every_egress_sure();
    drain(2000);
    check_idle_credits();
  endtask

  // A ring read whose value the caller judges
  task automatic ring_value(input int node, input int address, output logic [15:0] value);
    ring_request(node, address, 1'b0, 16'h0000, 1'b0, 2'b00, 16'h0000, "read");
    ring_done();
    value = ring_last.frame[15:0];
    if (!ring_last.answered || ring_last.frame[29:28] != 2'b00)
      fail($sformatf("ring: node %0d register %02h read %s", node, address,
                     ring_last.answered ? $sformatf("answered %h", ring_last.frame[31:16]) : "not answered"));
  endtask

  // A write of CONTROL = 0, or a clear of LANE_ERRORS, cut by a short core
  // reset.  The node takes the header at ring edge r0 and the data beat at
  // r1, and core_rst_n is low for width ns up to rise ns after r1.  The
  // write must be answered 00 and performed, or answered 01 and leave every
  // register as the reset left it.  Lane errors start once the link is back,
  // so that a clear performed after the reset shows.
  task automatic reset_cut_write(input int port, input bit clear, input real width, input real rise);
    string       name = "CONTROL write 0";
    logic [7:0]  address = clear ? 8'h06 : 8'h01;
    logic [1:0]  status;
    logic [15:0] value;
    logic [15:0] wanted;
    logic        link_ready;

    if (clear)
      name = "LANE_ERRORS clear";
    name = $sformatf("port %0d %s with core_rst_n low for %0.3f ns, rising at %0.3f ns from its data beat", port, name,
                     width, rise);
    ring_done();
    ring_request(port, address, 1'b1, clear ? 16'hFFFF : 16'h0000, 1'b0, 2'b00, 16'h0000, name);
    // The ring stop and nodes 0 to port each register the header once, so
    // the node takes it port + 2 ring edges after it is driven.
    wait (ring_in_valid === 1'b1 && ring_in_data === {2'b01, 2'b00, 4'(port), address});
    repeat (port + 2)
      @(posedge ring_clk);
    #(RING_PERIOD_NS + rise - width);
    expect_none();
    u_row_east.forget_last();
    u_row_west.forget_last();
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    for (int other = 0; other < PORTS; other++) begin
      models[other].core_reset();
      credit_order_sure[other] = 1'b1;
    end
    if (clear)
      for (int index = 0; index < 30; index++)
        send(make_packet(port, LANE_CODES - 1, (port + 1) % PORTS, 1));

    // Done, or refused with no effect
    ring_done();
    status = ring_last.frame[29:28];
    if (!ring_last.answered) begin
      fail($sformatf("%s: no answer", name));
      status = 2'b11;
    end else if (ring_last.frame !== {2'b11, status, 4'(port), address, 16'h0000} || status[1]) begin
      fail($sformatf("%s: answered %h %h", name, ring_last.frame[31:16], ring_last.frame[15:0]));
      status = 2'b11;
    end

    // Registers afterwards
    if (clear) begin
      for (int waited = 0; waited < 300 && send_queue[port][LANE_CODES - 1].size() != 0; waited++)
        @(negedge core_clk);
      wait_cycles(10);
      wanted = 16'(models[port].counters[COUNT_LANE]);
    end else begin
      wanted = status == 2'b00 ? 16'h0000 : 16'h0001;
      link_ready = ready[port];
    end
    ring_value(port, address, value);
    if (clear && status == 2'b01 && value !== wanted)
      fail($sformatf("%s: answered with status 01, and LANE_ERRORS reads %0d afterwards, expected %0d", name, value,
                     wanted));
    if (clear && status == 2'b00 && value > wanted)
      fail($sformatf("%s: answered with status 00, and LANE_ERRORS reads %0d afterwards, expected at most %0d", name,
                     value, wanted));
    if (!clear && status != 2'b11 && (value !== wanted || link_ready !== status[0]))
      fail($sformatf("%s: answered with status %b, and afterwards CONTROL reads %0d and link_ready is %b", name,
                     status, value, link_ready));
    if (value == 16'h0000 && !clear)
      ring_check(port, 8'h01, 1'b1, 16'h0001, 2'b00, 16'h0001, "CONTROL write 1 after a cut write");
  endtask

  // Pulses of 20 ps to five core cycles, each placed twice.  The early one
  // ends 0.6 ns ahead of the data beat, or starts just after the header
  // where it is too long for that, and the late one starts just ahead of the
  // data beat, or ends 1.6 ns after it.  Every pulse ends early enough for
  // the core domain to leave reset before the next ring edge.
  task automatic test_reset_access();
    real widths[6] = '{0.02, 0.444, 0.889, 1.778, 2.667, 4.444};

    foreach (widths[index]) begin
      real width = widths[index];
      real early = width + 0.6 > RING_PERIOD_NS - 0.1 ? width + 0.1 - RING_PERIOD_NS : -0.6;
      real late  = width - 0.05 < 1.6 ? width - 0.05 : 1.6;
      reset_cut_write(2, 1'b0, width, early);
      reset_cut_write(2, 1'b1, width, early);
      reset_cut_write(2, 1'b0, width, late);
      reset_cut_write(2, 1'b1, width, late);
    end
    wait_links_up();
    check_idle_credits();
  endtask

  // Exact credit return around heads on the link
  // Every output lane is held without credit and each input lane keeps a
  // packet of QUEUE_DEPTH flits in its prefetch, so no flit is read out of a
  // lane buffer and the ungranted space of a lane changes only by credits
  // and heads. Each round drops every link and drives heads without tail
  // during the credit burst that follows, each on a lane chosen so that the
  // credit picked while the head is on the link makes a pick not yet seen.
  localparam int PICKS      = LANES * LANES * LANES;
  localparam int POOR_FLITS = 36;

  int              pick_space    [PORTS][LANES];
  int              pick_stored   [PORTS][LANES];
  bit              pick_open     [PORTS][LANES];
  longint unsigned pick_opened   [PORTS][LANES];
  int              pick_last     [PORTS];
  bit              pick_active   [PORTS];
  longint unsigned pick_up       [PORTS];
  int              pick_quiet    [PORTS];
  int              pick_head     [PORTS];
  longint unsigned pick_head_at  [PORTS];
  bit              pick_steered;
  // Picks made with a head on the link, by head lane, last lane and step
  bit              pick_seen     [PORTS][LANES][LANES][LANES + 1];

  function automatic string credit_text(input int lane);
    return lane < 0 ? "none" : $sformatf("lane %0d", lane);
  endfunction

  // Lane of the credit driven in cycle now after a credit on last, with a
  // further head on lane head in the cycle before, or -1 for none
  function automatic int credit_wanted(input int port, input longint unsigned now, input int last, input int head,
                                       output int step);
    if (!pick_active[port] || now < pick_up[port] + 2) begin
      step = 0;
      return -1;
    end
    for (step = 1; step <= LANES; step++) begin
      int lane  = (last + step) % LANES;
      int space = pick_space[port][lane];
      if (pick_open[port][lane] && pick_opened[port][lane] < now)
        space--;
      if (lane == head)
        space--;
      if (space >= CREDIT_FLITS)
        return lane;
    end
    step = 0;
    return -1;
  endfunction

  // Each open packet gets its closing tail at the drop
  function automatic void credit_link_down(input int port);
    pick_active[port] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick_open[port][lane])
        pick_stored[port][lane]++;
      pick_open[port][lane]  = 1'b0;
      pick_space[port][lane] = LANE_DEPTH - pick_stored[port][lane];
    end
  endfunction

  // Credit and flit of this cycle against the model
  function automatic void credit_step(input int port);
    int seen = rx_credit_valid[port] === 1'b1 ? int'(rx_credit_lane[port]) : -1;
    int wanted;
    int step;

    if (pick_active[port] && !link_up[port])
      credit_link_down(port);
    if (!pick_active[port] && link_up[port]) begin
      pick_active[port] = 1'b1;
      pick_up[port]     = link_up_cycle[port];
      pick_quiet[port]  = 0;
    end
    if (!pick_active[port])
      return;

    // The lane before the first credit of a block is not known
    if (pick_last[port] < 0 && seen >= 0 && seen < LANES)
      pick_last[port] = (seen + LANES - 1) % LANES;
    wanted = credit_wanted(port, cycle, pick_last[port] < 0 ? 0 : pick_last[port], -1, step);
    if (wanted >= 0 && pick_head[port] >= 0 && pick_head_at[port] + 1 == cycle)
      pick_seen[port][pick_head[port]][pick_last[port]][step] = 1'b1;
    if (seen != wanted)
      fail($sformatf("credit order: port %0d cycle %0d after link-up: credit on %s, expected on %s after lane %0d",
                     port, cycle - pick_up[port], credit_text(seen), credit_text(wanted), pick_last[port]));
    pick_quiet[port] = wanted < 0 ? pick_quiet[port] + 1 : 0;
    if (seen >= 0 && seen < LANES) begin
      pick_space[port][seen] -= CREDIT_FLITS;
      pick_last[port] = seen;
    end

    // Flit driven in this cycle
    if (rx_valid[port] === 1'b1 && lane_of(rx_flit[port]) < LANES) begin
      int lane = lane_of(rx_flit[port]);
      if (overrun_driven[port] == cycle)
        fail($sformatf("credit order: set-up: port %0d sent on lane %0d without credit", port, lane));
      pick_stored[port][lane]++;
      if (is_head(rx_flit[port]) && !is_tail(rx_flit[port])) begin
        if (pick_open[port][lane])
          fail($sformatf("credit order: set-up: port %0d sent a head inside a packet on lane %0d", port, lane));
        pick_open[port][lane]   = 1'b1;
        pick_opened[port][lane] = cycle;
        pick_head[port]         = lane;
        pick_head_at[port]      = cycle;
      end else if (is_tail(rx_flit[port]) && !is_head(rx_flit[port])) begin
        pick_open[port][lane] = 1'b0;
      end
    end
  endfunction

  // Head for the next cycle on the lane whose pick has not been seen, the
  // latest step first
  function automatic void choose_head(input int port);
    int next;
    int step;
    int best      = -1;
    int best_step = 0;

    if (!pick_active[port] || !pick_steered)
      return;
    for (int lane = 0; lane < LANES; lane++)
      if (send_queue[port][lane].size() != 0)
        return;

    // The credit of the next cycle is already picked
    next = credit_wanted(port, cycle + 1, pick_last[port] < 0 ? 0 : pick_last[port], -1, step);
    if (next < 0)
      return;
    pick_space[port][next] -= CREDIT_FLITS;
    for (int lane = 0; lane < LANES; lane++) begin
      int credit = send_credit[port][lane];
      if (rx_credit_valid[port] === 1'b1 && int'(rx_credit_lane[port]) == lane)
        credit += CREDIT_FLITS;
      if (!pick_open[port][lane] && credit > 0 && pick_space[port][lane] >= 1
          && credit_wanted(port, cycle + 2, next, lane, step) >= 0 && !pick_seen[port][lane][next][step]
          && step > best_step) begin
        best      = lane;
        best_step = step;
      end
    end
    pick_space[port][next] += CREDIT_FLITS;

    if (best >= 0) begin
      xbar_tb_packet head = make_packet(port, best, (port + 1 + best) % PORTS, 2);
      head.flits      = head.flits[0:0];
      head.hold_until = cycle + 1;
      send(head);
    end
  endfunction

  // Read after the partners have driven the cycle
  task automatic credit_cycle();
    @(negedge core_clk);
    #0.05;
    for (int port = 0; port < PORTS; port++) begin
      credit_step(port);
      choose_head(port);
    end
  endtask

  function automatic bit credit_quiet(input int cycles);
    for (int port = 0; port < PORTS; port++)
      if (!pick_active[port] || pick_quiet[port] < cycles)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every partner drops its link for down cycles. At 3 the tile's ready
  // rises last, at LINK_HOLD_CYCLES + 3 the partner's.
  task automatic credit_round(input int down, input bit steered);
    pick_steered = 1'b0;
    for (int port = 0; port < PORTS; port++)
      partner_in_reset[port] = 1'b1;
    repeat (down)
      credit_cycle();
    for (int port = 0; port < PORTS; port++)
      partner_in_reset[port] = 1'b0;

    pick_steered = steered;
    for (int waited = 0; waited < 200 && !credit_quiet(4); waited++)
      credit_cycle();
    pick_steered = 1'b0;
    if (!credit_quiet(4))
      fail("credit order: set-up: a credit burst did not end within 200 cycles");
    for (int waited = 0; waited < 20 && queued_packets() != 0; waited++)
      credit_cycle();
    repeat (4)
      credit_cycle();
  endtask

  // Blocked outputs and full prefetches, then the lanes not in rich filled
  // to POOR_FLITS, so that the rich lanes take the last credits of a burst
  // alone
  task automatic credit_block(input logic [LANES-1:0] rich);
    for (int port = 0; port < PORTS; port++) begin
      pick_last[port] = -1;
      for (int lane = 0; lane < LANE_CODES; lane++)
        credit_hold[port][lane] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        pick_stored[port][lane] = 0;
        pick_open[port][lane]   = 1'b0;
      end
      credit_link_down(port);
    end
    credit_round(LINK_HOLD_CYCLES + 3, 1'b0);

    for (int port = 0; port < PORTS; port++)
      for (int lane = 0; lane < LANES; lane++) begin
        send(make_packet(port, lane, (port + 1 + lane) % PORTS, QUEUE_DEPTH));
        if (!rich[lane])
          send(make_packet(port, lane, (port + 1 + lane) % PORTS, POOR_FLITS));
      end
    for (int waited = 0; waited < 200 && queued_packets() != 0; waited++)
      credit_cycle();
    if (queued_packets() != 0)
      fail("credit order: set-up: the lanes did not fill within 200 cycles");
    repeat (20)
      credit_cycle();

    // The blocking packets were read into the prefetch
    for (int port = 0; port < PORTS; port++)
      for (int lane = 0; lane < LANES; lane++)
        pick_stored[port][lane] -= QUEUE_DEPTH;
  endtask

  // The last drop closes the open packets, which then leave with the rest
  task automatic credit_release();
    credit_round(LINK_HOLD_CYCLES + 3, 1'b0);
    for (int port = 0; port < PORTS; port++)
      for (int lane = 0; lane < LANE_CODES; lane++)
        credit_hold[port][lane] = 1'b0;
    wait_cycles(GRANT_CYCLES + 10);
    every_egress_sure();

    // The tile keeps every packet through the drops, so each must come out
    for (int ingress = 0; ingress < PORTS; ingress++)
      for (int egress = 0; egress < PORTS; egress++)
        for (int lane = 0; lane < LANE_CODES; lane++)
          foreach (expected[ingress][egress][lane][index])
            expected[ingress][egress][lane][index].optional = 1'b0;
    drain(3000);
  endtask

  // Rich sets: two lanes for steps 1 to 3, one lane for step 4. The first
  // block spends heads on steps that later blocks also make, so its set is
  // run again at the end.
  task automatic test_credit_order();
    logic [LANES-1:0] rich[11] = '{4'b0011, 4'b0110, 4'b1100, 4'b1001, 4'b0101, 4'b1010,
                                   4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011};

    for (int port = 0; port < PORTS; port++) begin
      pick_head[port]   = -1;
      pick_active[port] = 1'b0;
      for (int head = 0; head < LANES; head++)
        for (int last = 0; last < LANES; last++)
          for (int step = 0; step <= LANES; step++)
            pick_seen[port][head][last][step] = 1'b0;
    end

    foreach (rich[block]) begin
      credit_block(rich[block]);
      for (int round = 0; round < 3; round++)
        credit_round(round == 1 ? 3 : LINK_HOLD_CYCLES + 3, 1'b1);
      credit_release();
    end
    check_idle_credits();
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 1'b0);
    ring_done();

    for (int port = 0; port < PORTS; port++) begin
      int seen = 0;
      for (int head = 0; head < LANES; head++)
        for (int last = 0; last < LANES; last++)
          for (int step = 1; step <= LANES; step++)
            seen += pick_seen[port][head][last][step];
      if (seen != PICKS)
        fail($sformatf("credit order: set-up: port %0d made %0d of the %0d picks with a head on the link", port,
                       seen, PICKS));
    end
  endtask

  // Lane port mod 4 of every port fills to its last entry inside a packet
  // for output lane port mod 4 of the next port, which gets no credit.
  // Every link then drops, so that each port owes a closing tail that has
  // no free entry, and no port may grant on any lane until its lane drains.
  task automatic test_owed_tail_drop();
    xbar_tb_packet   first_packet [PORTS];
    xbar_tb_packet   full_packet  [PORTS];
    int              returned     [PORTS];
    longint unsigned dropped;

    // Blocked output lanes start from no credit
    for (int port = 0; port < PORTS; port++) begin
      credit_hold[(port + 1) % PORTS][port % LANES] = 1'b1;
      partner_in_reset[port] = 1'b1;
    end
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      partner_in_reset[port] = 1'b0;
    wait_links_up();
    every_egress_sure();
    for (int port = 0; port < PORTS; port++)
      expect_full_credit(port, 0);

    // Four flits of ungranted space on each lane
    for (int port = 0; port < PORTS; port++)
      send(make_packet(port, port % LANES, (port + 2) % PORTS, 4));
    wait_cycles(40);

    // First packet, blocked with its tail in
    // Its four reads bring the ungranted space to eight, and the credit
    // comes with the tail, which gives back the flit held by the head.
    for (int port = 0; port < PORTS; port++) begin
      first_packet[port] = make_packet(port, port % LANES, (port + 1) % PORTS, 40);
      send(first_packet[port]);
    end
    wait_cycles(80);
    for (int port = 0; port < PORTS; port++)
      if (first_packet[port].sent != 40 || send_credit[port][port % LANES] != LANE_DEPTH - 4 - 40 + CREDIT_FLITS)
        fail($sformatf("owed tail: set-up: port %0d lane %0d holds %0d flits of credit after the blocked packet, expected %0d",
                       port, port % LANES, send_credit[port][port % LANES], LANE_DEPTH - 4 - 40 + CREDIT_FLITS));

    // Second packet fills the lane
    // Its head finds no ungranted space to hold, so 36 flits of the first
    // packet and 28 of the second take all 64 entries.
    for (int port = 0; port < PORTS; port++) begin
      full_packet[port] = make_packet(port, port % LANES, (port + 1) % PORTS, 40);
      send(full_packet[port]);
    end
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++)
      if (full_packet[port].sent != 28 || send_credit[port][port % LANES] != 0)
        fail($sformatf("owed tail: set-up: port %0d lane %0d sent %0d flits of the second packet with %0d flits of credit left, expected 28 and 0",
                       port, port % LANES, full_packet[port].sent, send_credit[port][port % LANES]));

    // Every link drops with the lanes full
    for (int port = 0; port < PORTS; port++) begin
      returned[port] = credits_returned[port];
      partner_in_reset[port] = 1'b1;
    end
    dropped = cycle;
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      partner_in_reset[port] = 1'b0;
    wait_links_up();
    every_egress_sure();
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++) begin
      if (!link_up[port])
        fail($sformatf("owed tail: port %0d: link not up again after the drop", port));
      if (credits_returned[port] != returned[port])
        fail($sformatf("owed tail: port %0d returned %0d credits, the last in cycle %0d, after the drop in cycle %0d with a closing tail owed on lane %0d",
                       port, credits_returned[port] - returned[port], last_credit[port], dropped, port % LANES));
    end

    // Lanes drain and the space comes back
    // The drop made every packet in the tile optional to the scoreboard,
    // so both packets of each lane are awaited here.
    for (int port = 0; port < PORTS; port++)
      credit_hold[(port + 1) % PORTS][port % LANES] = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      for (int waited = 0; waited < 1500 && !(delivered(first_packet[port]) && delivered(full_packet[port])); waited++)
        @(negedge core_clk);
      if (!delivered(first_packet[port]) || !delivered(full_packet[port]))
        fail($sformatf("owed tail: port %0d lane %0d: the blocked packet or the closing tail of the cut one never came out at port %0d",
                       port, port % LANES, (port + 1) % PORTS));
    end
    wait_cycles(GRANT_CYCLES + 20);
    for (int port = 0; port < PORTS; port++)
      if (credits_returned[port] == returned[port])
        fail($sformatf("owed tail: port %0d returned no credit after its lane drained", port));
    check_idle_credits();
    drain(3000);
  endtask

  // Each port clears one counter, then takes four events of it.  The
  // counter must count them from 0, on every port.
  task automatic test_count_after_clear();
    int    counter_of[4] = '{COUNT_CRC, COUNT_FRAME, COUNT_ROUTE, COUNT_LANE};
    string names[COUNTERS] = '{"CRC_ERRORS", "FRAME_ERRORS", "ROUTE_ERRORS", "OVERRUN_ERRORS", "LANE_ERRORS"};

    // Clears
    for (int port = 0; port < PORTS; port++) begin
      int counter = counter_of[port % 4];
      ring_check(port, 2 + counter, 1'b1, 16'h5A5A, 2'b00, 16'h0000, "counter clear");
      models[port].clear_counter(counter);
    end
    ring_done();

    // Events
    for (int index = 0; index < 4; index++)
      for (int port = 0; port < PORTS; port++) begin
        xbar_tb_packet packet;
        case (counter_of[port % 4])
          COUNT_CRC: begin
            packet = make_packet(port, index, (port + 3) % PORTS, 2);
            packet.flits[1][5] ^= 1'b1;
          end
          COUNT_FRAME: begin
            packet = make_packet(port, index, (port + 3) % PORTS, 3);
            packet.flits = packet.flits[1:1];
          end
          COUNT_ROUTE: begin
            packet = make_packet(port, index, (port + 3) % PORTS, 1);
            set_pointer(packet, 12, 1'b0);
          end
          default:
            packet = make_packet(port, LANES + index, (port + 3) % PORTS, 1);
        endcase
        send(packet);
      end
    drain(3000);
    check_idle_credits();

    for (int port = 0; port < PORTS; port++) begin
      int counter = counter_of[port % 4];
      if (models[port].counters[counter] != 4)
        fail($sformatf("count after clear: set-up: the model of port %0d counts %0d %s, expected 4", port,
                       models[port].counters[counter], names[counter]));
      ring_read_counter(port, counter, int'(models[port].counters[counter]),
                        $sformatf("port %0d %s after its clear", port, names[counter]));
    end
    ring_done();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_name = "workload";

  // A +test= of several names, separated by commas, runs them in turn
  task automatic run_test(input string name);
    errors_before = errors;
    case (name)
      "workload":          test_workload();
      "permutation":       test_permutation();
      "rowbus":            test_rowbus();
      "core_reset":        test_core_reset();
      "ring_reset":        test_ring_reset();
      "errors":            test_errors();
      "route":             test_route();
      "ring":              test_ring();
      "lanes":             test_lanes();
      "partner":           test_partner();
      "closing":           test_closing();
      "overrun_order":     test_overrun_order();
      "wide_credit":       test_wide_credit();
      "reset_access":      test_reset_access();
      "owed_tail_lane":    test_owed_tail_lane();
      "overrun_count":     test_overrun_count();
      "head_hold":         test_head_hold();
      "credit_order":      test_credit_order();
      "owed_tail_drop":    test_owed_tail_drop();
      "count_after_clear": test_count_after_clear();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    if (errors == 0 && !$test$plusargs("test="))
      fail("no +test= given");
    $display("%0d packets delivered, %0d lost by design, %0d errors", delivered_packets, lost_packets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    int seed;
    int limit_us;
    int first;

    seed     = 1;
    limit_us = 60;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    trace = $test$plusargs("trace");
    seed_random(seed);
    reset_controls();
    for (int port = 0; port < PORTS; port++)
      models[port] = new(port);

    // Both domains in reset; outputs are judged once the reset has acted
    row_accept_from = '1;
    wait_cycles(4);
    for (int port = 0; port < PORTS; port++) begin
      partner_in_reset[port] = 1'b0;
      junk_while_down[port]  = 1'b1;
    end
    wait_cycles(12);
    armed = 1'b1;
    core_in_reset = 1'b1;
    u_ring.watching = 1'b1;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none
    u_ring.release_ring(4, RING_STOP_NODE, 8'h00, 2'b00, RING_STOP_ID);
    release_core(1'b1);
    wait_links_up();
    for (int port = 0; port < PORTS; port++)
      expect_full_credit(port, 1);

    first = 0;
    for (int position = 0; position <= test_name.len(); position++)
      if (position == test_name.len() || test_name[position] == ",") begin
        run_test(test_name.substr(first, position - 1));
        first = position + 1;
      end
    ring_done();
    if (faulty("hang"))
      wait (errors > 1000);
    finish_run();
  end

endmodule
