// Fill port registers, the row count of the line being filled and its completion.
module rop_slice_fill (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  // port
  input  wire         fill_hold,
  input  wire         fill_valid,
  input  wire [4:0]   fill_line,
  input  wire [255:0] fill_data,

  // row write, in the cycle after the row is on the port
  output wire         hold,
  output wire         write_valid,
  output wire [4:0]   write_line,
  output wire [2:0]   write_row,
  output wire [255:0] write_data,

  // all eight rows written at the end of this cycle
  output wire         complete
);

  reg         hold_q;
  reg         valid_q;
  reg [4:0]   line_q;
  reg [255:0] data_q;
  reg [2:0]   row_q;

  always @(posedge clk) begin
    if (reset) begin
      hold_q  <= 1'b0;
      valid_q <= 1'b0;
      row_q   <= 3'd0;
    end else begin
      hold_q  <= fill_hold;
      valid_q <= fill_valid;
      row_q   <= row_q + {2'd0, valid_q};
    end
  end

  // Row data loads only with a row
  wire row_clk;

  rop_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .clk_out     (row_clk)
  );

  always @(posedge row_clk) begin
    line_q <= fill_line;
    data_q <= fill_data;
  end

  assign hold        = hold_q;
  assign write_valid = valid_q;
  assign write_line  = line_q;
  assign write_row   = row_q;
  assign write_data  = data_q;
  assign complete    = valid_q & (row_q == 3'd7);

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset register and the pipeline ahead of it cannot give alone. Only
  // assertions read the counter, so synthesis removes it, and its initial
  // value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (reset)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  // Rows of one line come in eight consecutive cycles under a raised hold.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) valid_q && (row_q != 3'd7) |-> fill_valid && (fill_line == line_q));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) valid_q |-> hold_q);

endmodule
