// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps
module scan_shift_tb;

  import scan_shift_setup::*;

  // Pattern timing, in shift cycles
  // A walking one follows GAP zeros, so its arrival is the first change after a run of GAP equal
  // bits. The chain's number follows it, two bits per bit, so a crossed chain names its source.
  localparam int GAP = 16;
  localparam int ID_BITS = 8;
  localparam int FLUSH = LIMIT + GAP;
  localparam int WALK = FLUSH + GAP;
  localparam int CYCLES = WALK + LIMIT + 2 * ID_BITS + 2 * GAP;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] trace [CYCLES];

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic logic pattern(int chain, int cycle);
    int offset;
    if (cycle < 0)
      return 1'bx;
    if (cycle < FLUSH)
      return cycle[0];
    if (cycle < WALK)
      return 1'b0;
    if (cycle == WALK)
      return 1'b1;
    offset = cycle - WALK - 1;
    if (offset < 2 * ID_BITS)
      return chain[offset / 2] ^ offset[0];
    if (offset < 2 * ID_BITS + GAP)
      return 1'b0;
    return cycle[0];
  endfunction

  // Arrival of the walking one: the first change after GAP equal known bits
  function automatic int arrival(int chain);
    for (int cycle = GAP; cycle < CYCLES; cycle++) begin
      logic run_value;
      bit steady;
      run_value = trace[cycle - GAP][chain];
      steady = !$isunknown(run_value);
      for (int back = cycle - GAP + 1; back < cycle && steady; back++)
        steady = trace[back][chain] === run_value;
      if (steady && trace[cycle][chain] === !run_value)
        return cycle;
    end
    return -1;
  endfunction

  // Shift
  // Inputs change and outputs are sampled 1 ns before each rising edge.
  initial begin
    int failed;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #9;
      trace[cycle] = scan_out;
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // Judge each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int seen;
      int length;
      int source;
      int wrong;
      int inverted;
      int first_wrong;
      logic parity;
      logic bit_value;

      seen = arrival(chain);
      if (seen < 0) begin
        $display("CHAIN %0d length - FAIL no walking one within %0d cycles", chain, LIMIT);
        failed++;
        continue;
      end
      length = seen - WALK;
      if (length < 1) begin
        $display("CHAIN %0d length %0d FAIL output changes before the walking one can arrive", chain, length);
        failed++;
        continue;
      end

      // Source chain from the number that follows the walking one
      parity = length[0];
      source = 0;
      for (int index = 0; index < ID_BITS; index++) begin
        bit_value = trace[seen + 1 + 2 * index][chain] ^ parity;
        if ($isunknown(bit_value) || (trace[seen + 2 + 2 * index][chain] ^ parity) !== !bit_value) begin
          source = -1;
          break;
        end
        source |= int'(bit_value) << index;
      end

      // Whole stream against the pattern shifted by the length, inverted once per flop
      wrong = 0;
      inverted = 0;
      first_wrong = -1;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern(chain, cycle - length) ^ parity;
        if (trace[cycle][chain] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
        if (trace[cycle][chain] !== !expected)
          inverted++;
      end

      if (source < 0)
        $display("CHAIN %0d length %0d FAIL the chain number after the walking one is unreadable", chain, length);
      else if (source != chain)
        $display("CHAIN %0d length %0d FAIL crossed: carries scan_in[%0d]", chain, length, source);
      else if (wrong != 0 && inverted == 0)
        $display("CHAIN %0d length %0d FAIL polarity: output is inverted against the parity of the length", chain, length);
      else if (wrong != 0)
        $display("CHAIN %0d length %0d FAIL %0d wrong bits, first in cycle %0d (%b)", chain, length, wrong, first_wrong,
                 trace[first_wrong][chain]);
      else
        $display("CHAIN %0d length %0d PASS", chain, length);
      if (source != chain || wrong != 0)
        failed++;
    end
    $display("SCAN CHAINS %0d FAILED %0d CYCLES %0d", CHAINS, failed, CYCLES);
    $finish;
  end

endmodule
