// ----------------------------------------------------------------------------
// port_lane_buffer.sv
// Lane SRAMs, descriptors, prefetch and receive credits
// ----------------------------------------------------------------------------

module port_lane_buffer
  import xbar_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  // Ingress writes
  input  logic                                  write_valid,
  input  logic [LANE_BITS-1:0]                  write_lane,
  input  logic [FLIT_BITS-1:0]                  write_flit,
  input  logic [1:0]                            write_type,
  input  logic [PORT_BITS-1:0]                  write_egress,
  output logic [LANES-1:0]                      lane_full,
  input  logic                                  refund_valid,
  input  logic                                  reserve_valid,
  input  logic [LANE_BITS-1:0]                  space_lane,
  input  logic [LANES-1:0]                      lane_closing,
  input  logic [LANES-1:0]                      lane_head,
  input  logic                                  link_head,
  input  logic [LANE_BITS-1:0]                  link_head_lane,
  input  logic                                  tail_owed,

  // Announcements
  output logic [LANES-1:0]                      front_valid,
  output logic [LANES-1:0][PORT_BITS+1:0]       front_descriptor,
  input  logic                                  announce_valid,
  input  logic [LANES-1:0]                      announce_select,

  // Launch
  output logic [LANES-1:0][FLIT_BITS-1:0]       prefetch_front,
  input  logic                                  launch_valid,
  input  logic [LANE_BITS-1:0]                  launch_lane,

  // Credit return
  input  logic                                  link_up,
  input  logic                                  link_enable,
  input  logic                                  link_ready,
  input  logic                                  link_peer_ready,
  output logic                                  link_rx_credit_valid,
  output logic [LANE_BITS-1:0]                  link_rx_credit_lane
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int DESCRIPTOR_BITS  = 2 + PORT_BITS;
  localparam int INDEX_BITS       = $clog2(LANE_DEPTH);
  localparam int COUNT_BITS       = $clog2(LANE_DEPTH + 1);
  localparam int SPACE_BITS       = COUNT_BITS + 1;
  localparam int ADDRESS_BITS     = $clog2(BUFFER_FLITS);
  localparam int ROWS             = 128;
  localparam int ROW_ADDRESS_BITS = $clog2(ROWS);
  localparam int WORD_BITS        = 64;
  localparam int BANKS            = BUFFER_FLITS / ROWS;
  localparam int WORDS            = FLIT_BITS / WORD_BITS;
  localparam int SLOT_BITS        = $clog2(QUEUE_DEPTH);

  typedef logic        [INDEX_BITS-1:0]      index_t;
  typedef logic        [COUNT_BITS-1:0]      count_t;
  typedef logic signed [SPACE_BITS-1:0]      space_t;
  typedef logic        [ADDRESS_BITS-1:0]    address_t;
  typedef logic        [DESCRIPTOR_BITS-1:0] descriptor_t;

  function automatic index_t next_index(index_t index);
    if (index == index_t'(LANE_DEPTH - 1)) begin
      return '0;
    end
    return index + index_t'(1);
  endfunction

  function automatic address_t entry_address(int lane, index_t index);
    return address_t'(lane * LANE_DEPTH) + address_t'(index);
  endfunction

  // ==========================================================================
  // Lane pointers
  // ==========================================================================

  index_t                write_index [LANES];
  index_t                read_index  [LANES];
  count_t                stored      [LANES];
  logic [LANES-1:0]      write_hit;
  logic [LANES-1:0]      announce_hit;
  logic [LANES-1:0]      refund_hit;
  logic [LANES-1:0]      reserve_hit;
  address_t              write_address;
  address_t              read_address;
  descriptor_t           write_descriptor;

  always_comb begin
    write_address    = '0;
    read_address     = '0;
    write_descriptor = {write_type, write_egress};
    for (int l = 0; l < LANES; l++) begin
      write_hit[l]    = write_valid && (write_lane == LANE_BITS'(l));
      announce_hit[l] = announce_select[l];
      refund_hit[l]   = refund_valid && (space_lane == LANE_BITS'(l));
      reserve_hit[l]  = reserve_valid && (space_lane == LANE_BITS'(l));
      if (write_lane == LANE_BITS'(l)) begin
        write_address = entry_address(l, write_index[l]);
      end
      if (announce_select[l]) begin
        read_address = read_address | entry_address(l, read_index[l]);
      end
    end
  end

  // Occupancy flags
  // The flags are registered from the next count, so that neither the
  // announcement nor the framing decision starts with a compare. The flit
  // in the buffer write register already owns an entry.
  logic [LANES-1:0] stored_full;
  logic [LANES-1:0] stored_almost_full;
  logic [LANES-1:0] stored_step_up;
  logic [LANES-1:0] stored_step_down;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      stored_step_up[l]   = write_hit[l] && !announce_hit[l];
      stored_step_down[l] = !write_hit[l] && announce_hit[l];
      lane_full[l]        = stored_full[l] || (write_hit[l] && stored_almost_full[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        front_valid[l]        <= 1'b0;
        stored_full[l]        <= 1'b0;
        stored_almost_full[l] <= 1'b0;
      end else begin
        front_valid[l]        <= write_hit[l]
                              || (stored[l] > count_t'(1))
                              || (front_valid[l] && !announce_hit[l]);
        stored_full[l]        <= (stored_full[l] && !stored_step_down[l])
                              || (stored_almost_full[l] && stored_step_up[l]);
        stored_almost_full[l] <= (stored_almost_full[l] && !stored_step_up[l] && !stored_step_down[l])
                              || (stored_full[l] && stored_step_down[l])
                              || ((stored[l] == count_t'(LANE_DEPTH - 2)) && stored_step_up[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        write_index[l] <= '0;
        read_index[l]  <= '0;
        stored[l]      <= '0;
      end else begin
        if (write_hit[l]) begin
          write_index[l] <= next_index(write_index[l]);
        end
        if (announce_hit[l]) begin
          read_index[l] <= next_index(read_index[l]);
        end
        if (stored_step_up[l]) begin
          stored[l] <= stored[l] + count_t'(1);
        end else if (stored_step_down[l]) begin
          stored[l] <= stored[l] - count_t'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  descriptor_t descriptor [LANES][LANE_DEPTH];
  descriptor_t second_descriptor [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (write_hit[l]) begin
        descriptor[l][write_index[l]] <= write_descriptor;
      end
    end
  end

  // Front of each lane
  // The entry behind the front is looked up from the registered pointer, so
  // an announcement only picks between ready values. A write that lands
  // behind the front in the cycle of an announcement is taken directly.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      second_descriptor[l] = descriptor[l][next_index(read_index[l])];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (announce_hit[l] && (stored[l] > count_t'(1))) begin
        front_descriptor[l] <= second_descriptor[l];
      end else if (announce_hit[l] || (stored[l] == '0)) begin
        front_descriptor[l] <= write_descriptor;
      end
    end
  end

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  logic                 read_valid;
  logic [LANES-1:0]     read_select;
  logic                 read_bank;
  logic [FLIT_BITS-1:0] bank_data [BANKS];
  logic [FLIT_BITS-1:0] read_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    for (genvar w = 0; w < WORDS; w++) begin : gen_word
      sram_2p_128x64 u_sram (
        .clk           (clk),
        .write_enable  (write_valid && (write_address[ADDRESS_BITS-1:ROW_ADDRESS_BITS] == 1'(b))),
        .write_address (write_address[ROW_ADDRESS_BITS-1:0]),
        .write_data    (write_flit[w*WORD_BITS +: WORD_BITS]),
        .read_enable   (announce_valid && (read_address[ADDRESS_BITS-1:ROW_ADDRESS_BITS] == 1'(b))),
        .read_address  (read_address[ROW_ADDRESS_BITS-1:0]),
        .read_data     (bank_data[b][w*WORD_BITS +: WORD_BITS])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= announce_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (announce_valid) begin
      read_select <= announce_select;
      read_bank   <= read_address[ADDRESS_BITS-1];
    end
  end

  assign read_data = bank_data[read_bank];

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  // The extra pointer bit separates a full prefetch from an empty one
  logic [SLOT_BITS:0]   fill_slot   [LANES];
  logic [SLOT_BITS:0]   launch_slot [LANES];
  logic [FLIT_BITS-1:0] prefetch    [LANES][QUEUE_DEPTH];

  for (genvar l = 0; l < LANES; l++) begin : gen_prefetch_lane
    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : gen_slot
      logic                 slot_clk;
      logic [FLIT_BITS-1:0] slot_flit;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_valid && read_select[l] && (fill_slot[l][SLOT_BITS-1:0] == SLOT_BITS'(k))),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_flit <= read_data;
      end

      assign prefetch[l][k] = slot_flit;
    end

    assign prefetch_front[l] = prefetch[l][launch_slot[l][SLOT_BITS-1:0]];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        fill_slot[l]   <= '0;
        launch_slot[l] <= '0;
      end else begin
        if (read_valid && read_select[l]) begin
          fill_slot[l] <= fill_slot[l] + 1'b1;
        end
        if (launch_valid && (launch_lane == LANE_BITS'(l))) begin
          launch_slot[l] <= launch_slot[l] + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // While the link is down the space not yet granted is recomputed from the
  // held entries, so that the whole free space is granted at link-up. An open
  // packet's entry for its closing tail is never granted, so a lane can read
  // -1. A head reaches the count two edges after the framing stage sees it,
  // and its lane's credit waits for it from the cycle in which the head is
  // on the link input, so that no credit is granted from the tail's entry.
  // The link input arrives late in the cycle, so the pick is made from the
  // registered counts for a head on each lane and for none, the link input
  // only chooses among the picks at the registers, and the chosen credit is
  // charged to its lane's count at the next edge.
  // The credit register also looks at link_enable, which loads link_ready at
  // the same edge, so that no credit leaves in the first cycle of a disable.
  space_t               ungranted     [LANES];
  space_t               space_left    [LANES];
  logic [LANES-1:0]     credit_charge;
  logic [LANES-1:0]     ready_low;
  logic [LANES-1:0]     ready_high;
  logic [LANES-1:0]     case_ready;
  logic [LANES:0]       case_pick;
  logic [LANE_BITS-1:0] case_lane     [LANES+1];
  logic [LANE_BITS-1:0] case_last     [LANES+1];
  logic [LANES-1:0]     case_take     [LANES+1];
  logic                 head_pick;
  logic [LANE_BITS-1:0] head_last;
  logic [LANES-1:0]     head_take;
  logic                 credit_pick;
  logic [LANE_BITS-1:0] credit_next;
  logic [LANES-1:0]     credit_take;
  logic [LANE_BITS-1:0] credit_last;
  space_t               down_space    [LANES];
  space_t               up_space      [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      space_left[l] = credit_charge[l] ? ungranted[l] - space_t'(CREDIT_FLITS) : ungranted[l];
      ready_low[l]  = link_up
                   && (space_left[l] >= space_t'(CREDIT_FLITS) + space_t'(lane_head[l]) + space_t'(reserve_hit[l]));
      ready_high[l] = link_up
                   && (space_left[l] >= space_t'(CREDIT_FLITS + 1) + space_t'(lane_head[l]) + space_t'(reserve_hit[l]));
    end

    // Case c below LANES: a head on lane c of the link input; case LANES: none
    for (int c = 0; c <= LANES; c++) begin
      case_ready = ready_low;
      if (c < LANES) begin
        case_ready[c] = ready_high[c];
      end
      case_pick[c] = 1'b0;
      case_lane[c] = '0;
      for (int step = 1; step <= LANES; step++) begin
        for (int l = 0; l < LANES; l++) begin
          if (!case_pick[c] && case_ready[l] && (credit_last == LANE_BITS'((l + LANES - step) % LANES))) begin
            case_pick[c] = 1'b1;
            case_lane[c] = LANE_BITS'(l);
          end
        end
      end
      case_pick[c] = case_pick[c] && !tail_owed;
      case_last[c] = case_pick[c] ? case_lane[c] : credit_last;
      for (int l = 0; l < LANES; l++) begin
        case_take[c][l] = case_pick[c] && (case_lane[c] == LANE_BITS'(l));
      end
    end

    // Pick by the head on the link
    head_pick = case_pick[LANES];
    head_last = case_last[LANES];
    head_take = case_take[LANES];
    for (int c = 0; c < LANES; c++) begin
      if (link_head_lane == LANE_BITS'(c)) begin
        head_pick = case_pick[c];
        head_last = case_last[c];
        head_take = case_take[c];
      end
    end
    credit_pick = link_head ? head_pick : case_pick[LANES];
    credit_next = link_head ? head_last : case_last[LANES];
    credit_take = link_head ? head_take : case_take[LANES];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      down_space[l] = space_t'(LANE_DEPTH)
                    - space_t'(stored[l])
                    - space_t'(write_hit[l])
                    - space_t'(lane_closing[l])
                    + space_t'(announce_hit[l]);
      up_space[l]   = space_left[l]
                    + space_t'(announce_hit[l])
                    + space_t'(refund_hit[l])
                    - space_t'(reserve_hit[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        ungranted[l] <= '0;
      end else if (!link_up) begin
        ungranted[l] <= down_space[l];
      end else begin
        ungranted[l] <= up_space[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_charge        <= '0;
      credit_last          <= LANE_BITS'(LANES - 1);
      link_rx_credit_valid <= 1'b0;
      link_rx_credit_lane  <= '0;
    end else begin
      credit_charge        <= credit_take;
      credit_last          <= credit_next;
      link_rx_credit_valid <= credit_pick && link_enable && link_ready && link_peer_ready;
      if (credit_pick) begin
        link_rx_credit_lane <= credit_next;
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (fill_slot[l] - launch_slot[l]) <= (SLOT_BITS + 1)'(QUEUE_DEPTH))
      else $error("prefetch overflow on lane %0d", l);

    assert property (@(posedge clk) disable iff (!rst_n)
      (launch_valid && (launch_lane == LANE_BITS'(l))) |-> (fill_slot[l] != launch_slot[l]))
      else $error("launch from an empty prefetch on lane %0d", l);

    assert property (@(posedge clk) disable iff (!rst_n)
      announce_hit[l] |-> front_valid[l])
      else $error("announcement of an empty lane %0d", l);

    assert property (@(posedge clk) disable iff (!rst_n)
      write_hit[l] |-> (stored[l] != count_t'(LANE_DEPTH)))
      else $error("write into a full lane %0d", l);

    assert property (@(posedge clk) disable iff (!rst_n)
      space_left[l] >= space_t'(-1))
      else $error("space granted twice on lane %0d", l);
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_flag_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (front_valid[l] == (stored[l] != '0))
      && (stored_full[l] == (stored[l] == count_t'(LANE_DEPTH)))
      && (stored_almost_full[l] == (stored[l] == count_t'(LANE_DEPTH - 1))))
      else $error("occupancy flags disagree with the count on lane %0d", l);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_valid && announce_valid && (write_address == read_address)))
    else $error("read and write of one entry in one cycle");

endmodule
