`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int DEPTH  = 16384  // longest shift the history holds
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in = 'x,
  input  wire  [CHAINS-1:0] scan_out
);

  bit   sent     [CHAINS][DEPTH];
  logic received [CHAINS][DEPTH];

  // Outside a shift the chains take zeros. Until one starts they take X, so
  // that no flop is known before the first bit goes in.
  task automatic idle();
    scan_in = '0;
  endtask

  // Each chain starts the 16-bit LFSR from its own seed, so that a crossed or
  // shorted chain shows as wrong bits
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return state[0] ? (state >> 1) ^ 16'hB400 : state >> 1;
  endfunction

  // SHIFT AND CHECK
  // Flops start unknown and take only scan_in while shifting, so scan_out
  // turns known exactly one chain length after the first bit went in. Every
  // later bit must then be the bit sent that many cycles before, inverted
  // once for each flop.
  task automatic run(output int failures);
    int expected [CHAINS];
    int expected_flops;
    int longest;
    int cycles;
    int found_total;
    logic [15:0] state [CHAINS];

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), expected[chain])) begin
        $error("scan shift: no expected length for chain %0d", chain);
        failures++;
        expected[chain] = 0;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      state[chain] = 16'hACE1 ^ (16'h2B1D * (chain + 1));
    end
    if (!$value$plusargs("scan_flops=%d", expected_flops)) begin
      $error("scan shift: no scan flop count");
      failures++;
      expected_flops = 0;
    end
    cycles = longest + 512;
    if (cycles > DEPTH) begin
      $error("scan shift: %0d cycles do not fit the history of %0d", cycles, DEPTH);
      failures++;
      cycles = DEPTH;
    end
    if (failures > 0)
      return;

    $display("scan shift: %0d cycles on %0d chains", cycles, CHAINS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][cycle] = scan_out[chain];
    end

    found_total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int first_wrong;
      bit inverting;

      length = 0;
      for (int cycle = 0; cycle < cycles && length == 0; cycle++)
        if (!$isunknown(received[chain][cycle]))
          length = cycle + 1;
      if (length == 0) begin
        $error("scan shift: chain %0d: scan_out stays unknown for %0d cycles (expected %0d flops)",
               chain, cycles, expected[chain]);
        failures++;
        continue;
      end

      inverting = length % 2;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverting)) begin
          if (wrong == 0)
            first_wrong = cycle;
          wrong++;
        end
      end
      found_total += length;

      if (wrong > 0) begin
        $error("scan shift: chain %0d: %0d of %0d bits wrong after %0d flops, the first in cycle %0d",
               chain, wrong, cycles - length + 1, length, first_wrong);
        failures++;
      end else if (length != expected[chain]) begin
        $error("scan shift: chain %0d: %0d flops where the stitch made %0d", chain, length, expected[chain]);
        failures++;
      end else begin
        $display("scan shift: chain %0d: %0d flops, %s, %0d bits matched",
                 chain, length, inverting ? "inverting" : "not inverting", cycles - length + 1);
      end
    end

    if (found_total != expected_flops) begin
      $error("scan shift: the chains hold %0d flops of the %0d in the netlist", found_total, expected_flops);
      failures++;
    end
  endtask

endmodule
