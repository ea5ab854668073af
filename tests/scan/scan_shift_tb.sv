// Scan shift through every traced chain of a gate-level netlist
//
// scan_dut.svh is written by scripts/scan_shift.py. It declares scan_in and
// scan_out, places the design with scan_en and test_mode high and every other
// input idle, and gives each chain's port index, traced length and inversion
// parity. Each chain takes a pseudo-random pattern of length + MARGIN bits,
// which must come out of scan_out exactly CHAIN_LENGTH shift edges later,
// inverted where the parity is 1.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam time SHIFT_PERIOD = 10ns;

  logic clk = 1'b0;

  `include "scan_dut.svh"

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // One 31-bit LFSR a chain, seeded apart
  function automatic logic [30:0] lfsr_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  logic [30:0] state [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];

  int longest;
  int edges;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[c]) begin
      if (CHAIN_LENGTH[c] > longest) longest = CHAIN_LENGTH[c];
      state[c] = 31'h1234_5678 ^ (31'(SEED) * 31'd7919) ^ (31'(c + 1) << 8);
      errors[c] = 0;
      checked[c] = 0;
    end
    edges = 2 * longest + MARGIN;

    // Bits change on the falling edge and are sampled on it, half a period
    // away from every shift edge
    for (int edge_count = 0; edge_count <= edges; edge_count++) begin
      @(negedge clk);
      foreach (CHAIN_INDEX[c]) begin
        automatic int k = CHAIN_INDEX[c];
        automatic int delay = CHAIN_LENGTH[c];
        if (edge_count >= delay && edge_count - delay < delay + MARGIN) begin
          automatic bit expected = sent[c][edge_count - delay] ^ CHAIN_PARITY[c];
          checked[c]++;
          if (scan_out[k] !== expected) begin
            if (errors[c] < 5)
              $display("chain %0d mismatch: bit %0d of the pattern, scan_out %b, expected %b",
                       k, edge_count - delay, scan_out[k], expected);
            errors[c]++;
          end
        end
        state[c] = lfsr_next(state[c]);
        scan_in[k] = state[c][0];
        sent[c].push_back(state[c][0]);
      end
    end

    foreach (CHAIN_INDEX[c]) begin
      if (errors[c] == 0 && checked[c] == CHAIN_LENGTH[c] + MARGIN)
        $display("chain %0d: shifted %0d bits through %0d flops, parity %0d",
                 CHAIN_INDEX[c], checked[c], CHAIN_LENGTH[c], CHAIN_PARITY[c]);
      else
        $display("chain %0d: FAILED, %0d of %0d bits wrong", CHAIN_INDEX[c], errors[c], checked[c]);
    end
    if (errors.sum() != 0) $error("scan shift failed");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
