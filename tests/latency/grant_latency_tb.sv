// ----------------------------------------------------------------------------
// grant_latency_tb.sv
// Allocator grant to farthest link output latency
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module grant_latency_tb;

  import xbar_ref_pkg::*;
  import xbar_tb_pkg::*;


  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 0.8889;
  logic core_clk       = 1'b0;
  logic ring_clk       = 1'b0;
  logic core_rst_n     = 1'b0;
  logic ring_rst_n     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8889;
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  always #2.0 ring_clk = ~ring_clk;

  always @(posedge core_clk)
    cycle++;

  // ==========================================================================
  // Tile and link partners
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
  logic         row_eb_out_valid;
  logic [127:0] row_eb_out_data;
  logic         row_wb_out_valid;
  logic [127:0] row_wb_out_data;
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
    .row_eb_in_valid  (1'b0),
    .row_eb_in_data   (128'd0),
    .row_eb_out_valid (row_eb_out_valid),
    .row_eb_out_data  (row_eb_out_data),
    .row_wb_in_valid  (1'b0),
    .row_wb_in_data   (128'd0),
    .row_wb_out_valid (row_wb_out_valid),
    .row_wb_out_data  (row_wb_out_data),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'd0),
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

  // ==========================================================================
  // Grant and output edges
  // ==========================================================================

  // The grant is taken from the xb_grant_* pins of the input partition,
  // which the allocator's grant register drives with no logic between, so
  // the pins show edge G.  The partition is a hardened block, so these
  // pins keep their names in the routed netlists as in the RTL.  The tile
  // bench cannot measure this latency, because the grant has no tile port
  // and the bench sees only the tile ports, where a flit's time from
  // link_rx to link_tx also holds its buffering, announcement and wait
  // for allocation.
  logic       grant_valid [PORTS];
  logic [2:0] grant_lane  [PORTS];

`define GRANT(P) \
  assign grant_valid[P] = dut.u_port``P``.xb_grant_valid; \
  assign grant_lane[P]  = dut.u_port``P``.xb_grant_lane;

  `GRANT(0)
  `GRANT(1)
  `GRANT(2)
  `GRANT(3)
  `GRANT(4)
  `GRANT(5)
  `GRANT(6)
  `GRANT(7)

`undef GRANT

  int              watched_input  = -1;
  int              watched_output = -1;
  int              watched_lane   = -1;
  longint unsigned grant_cycle    = 0;
  longint unsigned output_cycle   = 0;

  always @(negedge core_clk) begin
    if (watched_lane >= 0 && grant_cycle == 0 && grant_valid[watched_input] === 1'b1
        && int'(grant_lane[watched_input]) == watched_lane)
      grant_cycle = cycle;
    if (grant_cycle != 0 && output_cycle == 0 && tx_valid[watched_output] === 1'b1)
      output_cycle = cycle;
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // Corner partitions, each to the one diagonally across the spine
  localparam int PAIRS = 4;
  localparam int INPUTS  [PAIRS] = '{0, 3, 4, 7};
  localparam int OUTPUTS [PAIRS] = '{7, 4, 3, 0};

  initial begin
    int worst = 0;
    int limit_cycles = 6;

    void'($value$plusargs("limit_cycles=%d", limit_cycles));
    reset_controls();
    for (int port = 0; port < PORTS; port++) begin
      models[port] = new(port);
      partner_in_reset[port] = 1'b0;
    end
    repeat (16) @(negedge core_clk);
    armed = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (LANES * CREDIT_FLITS + 40) @(negedge core_clk);

    // One packet at a time, on each lane of each pair
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int latency;
        grant_cycle    = 0;
        output_cycle   = 0;
        watched_input  = INPUTS[pair];
        watched_output = OUTPUTS[pair];
        watched_lane   = lane;
        send(make_packet(INPUTS[pair], lane, OUTPUTS[pair], 3));
        repeat (60) @(negedge core_clk);
        if (grant_cycle == 0 || output_cycle == 0) begin
          fail($sformatf("port %0d to %0d, lane %0d: no grant or no output seen", INPUTS[pair], OUTPUTS[pair],
                         lane));
          continue;
        end
        latency = int'(output_cycle - grant_cycle);
        $display("port %0d to %0d, lane %0d: grant at cycle %0d, link_tx at cycle %0d, %0d cycles", INPUTS[pair],
                 OUTPUTS[pair], lane, grant_cycle, output_cycle, latency);
        if (latency > worst)
          worst = latency;
      end
    end
    if (pending_required() != 0)
      fail("a packet did not reach its output");

    $display("FIGURE grant_latency_cycles %0d", worst);
    if (worst > limit_cycles)
      fail($sformatf("grant to farthest output takes %0d cycles, above %0d", worst, limit_cycles));
    $display("%s", errors == 0 ? "LATENCY PASS" : "LATENCY FAIL");
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $display("LATENCY FAIL");
    $finish;
  end

endmodule
