// Registers of the top at one slice's edge, and that slice's eviction chain stage.
module rop_slice_port (
  input  wire         clk,
  input  wire         rst_n,

  // quads from the distributor
  input  wire         quad_valid,
  input  wire [127:0] quad_color,
  input  wire [3:0]   quad_coverage,
  input  wire [23:0]  quad_tile,
  input  wire [3:0]   quad_pos,
  input  wire [2:0]   quad_state,
  output reg          quad_ready,

  // blend states, flush and status
  input  wire         bs_valid,
  input  wire [2:0]   bs_index,
  input  wire [31:0]  bs_ctrl,
  input  wire [31:0]  bs_const,
  input  wire         flush_request,
  output reg          flush_done,
  output reg          busy,

  // eviction grant
  output reg          evict_request,
  input  wire         evict_grant,

  // eviction chain, from the slice before and to the slice after
  input  wire         chain_in_valid,
  input  wire [255:0] chain_in_data,
  input  wire [23:0]  chain_in_tile,
  input  wire [1:0]   chain_in_surface,
  output reg          chain_out_valid,
  output reg  [255:0] chain_out_data,
  output reg  [23:0]  chain_out_tile,
  output reg  [1:0]   chain_out_surface,

  // slice ports
  output reg          slice_quad_valid,
  output wire [127:0] slice_quad_color,
  output wire [3:0]   slice_quad_coverage,
  output wire [23:0]  slice_quad_tile,
  output wire [3:0]   slice_quad_pos,
  output wire [2:0]   slice_quad_state,
  input  wire         slice_quad_ready,
  output reg          slice_bs_valid,
  output wire [2:0]   slice_bs_index,
  output wire [31:0]  slice_bs_ctrl,
  output wire [31:0]  slice_bs_const,
  output reg          slice_flush_request,
  input  wire         slice_flush_done,
  input  wire         slice_busy,
  input  wire         slice_evict_request,
  output reg          slice_evict_grant,
  input  wire         slice_evict_valid,
  input  wire [255:0] slice_evict_data,
  input  wire [23:0]  slice_evict_tile,
  input  wire [1:0]   slice_evict_surface
);

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      slice_quad_valid    <= 1'b0;
      slice_bs_valid      <= 1'b0;
      slice_flush_request <= 1'b0;
      slice_evict_grant   <= 1'b0;
      quad_ready          <= 1'b0;
      flush_done          <= 1'b0;
      busy                <= 1'b0;
      evict_request       <= 1'b0;
      chain_out_valid     <= 1'b0;
    end else begin
      slice_quad_valid    <= quad_valid;
      slice_bs_valid      <= bs_valid;
      slice_flush_request <= flush_request;
      slice_evict_grant   <= evict_grant;
      quad_ready          <= slice_quad_ready;
      flush_done          <= slice_flush_done;
      busy                <= slice_busy;
      evict_request       <= slice_evict_request;
      chain_out_valid     <= slice_evict_valid | chain_in_valid;
    end
  end

  // DATA
  // The registers before these hold their data between transfers, so these
  // load every cycle and need no enable. They hold the data inverted, so that
  // each loads straight from the inverted output of the register before it
  // and drives the slice from its own inverted output, with no inverters.
  reg [127:0] quad_color_n;
  reg [3:0]   quad_coverage_n;
  reg [23:0]  quad_tile_n;
  reg [3:0]   quad_pos_n;
  reg [2:0]   quad_state_n;
  reg [2:0]   bs_index_n;
  reg [31:0]  bs_ctrl_n;
  reg [31:0]  bs_const_n;

  always @(posedge clk) begin
    quad_color_n    <= ~quad_color;
    quad_coverage_n <= ~quad_coverage;
    quad_tile_n     <= ~quad_tile;
    quad_pos_n      <= ~quad_pos;
    quad_state_n    <= ~quad_state;
    bs_index_n      <= ~bs_index;
    bs_ctrl_n       <= ~bs_ctrl;
    bs_const_n      <= ~bs_const;
  end

  assign slice_quad_color    = ~quad_color_n;
  assign slice_quad_coverage = ~quad_coverage_n;
  assign slice_quad_tile     = ~quad_tile_n;
  assign slice_quad_pos      = ~quad_pos_n;
  assign slice_quad_state    = ~quad_state_n;
  assign slice_bs_index      = ~bs_index_n;
  assign slice_bs_ctrl       = ~bs_ctrl_n;
  assign slice_bs_const      = ~bs_const_n;

  // EVICTION CHAIN STAGE
  // The slice's own row wins. The encoder spaces its grants so that a row
  // from upstream never arrives in the same cycle.
  always @(posedge clk) begin
    if (slice_evict_valid) begin
      chain_out_data    <= slice_evict_data;
      chain_out_tile    <= slice_evict_tile;
      chain_out_surface <= slice_evict_surface;
    end else begin
      chain_out_data    <= chain_in_data;
      chain_out_tile    <= chain_in_tile;
      chain_out_surface <= chain_in_surface;
    end
  end

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset pipeline cannot give alone. Only assertions read the counter,
  // so synthesis removes it, and its initial value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (!rst_n)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  chain_rows_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) !(slice_evict_valid && chain_in_valid));

endmodule
