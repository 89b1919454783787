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

  // +test=uniform|permutation|starvation, +cycles=N, +seed=N
  string test_name;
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
    if (rst_n) begin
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
  // Run and judge
  // ==========================================================================

  initial begin
    real rate [PORTS];
    real lowest;
    real mean;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "uniform";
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
