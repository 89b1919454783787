// ----------------------------------------------------------------------------
// xbar_row_checker.sv
// Row bus driver and checker, both directions
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xbar_row_checker
  import xbar_tb_pkg::*;
#(
  parameter bit EASTBOUND = 1'b1
) (
  input  logic         core_clk,
  output logic         in_valid,
  output logic [127:0] in_data,
  input  logic         out_valid,
  input  logic [127:0] out_data
);

  localparam int  LATENCY   = 3;
  localparam int  LOST      = 8;
  localparam logic [15:0] JUNK_MARK = 16'hBAD0;

  typedef struct {
    longint unsigned driven;
    logic [127:0]    data;
  } word_t;

  word_t        pending[$];
  bit           have_last;
  logic [127:0] last;
  int unsigned  count;
  string        name;

  initial begin
    in_valid  = 1'b0;
    in_data   = '0;
    have_last = 1'b0;
    last      = '0;
    count     = 0;
    name      = EASTBOUND ? "eastbound" : "westbound";
  end

  function automatic logic [127:0] word(bit junk);
    logic [127:0] data;
    for (int part = 0; part < 4; part++)
      data[32 * part +: 32] = random32();
    data[127:112] = junk ? JUNK_MARK : {EASTBOUND ? 4'hE : 4'hA, 12'(count)};
    count++;
    return data;
  endfunction

  always @(negedge core_clk) begin
    random_stream = STREAMS - 2 + int'(EASTBOUND);
    if (armed) begin

      // Output, loaded at the last rising edge
      if (out_valid === 1'b1) begin
        int found;
        found = -1;
        foreach (pending[index])
          if (pending[index].data === out_data) begin
            found = index;
            break;
          end
        if (out_data[127:112] == JUNK_MARK)
          fail($sformatf("row %s: a word driven before the row bus accepts came out", name));
        else if (found < 0)
          fail($sformatf("row %s: word %h came out that was not sent, or came out twice", name, out_data));
        else begin
          int latency;
          latency = int'(cycle - pending[found].driven);
          if (found != 0)
            fail($sformatf("row %s: %0d words lost before %h", name, found, out_data));
          if (latency < row_latency_low)
            row_latency_low = latency;
          if (latency > row_latency_high)
            row_latency_high = latency;
          if (faulty("row") && EASTBOUND)
            latency++;
          if (latency != LATENCY)
            fail($sformatf("row %s: word %h took %0d cycles", name, out_data, latency));
          for (int index = 0; index <= found; index++)
            void'(pending.pop_front());
          row_words++;
        end
        have_last = 1'b1;
        last      = out_data;
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("row %s: valid output is %b", name, out_valid));
      end else if (have_last && (out_data !== last || faulty("row_hold") && EASTBOUND && cycle % 64 == 0)) begin
        fail($sformatf("row %s: data output changed to %h without valid", name, out_data));
        last = out_data;
      end
      while (pending.size() != 0 && cycle - pending[0].driven > LOST) begin
        fail($sformatf("row %s: word %h never came out", name, pending[0].data));
        void'(pending.pop_front());
      end

      // Input, sampled at the coming rising edge
      in_valid = 1'b0;
      if (cycle < row_accept_from && row_junk || faulty("row_junk") && cycle == row_accept_from) begin
        in_valid = 1'b1;
        in_data  = word(1'b1);
      end else if (cycle < row_accept_from) begin
        in_valid = 1'b0;
      end else if (cycle == row_accept_from || row_traffic && random_below(2) == 0) begin
        in_valid = 1'b1;
        in_data  = word(1'b0);
        pending.push_back('{cycle, in_data});
      end
    end
    random_stream = 0;
  end

  // A core reset may change the held data outputs.
  function automatic void forget_last();
    have_last = 1'b0;
  endfunction

endmodule
