// ----------------------------------------------------------------------------
// allocator_tb.sv
// Grant rate and fairness test of the switch allocator
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module allocator_tb;
  import xbar_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // +test=uniform|permutation|starvation|starving_wait|lane_order,
  // +cycles=N, +seed=N
  string test_name;
  bit    directed;
  int    cycles;
  int    seed;
  int    warmup;
  int    errors;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [PORTS-1:0]           ann_valid;
  logic [PORTS*LANE_BITS-1:0] ann_lane;
  logic [PORTS*PORT_BITS-1:0] ann_egress;
  logic [PORTS*2-1:0]         ann_type;
  logic [PORTS-1:0]           credit_valid;
  logic [PORTS*LANE_BITS-1:0] credit_lane;
  logic [PORTS-1:0]           link_up;
  logic [PORTS-1:0]           grant_valid;
  logic [PORTS*LANE_BITS-1:0] grant_lane;
  logic [PORTS*PORTS-1:0]     grant_select;

  spine_allocator dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ann_valid    (ann_valid),
    .ann_lane     (ann_lane),
    .ann_egress   (ann_egress),
    .ann_type     (ann_type),
    .credit_valid (credit_valid),
    .credit_lane  (credit_lane),
    .link_up      (link_up),
    .grant_valid  (grant_valid),
    .grant_lane   (grant_lane),
    .grant_select (grant_select)
  );

  // ==========================================================================
  // Partition and receiver models
  // ==========================================================================

  int     outstanding [PORTS][LANES];
  int     remaining   [PORTS][LANES];
  int     egress      [PORTS][LANES];
  int     next_lane   [PORTS];
  logic   seen_valid  [PORTS];
  int     seen_lane   [PORTS];
  int     queued      [PORTS][LANES][$];
  int     ungranted   [PORTS][LANES];
  int     held        [PORTS][LANES];
  int     credit_next [PORTS];
  longint freed_at    [PORTS][LANES][$];
  longint granted     [PORTS];
  longint cycle;

  // Destination of a new packet
  function automatic int pick_egress(int input_port, int lane);
    if (test_name == "permutation")
      return (input_port + 3) % PORTS;
    if (test_name == "starvation")
      return input_port == 0 ? 1 + lane % 2 : input_port;
    return $urandom_range(PORTS - 1);
  endfunction

  // Inputs that offer traffic
  function automatic bit offering(int input_port);
    return test_name != "starvation" || input_port <= 2;
  endfunction

  always @(posedge clk) begin
    if (rst_n && !directed) begin
      logic [PORTS-1:0]           valid_next;
      logic [PORTS*LANE_BITS-1:0] lane_next;
      logic [PORTS*PORT_BITS-1:0] egress_next;
      logic [PORTS*2-1:0]         type_next;
      logic [PORTS-1:0]           credit_next_valid;
      logic [PORTS*LANE_BITS-1:0] credit_next_lane;

      cycle++;
      valid_next = '0;
      lane_next = '0;
      egress_next = '0;
      type_next = '0;
      credit_next_valid = '0;
      credit_next_lane = '0;

      // Grants against the announced order
      for (int i = 0; i < PORTS; i++) begin
        if (grant_valid[i]) begin
          int lane;
          int output_port;

          lane = grant_lane[i*LANE_BITS +: LANE_BITS];
          if (queued[i][lane].size() == 0) begin
            $error("grant to input %0d lane %0d with nothing announced", i, lane);
            errors++;
          end else begin
            output_port = queued[i][lane].pop_front();
            if (!grant_select[output_port*PORTS + i]) begin
              $error("select of output %0d misses input %0d", output_port, i);
              errors++;
            end
            if (cycle > warmup)
              granted[i]++;
            freed_at[output_port][lane].push_back(cycle + 10);
            held[output_port][lane]++;
            if (held[output_port][lane] > LANE_DEPTH) begin
              $error("output %0d lane %0d overrun", output_port, lane);
              errors++;
            end
          end
        end
      end

      // Grant input register
      for (int i = 0; i < PORTS; i++) begin
        if (seen_valid[i])
          outstanding[i][seen_lane[i]]--;
        seen_valid[i] = grant_valid[i];
        seen_lane[i] = grant_lane[i*LANE_BITS +: LANE_BITS];
      end

      // Announcements, one lane a cycle in round-robin order
      for (int i = 0; i < PORTS; i++) begin
        int pick;

        pick = -1;
        if (offering(i)) begin
          for (int step = 0; step < LANES; step++) begin
            int lane;

            lane = (next_lane[i] + step) % LANES;
            if (pick < 0 && outstanding[i][lane] < QUEUE_DEPTH)
              pick = lane;
          end
        end

        if (pick >= 0) begin
          int kind;

          next_lane[i] = (pick + 1) % LANES;
          if (remaining[i][pick] == 0) begin
            remaining[i][pick] = $urandom_range(8, 1);
            egress[i][pick] = pick_egress(i, pick);
            kind = remaining[i][pick] == 1 ? 3 : 2;
          end else begin
            kind = remaining[i][pick] == 1 ? 1 : 0;
          end
          remaining[i][pick]--;
          outstanding[i][pick]++;
          queued[i][pick].push_back(egress[i][pick]);
          valid_next[i] = 1'b1;
          lane_next[i*LANE_BITS +: LANE_BITS] = LANE_BITS'(pick);
          egress_next[i*PORT_BITS +: PORT_BITS] = PORT_BITS'(egress[i][pick]);
          type_next[i*2 +: 2] = 2'(kind);
        end
      end

      // Receivers free ten cycles later and return a credit a cycle
      for (int o = 0; o < PORTS; o++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          while (freed_at[o][lane].size() > 0 && freed_at[o][lane][0] <= cycle) begin
            void'(freed_at[o][lane].pop_front());
            ungranted[o][lane]++;
            held[o][lane]--;
          end
        end

        for (int step = 0; step < LANES; step++) begin
          int lane;

          lane = (credit_next[o] + step) % LANES;
          if (!credit_next_valid[o] && ungranted[o][lane] >= CREDIT_FLITS) begin
            credit_next_valid[o] = 1'b1;
            credit_next_lane[o*LANE_BITS +: LANE_BITS] = LANE_BITS'(lane);
            ungranted[o][lane] -= CREDIT_FLITS;
            credit_next[o] = (lane + 1) % LANES;
          end
        end
      end

      ann_valid <= valid_next;
      ann_lane <= lane_next;
      ann_egress <= egress_next;
      ann_type <= type_next;
      credit_valid <= credit_next_valid;
      credit_lane <= credit_next_lane;
    end
  end

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Each input lane announces the flits of one packet in turn; a packet of
  // length 0 runs until the case ends. Inputs are driven and outputs read
  // on the falling edge, and edges are numbered as they pass.
  longint edge_count;
  int     stream_egress  [PORTS][LANES];
  int     stream_length  [PORTS][LANES];
  int     stream_sent    [PORTS][LANES];
  bit     stream_on      [PORTS][LANES];
  bit     stream_held    [PORTS][LANES];
  int     pending        [PORTS][LANES];
  int     in_queue       [PORTS][LANES];
  int     credit_model   [PORTS][LANES];
  bit     credit_paused  [PORTS];
  int     announce_next  [PORTS];
  int     seen_output    [PORTS];
  int     seen_lane_now  [PORTS];
  longint pushed_at      [PORTS][LANES];

  always @(posedge clk)
    edge_count++;

  task automatic restart();
    rst_n <= 1'b0;
    ann_valid <= '0;
    credit_valid <= '0;
    for (int i = 0; i < PORTS; i++) begin
      announce_next[i] = 0;
      credit_paused[i] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        stream_on[i][lane] = 1'b0;
        stream_held[i][lane] = 1'b0;
        stream_sent[i][lane] = 0;
        pending[i][lane] = 0;
        credit_model[i][lane] = 0;
      end
    end
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    link_up <= '1;
  endtask

  function automatic void open_stream(int i, int lane, int output_port, int length);
    stream_on[i][lane] = 1'b1;
    stream_held[i][lane] = 1'b0;
    stream_egress[i][lane] = output_port;
    stream_length[i][lane] = length;
    stream_sent[i][lane] = 0;
  endfunction

  // One cycle: take the grants just registered, then drive announcements
  // and credits for the next edge. A lane announces only while it has
  // fewer than QUEUE_DEPTH announced, ungranted flits.
  task automatic step();
    logic [PORTS-1:0]           valid_next;
    logic [PORTS*LANE_BITS-1:0] lane_next;
    logic [PORTS*PORT_BITS-1:0] egress_next;
    logic [PORTS*2-1:0]         type_next;
    logic [PORTS-1:0]           credit_next_valid;
    logic [PORTS*LANE_BITS-1:0] credit_next_lane;

    @(negedge clk);
    for (int i = 0; i < PORTS; i++) begin
      seen_output[i] = -1;
      seen_lane_now[i] = -1;
      if (grant_valid[i]) begin
        seen_lane_now[i] = grant_lane[i*LANE_BITS +: LANE_BITS];
        for (int o = 0; o < PORTS; o++)
          if (grant_select[o*PORTS + i])
            seen_output[i] = o;
        if (seen_output[i] < 0 || pending[i][seen_lane_now[i]] == 0) begin
          $error("input %0d granted lane %0d with nothing announced", i, seen_lane_now[i]);
          errors++;
        end else begin
          pending[i][seen_lane_now[i]]--;
          credit_model[seen_output[i]][seen_lane_now[i]]--;
        end
      end
    end

    // Request queues as the edge just passed left them, which the next
    // cycle's grants are formed from
    in_queue = pending;

    valid_next = '0;
    lane_next = '0;
    egress_next = '0;
    type_next = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int step = 0; step < LANES && !valid_next[i]; step++) begin
        int lane;

        lane = (announce_next[i] + step) % LANES;
        if (stream_on[i][lane] && !stream_held[i][lane] && pending[i][lane] < QUEUE_DEPTH &&
            (stream_length[i][lane] == 0 || stream_sent[i][lane] < stream_length[i][lane])) begin
          int kind;
          bit first;
          bit last;

          first = stream_sent[i][lane] == 0;
          last = stream_sent[i][lane] == stream_length[i][lane] - 1;
          kind = first ? (last ? 3 : 2) : (last ? 1 : 0);
          valid_next[i] = 1'b1;
          lane_next[i*LANE_BITS +: LANE_BITS] = LANE_BITS'(lane);
          egress_next[i*PORT_BITS +: PORT_BITS] = PORT_BITS'(stream_egress[i][lane]);
          type_next[i*2 +: 2] = 2'(kind);
          stream_sent[i][lane]++;
          pending[i][lane]++;
          pushed_at[i][lane] = edge_count + 1;
          announce_next[i] = (lane + 1) % LANES;
        end
      end
    end

    // Every output lane is kept near 48 flits of credit
    credit_next_valid = '0;
    credit_next_lane = '0;
    for (int o = 0; o < PORTS; o++) begin
      int low;

      low = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (!credit_paused[o] && credit_model[o][lane] < 48 && (low < 0 || credit_model[o][lane] < credit_model[o][low]))
          low = lane;
      if (low >= 0) begin
        credit_next_valid[o] = 1'b1;
        credit_next_lane[o*LANE_BITS +: LANE_BITS] = LANE_BITS'(low);
        credit_model[o][low] += CREDIT_FLITS;
      end
    end

    ann_valid <= valid_next;
    ann_lane <= lane_next;
    ann_egress <= egress_next;
    ann_type <= type_next;
    credit_valid <= credit_next_valid;
    credit_lane <= credit_next_lane;
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // A head waits on lane L of input V for output O, whose lane L input B
  // holds open. V also sends to O2 on two other lanes, and input C sends
  // to O2 and to O3, where input D always wins. In a cycle in which both
  // V and C have a flit for O2, and V asked for O2 alone and C for both
  // outputs in the cycle before, V ranks above C until its lane has waited
  // 63 cycles with credit and starves, and below C from then on.
  task automatic starving_wait_case(int victim, int lane, int second, output int waited);
    int     blocker;
    int     rival;
    int     winner;
    int     first;
    int     third;
    int     lane_a;
    int     lane_b;
    longint entered;
    longint last_won;
    longint first_lost;
    bit     victim_before;
    bit     rival_before;

    blocker = (victim + 1) % PORTS;
    rival = (victim + 2) % PORTS;
    winner = (victim + 3) % PORTS;
    first = (victim + 3) % PORTS;
    third = 0;
    while (third == first || third == second)
      third++;
    lane_a = (lane + 1) % LANES;
    lane_b = (lane + 2) % LANES;

    restart();
    steps(40);

    // Lane L of output O owned by B
    open_stream(blocker, lane, first, 2);
    step();
    stream_held[blocker][lane] = 1'b1;
    steps(6);
    if (pending[blocker][lane] != 0) begin
      $error("case %0d/%0d/%0d: head of input %0d not granted", victim, lane, second, blocker);
      errors++;
    end

    open_stream(winner, lane_b, third, 0);
    steps(4);
    open_stream(rival, lane_a, third, 0);
    open_stream(rival, (lane + 3) % LANES, third, 0);
    steps(16);

    // V's head enters the request queue at edge entered. C's packet to O2
    // starts a little later, so that its own wait ends after V's.
    open_stream(victim, lane, first, 2);
    step();
    entered = pushed_at[victim][lane];
    open_stream(victim, lane_a, second, 0);
    open_stream(victim, lane_b, second, 0);
    steps(4);
    open_stream(rival, lane, second, 0);

    last_won = -1;
    first_lost = -1;
    victim_before = 1'b0;
    rival_before = 1'b0;
    // V's own lanes to O2 starve in their turn from about 95 cycles on
    while (edge_count < entered + 80) begin
      bit victim_ready;
      bit rival_ready;
      bit rival_both;

      victim_ready = in_queue[victim][lane_a] + in_queue[victim][lane_b] > 0;
      rival_ready = in_queue[rival][lane] > 0;
      rival_both = rival_ready && in_queue[rival][lane_a] + in_queue[rival][(lane + 3) % LANES] > 0;
      step();
      if (victim_ready && rival_ready && victim_before && rival_before) begin
        if (seen_output[victim] == second) begin
          if (first_lost >= 0) begin
            $error("case %0d/%0d/%0d: input %0d won output %0d at edge +%0d after losing it at +%0d", victim, lane,
                   second, victim, second, edge_count - entered, first_lost - entered);
            errors++;
          end
          last_won = edge_count;
        end else if (first_lost < 0) begin
          first_lost = edge_count;
        end
      end
      if (seen_output[victim] >= 0 && seen_output[victim] != second) begin
        $error("case %0d/%0d/%0d: input %0d granted at output %0d", victim, lane, second, victim, seen_output[victim]);
        errors++;
      end
      victim_before = victim_ready;
      rival_before = rival_both;
    end
    waited = last_won < 0 ? -1 : int'(last_won - entered);

    // The starving head takes its lane as soon as B's tail is granted
    stream_held[blocker][lane] = 1'b0;
    steps(12);
    if (stream_sent[victim][lane] != 2 || pending[victim][lane] != 0) begin
      $error("case %0d/%0d/%0d: starving packet of input %0d not granted after the lane was freed", victim, lane, second,
             victim);
      errors++;
    end
  endtask

  task automatic run_starving_wait();
    int lowest;
    int highest;

    lowest = 1000;
    highest = -1000;
    for (int victim = 0; victim < PORTS; victim++)
      for (int lane = 0; lane < LANES; lane++)
        for (int second = 0; second < PORTS; second++) begin
          int waited;

          if (second == (victim + 3) % PORTS)
            continue;
          starving_wait_case(victim, lane, second, waited);
          if (waited < lowest)
            lowest = waited;
          if (waited > highest)
            highest = waited;
          // 63 cycles of waiting and one more for the rank register, with a
          // cycle either way
          if (waited < 63 || waited > 65) begin
            $error("case %0d/%0d/%0d: last grant to input %0d at the other output %0d edges after its head entered the queue",
                   victim, lane, second, victim, waited);
            errors++;
          end
        end
    $display("FIGURE allocator_starving_last_grant_edges %0d to %0d", lowest, highest);
  endtask

  // Input V sends on every lane to a different output with no rival, so
  // every output grants it in every cycle and it accepts its lanes in
  // round-robin order. The queues are filled while the outputs hold no
  // credit, so that every lane keeps a flit waiting.
  task automatic run_lane_order();
    int checked;

    checked = 0;
    for (int victim = 0; victim < PORTS; victim++) begin
      int previous;
      int ready [LANES];

      restart();
      for (int o = 0; o < PORTS; o++)
        credit_paused[o] = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        open_stream(victim, lane, (victim + 1 + lane) % PORTS, 0);
      steps(20);
      for (int o = 0; o < PORTS; o++)
        credit_paused[o] = 1'b0;

      previous = -1;
      // Each lane waits three cycles in four, so it would starve after
      // about 84 cycles and then be taken first
      for (int cycle_index = 0; cycle_index < 60; cycle_index++) begin
        for (int lane = 0; lane < LANES; lane++)
          ready[lane] = in_queue[victim][lane];
        step();
        if (seen_lane_now[victim] >= 0 && previous >= 0) begin
          int wanted;

          wanted = -1;
          for (int offset = 1; offset <= LANES && wanted < 0; offset++)
            if (ready[(previous + offset) % LANES] > 0)
              wanted = (previous + offset) % LANES;
          if (seen_lane_now[victim] != wanted) begin
            $error("edge %0d: input %0d accepted lane %0d after lane %0d, expected lane %0d", edge_count, victim, seen_lane_now[victim],
                   previous, wanted);
            errors++;
          end
          checked++;
        end
        if (seen_lane_now[victim] >= 0)
          previous = seen_lane_now[victim];
      end
    end
    $display("FIGURE allocator_lane_order_grants %0d", checked);
  endtask

  // ==========================================================================
  // Run and judge
  // ==========================================================================

  initial begin
    real rate [PORTS];
    real lowest;
    real mean;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "uniform";
    directed = test_name == "starving_wait" || test_name == "lane_order";
    edge_count = 0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    warmup = 200;
    errors = 0;
    cycle = 0;

    for (int i = 0; i < PORTS; i++) begin
      next_lane[i] = 0;
      seen_valid[i] = 1'b0;
      seen_lane[i] = 0;
      granted[i] = 0;
      credit_next[i] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        outstanding[i][lane] = 0;
        remaining[i][lane] = 0;
        egress[i][lane] = 0;
        ungranted[i][lane] = LANE_DEPTH;
        held[i][lane] = 0;
      end
    end

    ann_valid = '0;
    ann_lane = '0;
    ann_egress = '0;
    ann_type = '0;
    credit_valid = '0;
    credit_lane = '0;
    link_up = '0;
    if (directed) begin
      if (test_name == "starving_wait")
        run_starving_wait();
      else
        run_lane_order();
      if (errors == 0)
        $display("TEST PASS %s", test_name);
      else
        $display("TEST FAIL %s", test_name);
      $finish;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    link_up <= '1;
    repeat (cycles) @(posedge clk);

    lowest = 100.0;
    mean = 0.0;
    for (int i = 0; i < PORTS; i++) begin
      rate[i] = 100.0 * real'(granted[i]) / real'(cycles - warmup);
      mean += rate[i] / PORTS;
      if (rate[i] < lowest)
        lowest = rate[i];
    end

    // Limits per test
    case (test_name)
      "uniform": begin
        $display("FIGURE allocator_uniform_lowest_pct %0.1f", lowest);
        $display("FIGURE allocator_uniform_mean_pct %0.1f", mean);
        if (lowest < 65.0) begin
          $error("uniform: lowest input %0.1f%% under 65%%", lowest);
          errors++;
        end
      end
      "permutation": begin
        $display("FIGURE allocator_permutation_lowest_pct %0.1f", lowest);
        if (lowest < 99.0) begin
          $error("permutation: lowest input %0.1f%% under 99%%", lowest);
          errors++;
        end
      end
      "starvation": begin
        $display("FIGURE allocator_starved_input_pct %0.1f", rate[0]);
        if (rate[0] < 5.0) begin
          $error("starvation: input 0 served %0.1f%% of cycles", rate[0]);
          errors++;
        end
      end
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    if (errors == 0)
      $display("TEST PASS %s", test_name);
    else
      $display("TEST FAIL %s", test_name);
    $finish;
  end

endmodule
