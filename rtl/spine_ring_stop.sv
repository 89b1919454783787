// ----------------------------------------------------------------------------
// spine_ring_stop.sv
// Ring node 8 with the tile identity and status
// ----------------------------------------------------------------------------

module spine_ring_stop
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_ready,

  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data
);

  localparam logic [RING_BITS-1:0] ID_VALUE = {TILE_REVISION, 4'(PORTS), 4'(LANES)};

  logic       data_phase;
  logic       drop_next;
  logic       owed;
  logic       second_beat;
  logic       access_write;
  logic [7:0] access_register;

  // ==========================================================================
  // Frame decode
  // ==========================================================================

  logic header_in;
  logic request_here;
  logic send_header;

  assign header_in = ring_in_valid && !data_phase;
  assign request_here = header_in && !ring_in_data[RING_RESPONSE_BIT] && ring_in_data[RING_NODE_MSB:RING_NODE_LSB] == RING_STOP_NODE;

  // The response waits for an idle input beat, and the data beat of the
  // request taken here is removed first.
  assign send_header = owed && !drop_next && !ring_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      drop_next <= 1'b0;
      owed <= 1'b0;
      second_beat <= 1'b0;
      access_write <= 1'b0;
      access_register <= '0;
    end else begin
      data_phase <= ring_in_valid && !data_phase;
      drop_next <= request_here;
      second_beat <= send_header;
      if (request_here) begin
        owed <= 1'b1;
        access_write <= ring_in_data[RING_WRITE_BIT];
        access_register <= ring_in_data[7:0];
      end else if (send_header) begin
        owed <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Both registers are read-only, so a write changes nothing and is answered
  // like a read.
  logic [1:0]           status;
  logic [RING_BITS-1:0] value;

  always_comb begin
    status = RING_OK;
    value = '0;
    case (access_register)
      REG_STOP_ID: begin
        value = ID_VALUE;
      end
      REG_STOP_STATUS: begin
        value = RING_BITS'(core_ready);
      end
      default: begin
        status = RING_NO_REGISTER;
      end
    endcase
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [RING_BITS-1:0] response_header;

  assign response_header = {1'b1, access_write, status, RING_STOP_NODE, access_register};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= send_header || second_beat || (ring_in_valid && !request_here && !drop_next);
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      ring_out_data <= response_header;
    end else if (second_beat) begin
      ring_out_data <= value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n) second_beat |-> !ring_in_valid);

endmodule
