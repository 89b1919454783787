// ----------------------------------------------------------------------------
// port_egress.sv
// Crossbar output to link with CRC generation
// ----------------------------------------------------------------------------

module port_egress
  import xbar_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 link_up,
  input  logic                 link_enable,
  input  logic                 link_ready,
  input  logic                 link_peer_ready,

  // Crossbar output
  input  logic                 xb_out_valid,
  input  logic [FLIT_BITS-1:0] xb_out_flit,

  // Link output
  output logic                 link_tx_valid,
  output logic [FLIT_BITS-1:0] link_tx_flit,

  // Output credits
  input  logic                 link_tx_credit_valid,
  input  logic [LANE_BITS-1:0] link_tx_credit_lane,
  output logic                 xb_credit_valid,
  output logic [LANE_BITS-1:0] xb_credit_lane,
  output logic                 xb_link_up
);

  // ==========================================================================
  // Egress input register
  // ==========================================================================

  logic                 out_valid;
  logic [FLIT_BITS-1:0] out_flit;
  logic                 out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= xb_out_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (xb_out_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= xb_out_flit;
  end

  // ==========================================================================
  // CRC generation
  // ==========================================================================

  logic [31:0]          lane_crc [LANES];
  logic [LANE_BITS-1:0] out_lane;
  logic                 out_head;
  logic                 out_tail;
  logic                 out_poison;
  logic [31:0]          crc_start;
  logic [31:0]          crc_flit;
  logic [31:0]          crc_body;
  logic [FLIT_BITS-1:0] tx_flit_next;

  always_comb begin
    out_lane   = out_flit[LANE_MSB:LANE_LSB];
    out_head   = out_flit[TYPE_MSB];
    out_tail   = out_flit[TYPE_LSB];
    out_poison = out_flit[POISON_BIT];
    crc_start  = CRC_INIT;
    for (int l = 0; l < LANES; l++) begin
      if (!out_head && (out_lane == LANE_BITS'(l))) begin
        crc_start = lane_crc[l];
      end
    end
  end

  // Whole flit for the running value, all but the CRC field for a tail
  crc32_step #(
    .WIDTH (FLIT_BITS)
  ) u_crc_flit (
    .state (crc_start),
    .data  (out_flit),
    .next  (crc_flit)
  );

  crc32_step #(
    .WIDTH (FLIT_BITS - 32)
  ) u_crc_body (
    .state (crc_start),
    .data  (out_flit[FLIT_BITS-1:32]),
    .next  (crc_body)
  );

  // A poisoned tail carries the CRC without its final inversion
  always_comb begin
    tx_flit_next = out_flit;
    if (out_tail) begin
      tx_flit_next[CRC_MSB:0] = out_poison ? crc_body : ~crc_body;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || !link_up) begin
        lane_crc[l] <= CRC_INIT;
      end else if (out_valid && (out_lane == LANE_BITS'(l))) begin
        lane_crc[l] <= crc_flit;
      end
    end
  end

  // ==========================================================================
  // Link output register
  // ==========================================================================

  logic tx_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
    end else begin
      link_tx_valid <= out_valid && link_enable && link_ready && link_peer_ready;
    end
  end

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_enable),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    link_tx_flit <= tx_flit_next;
  end

  // ==========================================================================
  // Output credits
  // ==========================================================================

  logic                 credit_valid;
  logic [LANE_BITS-1:0] credit_lane;

  // The link state for the spine has its own register at the spine edge,
  // apart from the one that fans out to the ingress and credit logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid    <= 1'b0;
      credit_lane     <= '0;
      xb_credit_valid <= 1'b0;
      xb_credit_lane  <= '0;
      xb_link_up      <= 1'b0;
    end else begin
      credit_valid    <= link_tx_credit_valid && link_ready && link_peer_ready;
      credit_lane     <= link_tx_credit_lane;
      xb_credit_valid <= credit_valid;
      xb_credit_lane  <= credit_lane;
      xb_link_up      <= link_ready && link_peer_ready;
    end
  end

endmodule
