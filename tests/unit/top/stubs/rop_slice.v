// Stand-in for the blend slice, with the ports of the slice and a few testbench controls.
module rop_slice (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         quad_valid,
  input  wire [127:0] quad_color,
  input  wire [3:0]   quad_coverage,
  input  wire [23:0]  quad_tile,
  input  wire [3:0]   quad_pos,
  input  wire [2:0]   quad_state,
  output reg          quad_ready,
  input  wire         bs_valid,
  input  wire [2:0]   bs_index,
  input  wire [31:0]  bs_ctrl,
  input  wire [31:0]  bs_const,
  output wire         miss_valid,
  output wire [4:0]   miss_line,
  output wire [23:0]  miss_tile,
  output wire [1:0]   miss_surface,
  input  wire         miss_credit,
  output wire         evict_request,
  input  wire         evict_grant,
  output wire         evict_valid,
  output wire [255:0] evict_data,
  output wire [23:0]  evict_tile,
  output wire [1:0]   evict_surface,
  input  wire         fill_hold,
  input  wire         fill_valid,
  input  wire [4:0]   fill_line,
  input  wire [255:0] fill_data,
  input  wire         flush_request,
  output reg          flush_done,
  output reg          busy
);

  // testbench controls
  reg       ready_level = 1'b1;
  reg       busy_level  = 1'b0;
  reg [7:0] flush_delay = 8'd5;

  // scan passes straight through, so the chain order can be traced
  assign scan_out = scan_in;

  assign miss_valid    = 1'b0;
  assign miss_line     = 5'd0;
  assign miss_tile     = 24'd0;
  assign miss_surface  = 2'd0;
  assign evict_request = 1'b0;
  assign evict_valid   = 1'b0;
  assign evict_data    = 256'd0;
  assign evict_tile    = 24'd0;
  assign evict_surface = 2'd0;

  // blend-state copy
  reg [31:0] copy_ctrl  [0:7];
  reg [31:0] copy_const [0:7];
  reg [31:0] bs_writes;

  always @(posedge clk) begin
    if (!rst_n)
      bs_writes <= 32'd0;
    else if (bs_valid) begin
      copy_ctrl[bs_index]  <= bs_ctrl;
      copy_const[bs_index] <= bs_const;
      bs_writes            <= bs_writes + 32'd1;
    end
  end

  // quads taken while in reset are an error of the top
  reg [31:0] quads_in_reset;

  initial quads_in_reset = 32'd0;

  always @(posedge clk) begin
    if (!rst_n && quad_valid === 1'b1)
      quads_in_reset <= quads_in_reset + 32'd1;
  end

  // ready, busy and flush
  reg [7:0] flush_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      quad_ready  <= 1'b0;
      busy        <= 1'b0;
      flush_done  <= 1'b0;
      flush_count <= 8'd0;
    end else begin
      quad_ready <= ready_level;
      busy       <= busy_level;
      flush_done <= (flush_count == 8'd1);
      if (flush_request)
        flush_count <= flush_delay;
      else if (flush_count != 8'd0)
        flush_count <= flush_count - 8'd1;
    end
  end

endmodule
