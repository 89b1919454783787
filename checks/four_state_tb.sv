// ----------------------------------------------------------------------------
// four_state_tb.sv
// Control outputs known after each reset order
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// One design under reset
// ----------------------------------------------------------------------------

// The tile, or with PARTITION the partition alone, with idle inputs.  The
// resets are asserted together, released one at a time in the given order,
// then each pulsed alone.  Control outputs are sampled at every falling
// edge of core_clk from three edges of both clocks after the first
// assertion, and must never be unknown from then on.
module reset_order #(parameter bit CORE_FIRST = 1'b1) (
  input logic core_clk,
  input logic ring_clk
);

  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic checking   = 1'b0;
  logic done       = 1'b0;
  int   samples    = 0;
  int   unknown    = 0;
  wire  [63:0] control;

`ifdef PARTITION
  xbar_port dut (
    .core_clk            (core_clk),
    .ring_clk            (ring_clk),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .port_id             (3'd1),
    .scan_en             (1'b0),
    .scan_in             (4'b0),
    .scan_out            (),
    .link_rx_valid       (1'b0),
    .link_rx_flit        (256'b0),
    .link_rx_credit_valid(control[0]),
    .link_rx_credit_lane (control[3:1]),
    .link_tx_valid       (control[4]),
    .link_tx_flit        (),
    .link_tx_credit_valid(1'b0),
    .link_tx_credit_lane (3'b0),
    .link_ready          (control[5]),
    .link_peer_ready     (1'b1),
    .xb_ann_valid        (control[6]),
    .xb_ann_lane         (),
    .xb_ann_egress       (),
    .xb_ann_type         (),
    .xb_grant_valid      (1'b0),
    .xb_grant_lane       (3'b0),
    .xb_flit_valid       (control[7]),
    .xb_flit             (),
    .xb_out_valid        (1'b0),
    .xb_out_flit         (256'b0),
    .xb_credit_valid     (control[8]),
    .xb_credit_lane      (control[11:9]),
    .xb_link_up          (control[12]),
    .row_outer_in_valid  (1'b0),
    .row_outer_in_data   (128'b0),
    .row_inner_out_valid (control[13]),
    .row_inner_out_data  (),
    .row_inner_in_valid  (1'b0),
    .row_inner_in_data   (128'b0),
    .row_outer_out_valid (control[14]),
    .row_outer_out_data  (),
    .ring_in_valid       (1'b0),
    .ring_in_data        (16'b0),
    .ring_out_valid      (control[15]),
    .ring_out_data       ()
  );
  assign control[63:16] = '0;
  localparam string NAMES = "link_rx_credit_valid link_rx_credit_lane[3] link_tx_valid link_ready xb_ann_valid xb_flit_valid xb_credit_valid xb_credit_lane[3] xb_link_up row_inner_out_valid row_outer_out_valid ring_out_valid";
`else
`define LINK(p) \
    .link``p``_rx_valid       (1'b0), \
    .link``p``_rx_flit        (256'b0), \
    .link``p``_rx_credit_valid(control[6*p]), \
    .link``p``_rx_credit_lane (control[6*p+3:6*p+1]), \
    .link``p``_tx_valid       (control[6*p+4]), \
    .link``p``_tx_flit        (), \
    .link``p``_tx_credit_valid(1'b0), \
    .link``p``_tx_credit_lane (3'b0), \
    .link``p``_ready          (control[6*p+5]), \
    .link``p``_peer_ready     (1'b1),
  bannock_xbar dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (36'b0),
    .scan_out        (),
    `LINK(0) `LINK(1) `LINK(2) `LINK(3) `LINK(4) `LINK(5) `LINK(6) `LINK(7)
    .row_eb_in_valid (1'b0),
    .row_eb_in_data  (128'b0),
    .row_eb_out_valid(control[48]),
    .row_eb_out_data (),
    .row_wb_in_valid (1'b0),
    .row_wb_in_data  (128'b0),
    .row_wb_out_valid(control[49]),
    .row_wb_out_data (),
    .ring_in_valid   (1'b0),
    .ring_in_data    (16'b0),
    .ring_out_valid  (control[50]),
    .ring_out_data   ()
  );
`undef LINK
  assign control[63:51] = '0;
  localparam string NAMES = "per port P at bits 6P+5..6P: ready tx_valid rx_credit_lane[3] rx_credit_valid; 48 row_eb_out_valid, 49 row_wb_out_valid, 50 ring_out_valid";
`endif

  // Reset sequence
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Both resets fall ahead of the first clock edge, so that the reset
  // synchronizers see an edge and assert at once.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      core_cycles(3);
      ring_cycles(3);
    join
    checking = 1'b1;
    core_cycles(20);
    if (CORE_FIRST) core_rst_n = 1'b1;
    else            ring_rst_n = 1'b1;
    core_cycles(100);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_cycles(300);

    // Each reset alone
    core_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(100);
    ring_rst_n = 1'b0;
    ring_cycles(5);
    ring_rst_n = 1'b1;
    core_cycles(100);
    done = 1'b1;
  end

  // Sampling
  always @(negedge core_clk) begin
    if (checking && !done) begin
      samples++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 5)
          $display("%s first: control outputs %b unknown at %0t (%s)",
                   CORE_FIRST ? "core" : "ring", control, $time, NAMES);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Both orders side by side
// ----------------------------------------------------------------------------

module four_state_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4445 core_clk = ~core_clk;
  always #2.0    ring_clk = ~ring_clk;

  reset_order #(.CORE_FIRST(1'b1)) core_first (.core_clk, .ring_clk);
  reset_order #(.CORE_FIRST(1'b0)) ring_first (.core_clk, .ring_clk);

  initial begin
    wait (core_first.done && ring_first.done);
    $display("four_state: core first: %0d samples, %0d with an unknown control output",
             core_first.samples, core_first.unknown);
    $display("four_state: ring first: %0d samples, %0d with an unknown control output",
             ring_first.samples, ring_first.unknown);
    if (core_first.unknown == 0 && ring_first.unknown == 0 && core_first.samples > 0 && ring_first.samples > 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule
