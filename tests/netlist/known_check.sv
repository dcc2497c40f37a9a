`timescale 1ns/1ps

module known_check #(
  parameter int    WIDTH = 1,
  parameter string NAMES [WIDTH] = '{default: "?"}
) (
  input logic             clk,
  input wire  [WIDTH-1:0] value
);

  // Cycle n is sampled just after the nth rising edge from the call on.
  // Every bit must be 0 or 1 from cycle first_checked to cycle cycles.
  task automatic watch(input int first_checked, input int cycles, output int failures);
    int unknown_cycles [WIDTH];
    int last_unknown   [WIDTH];
    int known_from;

    failures = 0;
    known_from = 1;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      unknown_cycles[bit_index] = 0;
      last_unknown[bit_index] = 0;
    end

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(posedge clk);
      #0.1;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if ($isunknown(value[bit_index])) begin
          last_unknown[bit_index] = cycle;
          known_from = cycle + 1;
          if (cycle >= first_checked)
            unknown_cycles[bit_index]++;
        end
      end
    end

    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (unknown_cycles[bit_index] > 0) begin
        $error("x check: %s unknown in %0d of cycles %0d to %0d, the last being cycle %0d",
               NAMES[bit_index], unknown_cycles[bit_index], first_checked, cycles, last_unknown[bit_index]);
        failures++;
      end
    end
    if (known_from <= cycles)
      $display("x check: all %0d control outputs known from cycle %0d to cycle %0d (checked from cycle %0d)",
               WIDTH, known_from, cycles, first_checked);
    else
      $display("x check: a control output is still unknown in cycle %0d", cycles);
  endtask

endmodule
