// Scan shift of every chain of one level's netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  // Every chain gets this many checked bits beyond its own length.
  localparam int CHECKED = 256;
  localparam int CYCLES = LONGEST + CHECKED;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "dut.svh"

  int lengths [0:CHAINS-1];
  bit inverts [0:CHAINS-1];
  logic [CHAINS-1:0] pattern [0:CYCLES-1];
  int checked [0:CHAINS-1];
  int mismatches [0:CHAINS-1];
  int unknown [0:CHAINS-1];
  logic [63:0] state = 64'h9e3779b97f4a7c15;

  function automatic logic [63:0] next_random(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  always #5 clk = ~clk;

  initial begin
    int failures;
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      state = state ^ 64'(seed);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = LENGTHS[32 * chain +: 32];
      inverts[chain] = INVERTS[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // Bits change at the falling edge, and scan_out is read there before
    // the next bit goes in, so it shows the chain after the last rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain] && lengths[chain] > 0) begin
          logic expected;
          expected = pattern[cycle - lengths[chain]][chain] ^ inverts[chain];
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("mismatch chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      // Each input toggles with a probability of 1/8. The run is bound by
      // the activity in the functional logic, and the pattern still moves
      // both values through every stage many times.
      state = next_random(state);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = scan_in[chain] ^ (state[chain % 64] & state[(chain + 21) % 64] & state[(chain + 42) % 64]);
      end
      scan_in = pattern[cycle];
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0 || checked[chain] < CHECKED || mismatches[chain] != 0) begin
        failures++;
        $display("FAIL chain %0d: length %0d, %0d bits checked, %0d mismatches (%0d unknown)",
                 chain, lengths[chain], checked[chain], mismatches[chain], unknown[chain]);
      end else begin
        $display("PASS chain %0d: length %0d, %0d bits checked, no mismatch", chain, lengths[chain], checked[chain]);
      end
    end
    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
