// ----------------------------------------------------------------------------
// xbar_ref_pkg.sv
// Reference model of the crossbar tile's ports
// ----------------------------------------------------------------------------

package xbar_ref_pkg;

  // ==========================================================================
  // Sizes and fields
  // ==========================================================================

  localparam int PORTS        = 8;
  localparam int LANES        = xbar_pkg::LANES;
  localparam int LANE_CODES   = 8;
  localparam int LANE_DEPTH   = 256 / LANES;
  localparam int CREDIT_FLITS = 8;
  localparam int QUEUE_DEPTH  = 4;
  localparam int POOL_TURNS   = 10;

  // Link timing
  localparam int LINK_HOLD_CYCLES = 9;
  // A credit driven in cycle k is taken at edge k+1 and counted at k+4, so
  // the first grant on it is at k+5 and its flit is sent in cycle k+10.
  localparam int CREDIT_TO_FLIT   = 10;

  typedef logic [255:0] flit_t;

  localparam logic [1:0] BODY      = 2'b00;
  localparam logic [1:0] TAIL      = 2'b01;
  localparam logic [1:0] HEAD      = 2'b10;
  localparam logic [1:0] HEAD_TAIL = 2'b11;

  // CRC-32/BZIP2
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_XOR     = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  // Error counters, numbered as the port registers 0x02 to 0x06
  localparam int COUNT_CRC     = 0;
  localparam int COUNT_FRAME   = 1;
  localparam int COUNT_ROUTE   = 2;
  localparam int COUNT_OVERRUN = 3;
  localparam int COUNT_LANE    = 4;
  localparam int COUNTERS      = 5;

  // Ring
  localparam int RING_STOP_NODE  = 8;
  localparam logic [15:0] RING_STOP_ID = {8'h01, 4'd8, 4'(LANES)};

  typedef enum logic [1:0] {LANE_IDLE, LANE_PACKET, LANE_DISCARD} lane_state_e;

  // ==========================================================================
  // Field access
  // ==========================================================================

  function automatic logic [1:0] type_of(flit_t flit);
    return flit[255:254];
  endfunction

  function automatic int lane_of(flit_t flit);
    return int'(flit[253:251]);
  endfunction

  function automatic bit is_head(flit_t flit);
    return flit[255];
  endfunction

  function automatic bit is_tail(flit_t flit);
    return flit[254];
  endfunction

  function automatic logic [2:0] turn_of(flit_t head, int slot);
    return head[216 + 3 * slot +: 3];
  endfunction

  function automatic flit_t closing_tail(int lane);
    flit_t flit = '0;
    flit[255:254] = TAIL;
    flit[253:251] = 3'(lane);
    flit[250]     = 1'b1;
    return flit;
  endfunction

  // ==========================================================================
  // CRC
  // ==========================================================================

  // Shifts in data[width-1:0], most significant bit first.
  function automatic logic [31:0] crc_shift(logic [31:0] state, flit_t data, int width);
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = state[31] ^ data[bit_index];
      state    = {state[30:0], 1'b0};
      if (feedback)
        state = state ^ CRC_POLY;
    end
    return state;
  endfunction

  // CRC of a packet as placed in its tail: every bit but the tail's 31:0.
  function automatic logic [31:0] packet_crc(const ref flit_t flits[$]);
    logic [31:0] state = CRC_INIT;
    for (int index = 0; index < flits.size() - 1; index++)
      state = crc_shift(state, flits[index], 256);
    state = crc_shift(state, flits[flits.size() - 1] >> 32, 224);
    return state ^ CRC_XOR;
  endfunction

  // Ingress check: the register after every bit, the CRC field included.
  function automatic bit packet_crc_good(const ref flit_t flits[$]);
    logic [31:0] state = CRC_INIT;
    foreach (flits[index])
      state = crc_shift(state, flits[index], 256);
    return state == CRC_RESIDUE;
  endfunction

  // Places the CRC in the tail, complemented when the tail is poisoned.
  function automatic void seal(ref flit_t flits[$]);
    logic [31:0] crc = packet_crc(flits);
    int last = flits.size() - 1;
    flits[last][31:0] = flits[last][250] ? ~crc : crc;
  endfunction

  // ==========================================================================
  // Route
  // ==========================================================================

  typedef struct packed {
    logic       error;
    logic [2:0] egress;
    flit_t      head;
  } route_t;

  // Egress of a head at an ingress port, and the head as launched.
  function automatic route_t route_head(int port, flit_t head);
    route_t     route;
    logic [4:0] pointer = head[215:211];
    logic [2:0] turn;
    int         slot;

    route.error  = 1'b0;
    route.egress = 3'd0;
    route.head   = head;

    if (head[210] == 1'b0) begin
      route.error = pointer >= 5'd10;
      slot        = int'(pointer);
    end else begin
      route.error = pointer == 5'd0 || pointer > 5'd10;
      slot        = int'(pointer) - 1;
    end
    if (route.error)
      return route;

    turn         = turn_of(head, slot);
    route.egress = 3'((port + int'(turn)) % PORTS);
    route.head[216 + 3 * slot +: 3] = 3'((8 - int'(turn)) % 8);
    route.head[215:211] = head[210] ? pointer - 5'd1 : pointer + 5'd1;
    return route;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================

  class xbar_ref_packet;
    int    ingress;
    int    egress;
    int    lane;
    flit_t flits[$];
    bit    closed;
  endclass

  // Flits as they leave the egress port: head rewritten, CRC regenerated.
  function automatic xbar_ref_packet launch(int port, int lane_number, const ref flit_t written[$]);
    route_t         route = route_head(port, written[0]);
    xbar_ref_packet packet = new;
    packet.ingress = port;
    packet.egress  = int'(route.egress);
    packet.lane    = lane_number;
    packet.closed  = 1'b0;
    packet.flits   = written;
    packet.flits[0] = route.head;
    seal(packet.flits);
    return packet;
  endfunction

  // ==========================================================================
  // Ingress of one port
  // ==========================================================================

  class xbar_ref_port;
    int            port;
    int unsigned   counters[COUNTERS];
    lane_state_e   state[LANE_CODES];
    flit_t         open_flits[LANE_CODES][$];

    int unsigned   refunds[LANE_CODES];

    // Packets in the order their last flit was written, for the scoreboard
    xbar_ref_packet finished[$];

    function new(int port);
      this.port = port;
      core_reset();
    endfunction

    function void core_reset();
      foreach (counters[index])
        counters[index] = 0;
      for (int lane = 0; lane < LANE_CODES; lane++) begin
        state[lane] = LANE_IDLE;
        open_flits[lane].delete();
        refunds[lane] = 0;
      end
      finished.delete();
    endfunction

    function void count(int counter);
      if (counters[counter] != 32'hFFFF)
        counters[counter]++;
    endfunction

    function void clear_counter(int counter);
      counters[counter] = 0;
    endfunction

    function void finish(int lane);
      finished.push_back(launch(port, lane, open_flits[lane]));
      open_flits[lane].delete();
    endfunction

    function void close(int lane);
      open_flits[lane].push_back(closing_tail(lane));
      finish(lane);
      finished[finished.size() - 1].closed = 1'b1;
    endfunction

    // A head in the idle state, or one taken as in the idle state
    function void start(int lane, flit_t flit);
      route_t route = route_head(port, flit);
      if (route.error) begin
        count(COUNT_ROUTE);
        refunds[lane]++;
        state[lane] = is_tail(flit) ? LANE_IDLE : LANE_DISCARD;
        return;
      end
      open_flits[lane].push_back(flit);
      if (is_tail(flit)) begin
        check_tail(lane);
        finish(lane);
        state[lane] = LANE_IDLE;
      end else begin
        state[lane] = LANE_PACKET;
      end
    endfunction

    // Poisons the written tail when its CRC fails, counting it unless poisoned on arrival.
    function void check_tail(int lane);
      int last = open_flits[lane].size() - 1;
      if (!packet_crc_good(open_flits[lane])) begin
        if (!open_flits[lane][last][250])
          count(COUNT_CRC);
        open_flits[lane][last][250] = 1'b1;
      end
    endfunction

    // One flit accepted from the link.  overrun says that the partner held
    // no credit for its lane when it sent it.
    function void accept(flit_t flit, bit overrun);
      int lane = lane_of(flit);

      if (lane >= LANES) begin
        count(COUNT_LANE);
        return;
      end

      if (overrun) begin
        count(COUNT_OVERRUN);
        if (state[lane] == LANE_PACKET) begin
          close(lane);
          state[lane] = is_tail(flit) ? LANE_IDLE : LANE_DISCARD;
        end else if (state[lane] == LANE_IDLE && type_of(flit) == HEAD) begin
          state[lane] = LANE_DISCARD;
        end else if (state[lane] == LANE_DISCARD && is_tail(flit)) begin
          state[lane] = LANE_IDLE;
        end
        return;
      end

      case (state[lane])
        LANE_IDLE: begin
          if (is_head(flit)) begin
            start(lane, flit);
          end else begin
            count(COUNT_FRAME);
            refunds[lane]++;
          end
        end

        LANE_PACKET: begin
          if (is_head(flit)) begin
            count(COUNT_FRAME);
            close(lane);
            state[lane] = is_tail(flit) ? LANE_IDLE : LANE_DISCARD;
          end else begin
            open_flits[lane].push_back(flit);
            if (is_tail(flit)) begin
              check_tail(lane);
              finish(lane);
              state[lane] = LANE_IDLE;
            end
          end
        end

        default: begin
          if (is_head(flit)) begin
            count(COUNT_FRAME);
            start(lane, flit);
          end else begin
            refunds[lane]++;
            if (is_tail(flit))
              state[lane] = LANE_IDLE;
          end
        end
      endcase
    endfunction

    // Link down: open packets get a closing tail, discarding lanes go idle.
    function void link_down();
      for (int lane = 0; lane < LANES; lane++) begin
        if (state[lane] == LANE_PACKET)
          close(lane);
        state[lane] = LANE_IDLE;
      end
    endfunction

    function bit lane_open(int lane);
      return state[lane] == LANE_PACKET;
    endfunction
  endclass

endpackage
