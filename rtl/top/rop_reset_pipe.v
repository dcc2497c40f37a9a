// Synchronous reset pipeline that fans a synchronized reset out to the units.
module rop_reset_pipe #(
  parameter integer STAGES   = 2,
  parameter integer BRANCHES = 1
) (
  input  wire                clk,
  input  wire                rst_in_n,
  output wire                early_n,
  output reg  [BRANCHES-1:0] rst_out_n
);

  reg [STAGES-1:0] stage_n;

  // COMMON STAGES
  always @(posedge clk) begin
    stage_n[0] <= rst_in_n;
  end

  genvar i;
  generate
    for (i = 1; i < STAGES; i = i + 1) begin : g_stage
      always @(posedge clk) begin
        stage_n[i] <= stage_n[i-1];
      end
    end
  endgenerate

  // First stage, asserted ahead of the branches
  assign early_n = stage_n[0];

  // BRANCHES
  // One register per branch, placed beside the unit that it resets. The
  // branches are equal by design and must be kept apart in synthesis.
  always @(posedge clk) begin
    rst_out_n <= {BRANCHES{stage_n[STAGES-1]}};
  end

endmodule
