// Divide-by-two control clock, made by gating the core clock every second cycle.
module rop_clock_divider (
  input  wire clk,
  input  wire scan_en,
  output wire ctl_clk,
  output reg  ctl_phase
);

  reg toggle;

  // No reset: the divider keeps running through both resets. The if form also
  // settles an unknown start value in a four-state simulation.
  always @(posedge clk) begin
    if (toggle)
      toggle <= 1'b0;
    else
      toggle <= 1'b1;
  end

  // High in the core cycle whose closing edge is a control clock edge
  always @(posedge clk) begin
    if (toggle)
      ctl_phase <= 1'b0;
    else
      ctl_phase <= 1'b1;
  end

  rop_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (toggle),
    .test_enable (scan_en),
    .clk_out     (ctl_clk)
  );

endmodule
