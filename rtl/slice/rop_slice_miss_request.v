// Miss requests to the fill controller, one for each allocated line in order, under two request credits.
module rop_slice_miss_request (
  input  wire        clk,
  input  wire        reset,

  // head of the allocation list
  input  wire        head_valid,
  input  wire        head_writeback,
  input  wire [4:0]  head_line,
  input  wire [23:0] head_tile,           // the line's new tag
  input  wire [1:0]  head_surface,
  input  wire        evict_busy,
  output wire        pop,

  // port
  output wire        miss_valid,
  output wire [4:0]  miss_line,
  output wire [23:0] miss_tile,
  output wire [1:0]  miss_surface,
  input  wire        miss_credit
);

  reg        credit_return_q;
  reg [1:0]  credits_q;
  reg        miss_valid_q;
  reg [4:0]  miss_line_q;
  reg [23:0] miss_tile_q;
  reg [1:0]  miss_surface_q;

  // A request waits for its victim's writeback and for the last row of any
  // eviction already granted, so the fill controller sees the eviction first.
  wire send = head_valid & ~head_writeback & ~evict_busy & (credits_q != 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      credit_return_q <= 1'b0;
      credits_q       <= 2'd2;
      miss_valid_q    <= 1'b0;
    end else begin
      credit_return_q <= miss_credit;
      credits_q       <= credits_q - {1'b0, send} + {1'b0, credit_return_q};
      miss_valid_q    <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      miss_line_q    <= head_line;
      miss_tile_q    <= head_tile;
      miss_surface_q <= head_surface;
    end
  end

  assign pop          = send;
  assign miss_valid   = miss_valid_q;
  assign miss_line    = miss_line_q;
  assign miss_tile    = miss_tile_q;
  assign miss_surface = miss_surface_q;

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) credits_q <= 2'd2);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) !(credits_q == 2'd2 && credit_return_q));

endmodule
