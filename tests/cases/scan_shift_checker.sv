// Shifts a pattern through every scan chain and compares what comes out

`timescale 1ns/1ps

module scan_shift_checker (
  output logic       shift_clk,
  output logic [7:0] scan_in,
  input  wire  [7:0] scan_out
);

  localparam real PERIOD_NS = 10.0;

  int chains;
  int length [8];
  bit inverted [8];
  int longest;

  // Chain lengths and inversions found in the netlist
  initial begin
    if (!$value$plusargs("scan_chains=%d", chains) || chains < 1 || chains > 8)
      $fatal(1, "no +scan_chains=N of 1 to 8");
    for (int chain = 0; chain < chains; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +scan_length%0d", chain);
      if (!$value$plusargs($sformatf("scan_invert%0d=%%d", chain), invert))
        $fatal(1, "no +scan_invert%0d", chain);
      inverted[chain] = invert[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // Pattern
  // Each chain gets its own pseudo-random sequence, long enough to fill the
  // longest chain twice, so every flop passes both values and a wrong length
  // or a broken link shows as mismatches.
  bit pattern [8][$];

  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int checked [8];
  int mismatches [8];
  int first_mismatch [8];

  initial begin
    bit [31:0] state [8];
    int bits;

    shift_clk = 1'b0;
    scan_in = '0;
    #1;
    bits = 2 * longest + 16;
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h2545F491 + 32'h9E3779B9 * chain;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < bits; cycle++)
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][7]);
      end

    // Bit k goes in before edge k + 1. After edge e the chain's last flop
    // holds bit e - length.
    for (int edge_count = 1; edge_count <= bits; edge_count++) begin
      for (int chain = 0; chain < 8; chain++)
        scan_in[chain] = pattern[chain][edge_count - 1];
      #(PERIOD_NS / 2) shift_clk = 1'b1;
      #(PERIOD_NS / 2) shift_clk = 1'b0;
      for (int chain = 0; chain < chains; chain++)
        if (edge_count >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = edge_count;
          end
        end
    end

    $display("SCAN chains %0d", chains);
    for (int chain = 0; chain < chains; chain++)
      if (mismatches[chain] > 0)
        $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches %0d, first after edge %0d",
                 chain, length[chain], inverted[chain], checked[chain], mismatches[chain],
                 first_mismatch[chain]);
      else
        $display("SCAN chain %0d length %0d inverted %0d checked %0d mismatches 0", chain,
                 length[chain], inverted[chain], checked[chain]);
    $finish;
  end

endmodule
