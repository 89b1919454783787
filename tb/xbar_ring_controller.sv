// ----------------------------------------------------------------------------
// xbar_ring_controller.sv
// Configuration ring controller with one access outstanding
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xbar_ring_controller
  import xbar_ref_pkg::*;
  import xbar_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam int TIMEOUT_CYCLES = 64;

  bit              watching;
  bit              outstanding;
  bit              have_header;
  logic [15:0]     header;
  logic [31:0]     frames[$];
  longint unsigned ring_cycle;
  int unsigned     accesses;

  initial begin
    in_valid    = 1'b0;
    in_data     = '0;
    watching    = 1'b0;
    outstanding = 1'b0;
    have_header = 1'b0;
    header      = '0;
    ring_cycle  = 0;
    accesses    = 0;

    // Power-up edge of the ring reset, ahead of the first ring clock edge
    ring_rst_n = 1'b1;
    #0.1;
    ring_rst_n = 1'b0;
  end

  always @(posedge ring_clk)
    ring_cycle++;

  // ==========================================================================
  // South edge monitor
  // ==========================================================================

  always @(negedge ring_clk) begin
    if (watching) begin
      if (out_valid === 1'b1) begin
        if (!have_header) begin
          header      = out_data;
          have_header = 1'b1;
        end else begin
          have_header = 1'b0;
          if (!outstanding)
            fail($sformatf("ring: frame %h %h left the south edge with no access outstanding", header, out_data));
          else
            frames.push_back({header, out_data});
        end
      end else begin
        if (out_valid !== 1'b0)
          fail($sformatf("ring: ring_out_valid is %b", out_valid));
        if (have_header)
          fail($sformatf("ring: header %h without a data beat", header));
        have_header = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  function automatic logic [15:0] request_header(int node, int address, bit write);
    return {1'b0, write, 2'b00, 4'(node), 8'(address)};
  endfunction

  // Sends one request and waits for the frame that answers it.
  task automatic access(input xbar_tb_ring_request request);
    if (frames.size() != 0)
      fail($sformatf("ring: %0d frames nobody asked for", frames.size()));
    frames.delete();
    @(negedge ring_clk);
    outstanding = !(faulty("ring_extra") && accesses == 2);
    in_valid    = 1'b1;
    in_data     = request_header(request.node, request.address, request.write);
    @(negedge ring_clk);
    in_data     = request.data;
    @(negedge ring_clk);
    in_valid    = 1'b0;
    in_data     = '0;
    for (int waited = 2; waited < TIMEOUT_CYCLES && frames.size() == 0; waited++)
      @(negedge ring_clk);
    request.answered = frames.size() != 0;
    request.frame    = request.answered ? frames.pop_front() : '0;
    outstanding      = 1'b0;
    accesses++;
  endtask

  // An answer must be exactly the expected one.
  function automatic void judge(xbar_tb_ring_request request);
    logic [31:0] wanted;
    if (request.node > RING_STOP_NODE)
      wanted = {request_header(request.node, request.address, request.write), request.data};
    else
      wanted = {1'b1, request.write, request.status, 4'(request.node), 8'(request.address),
                request.status == 2'b00 ? request.value : 16'h0000};
    if (faulty("ring"))
      wanted[0] = !wanted[0];
    if (!request.answered)
      fail($sformatf("ring: %s: no answer from node %0d register %02h", request.what, request.node, request.address));
    else if (request.frame !== wanted)
      fail($sformatf("ring: %s: node %0d register %02h %s answered %h %h, expected %h %h", request.what,
                     request.node, request.address, request.write ? "write" : "read", request.frame[31:16],
                     request.frame[15:0], wanted[31:16], wanted[15:0]));
  endfunction

  // Serves the requests of the test, one at a time
  initial begin
    forever begin
      @(negedge ring_clk);
      if (ring_requests.size() != 0 && ring_rst_n) begin
        xbar_tb_ring_request request;
        request = ring_requests[0];
        access(request);
        if (request.checked)
          judge(request);
        ring_last = request;
        void'(ring_requests.pop_front());
        ring_served++;
      end
    end
  end

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  // Cuts a write of CONTROL = 1 to cut_node by a ring reset, and holds
  // ring_rst_n low while driving a write of CONTROL = 0 to junk_port.  Its
  // beats go on until E2, and the first real request header is sampled at E3.
  task automatic reset_ring(input int cut_node, input int cut_delay, input int cycles, input int junk_port,
                            input int node, input int address, input logic [1:0] status, input logic [15:0] value);
    frames.delete();
    @(negedge ring_clk);
    outstanding = 1'b1;
    in_valid    = 1'b1;
    in_data     = request_header(cut_node, 8'h01, 1'b1);
    @(negedge ring_clk);
    in_data     = 16'h0001;
    @(negedge ring_clk);
    in_valid    = 1'b0;
    in_data     = '0;
    repeat (cut_delay)
      @(negedge ring_clk);
    #0.1;
    ring_rst_n  = 1'b0;
    outstanding = 1'b0;
    if (frames.size() != 0)
      fail("ring: the access to be cut was answered before the ring reset");
    for (int index = 0; index < cycles; index++) begin
      @(negedge ring_clk);
      in_valid = junk_port >= 0;
      in_data  = index % 2 == 0 ? request_header(junk_port, 8'h01, 1'b1) : 16'h0000;
      if (index >= 2 && (out_valid !== 1'b0))
        fail($sformatf("ring: ring_out_valid is %b during the ring reset", out_valid));
    end

    release_ring(junk_port, node, address, status, value);
  endtask

  // Releases ring_rst_n between edges, so that E1 is the next rising edge.
  // A write of CONTROL = 0 to junk_port is driven for E1 and E2, and a read
  // of the given register for E3.
  task automatic release_ring(input int junk_port, input int node, input int address, input logic [1:0] status,
                              input logic [15:0] value);
    bit          answered;
    logic [31:0] frame;

    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    in_valid   = junk_port >= 0;
    in_data    = request_header(junk_port, 8'h01, 1'b1);
    @(negedge ring_clk);
    in_data    = 16'h0000;
    @(negedge ring_clk);
    if (faulty("ring_first"))
      @(negedge ring_clk);
    outstanding = 1'b1;
    in_valid    = 1'b1;
    in_data     = request_header(node, address, 1'b0);
    @(negedge ring_clk);
    in_data     = 16'h0000;
    @(negedge ring_clk);
    in_valid    = 1'b0;
    for (int waited = 2; waited < TIMEOUT_CYCLES && frames.size() == 0; waited++)
      @(negedge ring_clk);
    answered = frames.size() != 0;
    frame    = answered ? frames.pop_front() : '0;
    outstanding = 1'b0;
    if (!answered)
      fail($sformatf("ring: no answer to the request sampled at E3 after the ring reset"));
    else if (frame !== {1'b1, 1'b0, status, 4'(node), 8'(address), value})
      fail($sformatf("ring: the request sampled at E3 was answered %h %h, expected %h %h", frame[31:16], frame[15:0],
                     {1'b1, 1'b0, status, 4'(node), 8'(address)}, value));
  endtask

endmodule
