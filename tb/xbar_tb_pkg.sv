// ----------------------------------------------------------------------------
// xbar_tb_pkg.sv
// Testbench state, packet builder and scoreboard
// ----------------------------------------------------------------------------

package xbar_tb_pkg;

  import xbar_ref_pkg::*;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  int unsigned     errors = 0;
  int unsigned     errors_before = 0;
  longint unsigned cycle = 0;
  bit              armed = 1'b0;
  // A deliberate bench fault (+fault=NAME) makes one check see a wrong
  // expectation or observation, to show that the check can fail.
  string           fault = "";
  longint unsigned early_cycle = 0;
  bit              trace = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors - errors_before <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit faulty(string name);
    return fault == name;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same traffic.  Each
  // drawing process selects its own stream on entry and stream 0 on exit,
  // because the order of processes within a time step changes from one
  // build to the next.  Stream 0 is the test sequence, 1 + port a link
  // partner, and the last two the row checkers.
  localparam int STREAMS = PORTS + 3;

  longint unsigned random_state [STREAMS] = '{default: 64'h2545_F491_4F6C_DD1D};
  int              random_stream = 0;





  // ==========================================================================
  // Packets
  // ==========================================================================

  // Every head carries a unique tag in bits 209:178, which no hop changes.
  // Its top byte is the random stream of the process that made the packet.
  localparam logic [31:0] JUNK_TAG = 32'hDEAD_0000;
  int unsigned next_tag [STREAMS] = '{default: 1};

  function automatic logic [31:0] tag_of(flit_t head);
    return head[209:178];
  endfunction

  class xbar_tb_packet;
    logic [31:0] tag;
    int          ingress;
    int          egress;
    int          lane;
    flit_t       flits[$];
    int          sent = 0;
    bit          ignore_credit = 1'b0;
    int          pause_at = -1;
    longint unsigned hold_until = 0;
  endclass

  // A head that leaves ingress port at egress, with a random pool and pointer.


  // Sets the pointer and direction of a head and recomputes the CRC.


  // ==========================================================================
  // Link partner controls
  // ==========================================================================

  localparam int GENERATE_OFF         = 0;
  localparam int GENERATE_UNIFORM     = 1;
  localparam int GENERATE_PERMUTATION = 2;

  xbar_ref_port  models[PORTS];
  xbar_tb_packet send_queue[PORTS][LANE_CODES][$];

  bit  partner_in_reset[PORTS];
  bit  junk_while_down[PORTS];
  bit  send_stop[PORTS];
  int  receive_space[PORTS][LANE_CODES];
  bit  credit_hold[PORTS][LANE_CODES];
  bit  free_on_tail[PORTS];
  // Cycle in which the partner drives peer_ready low for one cycle
  longint unsigned peer_low_cycle[PORTS];
  // Check the ready hold after every drop of the link
  bit  hold_watch[PORTS];

  int  generate_mode[PORTS];
  int  generate_egress[PORTS];
  int  generate_lanes = LANES;
  int  generate_shortest = 1;
  int  generate_longest = 8;

  // Partner state that tests read
  int              send_credit[PORTS][LANE_CODES];
  bit              link_up[PORTS];
  longint unsigned flits_in[PORTS];
  longint unsigned flits_out[PORTS];
  longint unsigned link_down_cycle[PORTS];
  longint unsigned link_up_cycle[PORTS];
  longint unsigned first_credit_cycle[PORTS];
  longint unsigned first_send_cycle[PORTS];
  // Set at a core reset release, cleared at the next link-down
  bit              credit_order_sure[PORTS];
  // Flits after a link-down dropped as the rest of a cut packet
  flit_t           cut_rest[PORTS][LANE_CODES][$];
  // Cycle of the last head that each partner received on each lane
  longint unsigned head_seen[PORTS][LANE_CODES];

  // Overrun on a returned credit: when the tile returns a credit on
  // overrun_lane while the partner holds none, the partner sends the next
  // body flit of the open packet on it at once, gives up the rest of that
  // packet, and holds the next packet of the lane for overrun_gap cycles.
  int              overrun_lane[PORTS];
  int              overrun_gap[PORTS];
  longint unsigned overrun_cycle[PORTS];
  // Lane sent in each cycle from the overrun on, -1 for none
  int              overrun_sent[PORTS][$];
  // Cycle in which the partner last drove a flit without credit
  longint unsigned overrun_driven[PORTS];


  function automatic void send(xbar_tb_packet packet);
    send_queue[packet.ingress][packet.lane].push_back(packet);
  endfunction


  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class xbar_tb_expect;
    logic [31:0]     tag;
    int              ingress;
    int              egress;
    int              lane;
    flit_t           flits[$];
    bit              optional;
    bit              delivered;
    bit              closed;
    longint unsigned head_cycle;
    longint unsigned tail_cycle;
  endclass

  xbar_tb_expect   expected[PORTS][PORTS][LANE_CODES][$];
  xbar_tb_expect   expect_by_tag[int unsigned];
  longint unsigned delivered_packets = 0;
  longint unsigned lost_packets = 0;

  // Egress ports whose partner link went down, until some cycles after it is up again
  bit              egress_unsure[PORTS];

  // Takes the model's finished packets of a port into the scoreboard.

  function automatic string flit_text(flit_t flit);
    return $sformatf("%h_%h", flit[255:128], flit[127:0]);
  endfunction

  // A packet received whole by the partner of port egress.

  // Every packet still expected becomes optional, as at a core reset.



  // Reports the packets that never came, and forgets the optional ones.

  // ==========================================================================
  // Ring requests
  // ==========================================================================

  // The ring controller serves these in order, one outstanding at a time.
  class xbar_tb_ring_request;
    int          node;
    int          address;
    bit          write;
    logic [15:0] data;
    bit          checked;
    logic [1:0]  status;
    logic [15:0] value;
    string       what;
    bit          answered;
    logic [31:0] frame;
  endclass

  xbar_tb_ring_request ring_requests[$];
  xbar_tb_ring_request ring_last;
  int unsigned         ring_issued = 0;
  int unsigned         ring_served = 0;


  function automatic void ring_check(int node, int address, bit write, logic [15:0] data, logic [1:0] status,
                                     logic [15:0] value, string what);
    ring_request(node, address, write, data, 1'b1, status, value, what);
  endfunction

  function automatic void ring_read_counter(int port, int counter, int value, string what);
    ring_check(port, 2 + counter, 1'b0, 16'h0000, 2'b00, 16'(value), what);
  endfunction

  // ==========================================================================
  // Row bus controls
  // ==========================================================================

  bit              row_traffic = 1'b0;
  bit              row_junk = 1'b0;
  longint unsigned row_accept_from = 0;
  int              row_latency_low = 1 << 30;
  int              row_latency_high = 0;
  int              row_words = 0;

  // ==========================================================================
  // Steps
  // ==========================================================================

  // Loop-heavy steps live in one class, so that each is compiled once
  // rather than at every call site.
  class xbar_tb_work;

    static function void seed_random(int unsigned seed);
      for (int stream = 0; stream < STREAMS; stream++) begin
        random_state[stream] = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15)
                               ^ (longint'(stream) * 64'hD1B5_4A32_D192_ED03);
        if (random_state[stream] == 0)
          random_state[stream] = 1;
      end
    endfunction

    static function int unsigned random32();
      longint unsigned state = random_state[random_stream];
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      random_state[random_stream] = state;
      return state[63:32];
    endfunction

    static function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    static function flit_t random_flit();
      flit_t flit;
      for (int word = 0; word < 8; word++)
        flit[32 * word +: 32] = random32();
      return flit;
    endfunction

    static function flit_t route_to(flit_t head, int ingress, int egress);
      int  turn = (egress - ingress + PORTS) % PORTS;
      bit  reply = random_below(4) == 0;
      int  pointer = reply ? 1 + random_below(10) : random_below(10);
      int  slot = reply ? pointer - 1 : pointer;

      head[247:216] = random32();
      head[216 + 3 * slot +: 3] = 3'(turn);
      head[215:211] = 5'(pointer);
      head[210]     = reply;
      return head;
    endfunction

    static function xbar_tb_packet make_packet(int ingress, int lane, int egress, int length);
      xbar_tb_packet packet = new;
      packet.tag     = (random_stream << 24) | next_tag[random_stream];
      packet.ingress = ingress;
      packet.egress  = egress;
      packet.lane    = lane;
      next_tag[random_stream]++;
      for (int index = 0; index < length; index++) begin
        flit_t flit = random_flit();
        flit[253:251] = 3'(lane);
        flit[250]     = 1'b0;
        if (index == 0) begin
          flit[255:254] = length == 1 ? HEAD_TAIL : HEAD;
          flit = route_to(flit, ingress, egress);
          flit[209:178] = packet.tag;
        end else begin
          flit[255:254] = index == length - 1 ? TAIL : BODY;
        end
        packet.flits.push_back(flit);
      end
      seal(packet.flits);
      return packet;
    endfunction

    static function void set_pointer(xbar_tb_packet packet, int pointer, bit reply);
      packet.flits[0][215:211] = 5'(pointer);
      packet.flits[0][210]     = reply;
      seal(packet.flits);
    endfunction

    static function flit_t junk_flit(int lane, int egress, int ingress);
      xbar_tb_packet packet = make_packet(ingress, lane, egress, 1);
      packet.flits[0][209:178] = JUNK_TAG | 32'(random_below(65536));
      seal(packet.flits);
      return packet.flits[0];
    endfunction

    static function void reset_controls();
      for (int port = 0; port < PORTS; port++) begin
        partner_in_reset[port] = 1'b1;
        junk_while_down[port]  = 1'b0;
        send_stop[port]        = 1'b0;
        free_on_tail[port]     = 1'b0;
        peer_low_cycle[port]   = 0;
        hold_watch[port]       = 1'b0;
        overrun_lane[port]     = -1;
        overrun_gap[port]      = 1;
        overrun_cycle[port]    = 0;
        overrun_driven[port]   = 0;
        overrun_sent[port].delete();
        generate_mode[port]    = GENERATE_OFF;
        generate_egress[port]  = port;
        link_up[port]          = 1'b0;
        flits_in[port]         = 0;
        flits_out[port]        = 0;
        link_down_cycle[port]  = 0;
        link_up_cycle[port]    = 0;
        for (int lane = 0; lane < LANE_CODES; lane++) begin
          receive_space[port][lane] = lane < LANES ? LANE_DEPTH : 0;
          credit_hold[port][lane]   = 1'b0;
          send_credit[port][lane]   = 0;
          send_queue[port][lane].delete();
          cut_rest[port][lane].delete();
        end
      end
    endfunction

    static function int queued_packets();
      int total = 0;
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < LANE_CODES; lane++)
          total += send_queue[port][lane].size();
      return total;
    endfunction

    static function void collect(int port);
      while (models[port].finished.size() != 0) begin
        xbar_ref_packet packet = models[port].finished.pop_front();
        xbar_tb_expect  record = new;
        record.tag       = tag_of(packet.flits[0]);
        record.ingress   = packet.ingress;
        record.egress    = packet.egress;
        record.lane      = packet.lane;
        record.flits     = packet.flits;
        record.closed    = packet.closed;
        record.optional  = egress_unsure[packet.egress];
        record.delivered = 1'b0;
        if (faulty("crc"))
          record.flits[record.flits.size() - 1][7] ^= 1'b1;
        if (faulty("egress") && record.ingress == 3)
          record.egress = (record.egress + 1) % PORTS;
        if (faulty("order") && record.ingress == 2 && expected[2][record.egress][record.lane].size() != 0)
          expected[2][record.egress][record.lane].push_front(record);
        else
          expected[record.ingress][record.egress][record.lane].push_back(record);
        expect_by_tag[record.tag] = record;
      end
    endfunction

    static function void deliver(int egress, int lane, flit_t flits[$]);
      logic [31:0]   tag = tag_of(flits[0]);
      xbar_tb_expect record;
      int            position;

      if ((tag & 32'hFFFF_0000) == JUNK_TAG) begin
        fail($sformatf("port %0d lane %0d: a flit driven while the link was down came out (tag %h)", egress, lane, tag));
        return;
      end
      if (!expect_by_tag.exists(tag)) begin
        fail($sformatf("port %0d lane %0d: unexpected packet, tag %h, head %s", egress, lane, tag, flit_text(flits[0])));
        return;
      end
      record = expect_by_tag[tag];
      if (record.delivered) begin
        fail($sformatf("port %0d lane %0d: packet %h delivered twice", egress, lane, tag));
        return;
      end
      if (record.egress != egress || record.lane != lane) begin
        fail($sformatf("packet %h from port %0d: expected at port %0d lane %0d, came out at port %0d lane %0d",
                       tag, record.ingress, record.egress, record.lane, egress, lane));
        return;
      end

      // Order: packets of one input lane reach one output lane in order
      position = -1;
      for (int index = 0; index < expected[record.ingress][egress][lane].size(); index++) begin
        if (expected[record.ingress][egress][lane][index] == record) begin
          position = index;
          break;
        end
        if (!expected[record.ingress][egress][lane][index].optional)
          break;
      end
      if (position < 0) begin
        fail($sformatf("port %0d lane %0d: packet %h from port %0d overtook an earlier packet of its lane",
                       egress, lane, tag, record.ingress));
        position = 0;
        for (int index = 0; index < expected[record.ingress][egress][lane].size(); index++)
          if (expected[record.ingress][egress][lane][index] == record)
            position = index;
      end
      for (int index = 0; index < position; index++) begin
        expected[record.ingress][egress][lane].pop_front();
        lost_packets++;
      end
      void'(expected[record.ingress][egress][lane].pop_front());

      record.delivered  = 1'b1;
      record.head_cycle = head_seen[egress][lane];
      record.tail_cycle = cycle;
      delivered_packets++;
      if (flits.size() != record.flits.size()) begin
        fail($sformatf("port %0d lane %0d: packet %h has %0d flits, expected %0d", egress, lane, tag,
                       flits.size(), record.flits.size()));
        return;
      end
      foreach (flits[index])
        if (flits[index] !== record.flits[index]) begin
          fail($sformatf("port %0d lane %0d: packet %h flit %0d\n      seen     %s\n      expected %s", egress, lane,
                         tag, index, flit_text(flits[index]), flit_text(record.flits[index])));
          return;
        end
    endfunction

    static function void expect_none();
      for (int ingress = 0; ingress < PORTS; ingress++)
        for (int egress = 0; egress < PORTS; egress++)
          for (int lane = 0; lane < LANE_CODES; lane++)
            for (int index = 0; index < expected[ingress][egress][lane].size(); index++)
              expected[ingress][egress][lane][index].optional = 1'b1;
    endfunction

    static function void unsure_egress(int egress);
      egress_unsure[egress] = 1'b1;
      for (int ingress = 0; ingress < PORTS; ingress++)
        for (int lane = 0; lane < LANE_CODES; lane++)
          for (int index = 0; index < expected[ingress][egress][lane].size(); index++)
            expected[ingress][egress][lane][index].optional = 1'b1;
    endfunction

    static function int pending_required();
      int total = 0;
      for (int ingress = 0; ingress < PORTS; ingress++)
        for (int egress = 0; egress < PORTS; egress++)
          for (int lane = 0; lane < LANE_CODES; lane++)
            for (int index = 0; index < expected[ingress][egress][lane].size(); index++)
              if (!expected[ingress][egress][lane][index].optional)
                total++;
      return total;
    endfunction

    static function void close_scoreboard();
      int shown = 0;
      for (int ingress = 0; ingress < PORTS; ingress++)
        for (int egress = 0; egress < PORTS; egress++)
          for (int lane = 0; lane < LANE_CODES; lane++) begin
            for (int index = 0; index < expected[ingress][egress][lane].size(); index++) begin
              xbar_tb_expect record = expected[ingress][egress][lane][index];
              if (!record.optional) begin
                if (shown < 8)
                  fail($sformatf("packet %h from port %0d never came out at port %0d lane %0d (%0d flits%s)",
                                 record.tag, ingress, egress, lane, record.flits.size(),
                                 record.closed ? ", closed" : ""));
                shown++;
              end else begin
                lost_packets++;
              end
            end
            expected[ingress][egress][lane].delete();
          end
    endfunction

    static function void ring_request(int node, int address, bit write, logic [15:0] data, bit checked,
                                       logic [1:0] status, logic [15:0] value, string what);
      xbar_tb_ring_request request = new;
      request.node     = node;
      request.address  = address;
      request.write    = write;
      request.data     = data;
      request.checked  = checked;
      request.status   = status;
      request.value    = value;
      request.what     = what;
      request.answered = 1'b0;
      request.frame    = '0;
      ring_requests.push_back(request);
      ring_issued++;
    endfunction
  endclass

  function automatic void seed_random(int unsigned seed);
    xbar_tb_work::seed_random(seed);
  endfunction

  function automatic int unsigned random32();
    return xbar_tb_work::random32();
  endfunction

  function automatic int random_below(int limit);
    return xbar_tb_work::random_below(limit);
  endfunction

  function automatic flit_t random_flit();
    return xbar_tb_work::random_flit();
  endfunction

  function automatic flit_t route_to(flit_t head, int ingress, int egress);
    return xbar_tb_work::route_to(head, ingress, egress);
  endfunction

  function automatic xbar_tb_packet make_packet(int ingress, int lane, int egress, int length);
    return xbar_tb_work::make_packet(ingress, lane, egress, length);
  endfunction

  function automatic void set_pointer(xbar_tb_packet packet, int pointer, bit reply);
    xbar_tb_work::set_pointer(packet, pointer, reply);
  endfunction

  function automatic flit_t junk_flit(int lane, int egress, int ingress);
    return xbar_tb_work::junk_flit(lane, egress, ingress);
  endfunction

  function automatic void reset_controls();
    xbar_tb_work::reset_controls();
  endfunction

  function automatic int queued_packets();
    return xbar_tb_work::queued_packets();
  endfunction

  function automatic void collect(int port);
    xbar_tb_work::collect(port);
  endfunction

  function automatic void deliver(int egress, int lane, flit_t flits[$]);
    xbar_tb_work::deliver(egress, lane, flits);
  endfunction

  function automatic void expect_none();
    xbar_tb_work::expect_none();
  endfunction

  function automatic void unsure_egress(int egress);
    xbar_tb_work::unsure_egress(egress);
  endfunction

  function automatic int pending_required();
    return xbar_tb_work::pending_required();
  endfunction

  function automatic void close_scoreboard();
    xbar_tb_work::close_scoreboard();
  endfunction

  function automatic void ring_request(int node, int address, bit write, logic [15:0] data, bit checked,
                                       logic [1:0] status, logic [15:0] value, string what);
    xbar_tb_work::ring_request(node, address, write, data, checked, status, value, what);
  endfunction

endpackage
