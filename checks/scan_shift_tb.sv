// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift a random pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH  = `SCAN_WIDTH;
  localparam int CHAINS = 64;
  localparam int LONGEST = 8192;

  logic             core_clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             scan_en  = 1'b1;
  logic [WIDTH-1:0] scan_in  = '0;
  wire  [WIDTH-1:0] scan_out;

  // Both domains shift at 100 MHz, in phase.
  always #5 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  `SCAN_TOP dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain table
  int chains;
  int bit_of  [CHAINS];
  int length  [CHAINS];
  int invert  [CHAINS];
  bit pattern [CHAINS][LONGEST*2];
  int compared[CHAINS];
  int wrong   [CHAINS];
  int longest;
  int seed;

  initial begin
    if (!$value$plusargs("chains=%d", chains)) $fatal(1, "no chain table");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      void'($value$plusargs($sformatf("bit_%0d=%%d", c), bit_of[c]));
      void'($value$plusargs($sformatf("length_%0d=%%d", c), length[c]));
      void'($value$plusargs($sformatf("invert_%0d=%%d", c), invert[c]));
      if (length[c] > longest) longest = length[c];
    end
    if (longest > LONGEST) $fatal(1, "chain of %0d flops is longer than the bench allows", longest);
  end

  // Shift
  // After rising edge n, a chain of L flops shows the bit driven ahead
  // of edge n-L+1, inverted once for every flop.
  initial begin
    void'($urandom(seed));
    #1;
    for (int cycle = 0; cycle < 2 * longest + 2; cycle++) begin
      for (int c = 0; c < chains; c++) begin
        pattern[c][cycle] = 1'($urandom);
        scan_in[bit_of[c]] = pattern[c][cycle];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int c = 0; c < chains; c++) begin
        int first;
        first = cycle - length[c] + 1;
        if (first >= 0 && first < length[c]) begin
          compared[c]++;
          if (scan_out[bit_of[c]] !== (pattern[c][first] ^ 1'(invert[c]))) wrong[c]++;
        end
      end
    end

    // Results
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < chains; c++) begin
        $display("scan chain %2d  %5d flops  %5d bits compared  %5d wrong",
                 bit_of[c], length[c], compared[c], wrong[c]);
        if (wrong[c] != 0 || compared[c] != length[c]) failed++;
      end
      if (failed == 0) $display("SCAN PASS %0d chains", chains);
      else $display("SCAN FAIL %0d of %0d chains", failed, chains);
    end
    $finish;
  end

endmodule
