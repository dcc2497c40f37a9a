// Two-stage reset synchronizer, asserted at once and released on the clock.
module rop_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg stage1_n;
  reg stage2_n;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // Test mode takes the reset straight from its pin, so that scan capture controls it
  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
