// Stand-in for the encoder, with its ports and a few testbench controls.
module rop_encoder #(
  parameter ENTRIES = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   enc_request,
  output wire [3:0]   enc_grant,
  input  wire         chain_valid,
  input  wire [255:0] chain_data,
  input  wire [23:0]  chain_tile,
  input  wire [1:0]   chain_surface,
  output wire         enc_wr_valid,
  output wire [31:0]  enc_wr_addr,
  output wire [255:0] enc_wr_data,
  output wire [31:0]  enc_wr_mask,
  output wire         enc_wr_last,
  input  wire         enc_wr_ready,
  output wire         enc_meta_valid,
  output wire [1:0]   enc_meta_surface,
  output wire [23:0]  enc_meta_tile,
  output wire [7:0]   enc_meta_byte,
  input  wire         enc_meta_ready,
  output wire [ENTRIES-1:0]    enc_tiles_valid,
  output wire [2*ENTRIES-1:0]  enc_tiles_surface,
  output wire [24*ENTRIES-1:0] enc_tiles_tile,
  input  wire [127:0] surf_base,
  output reg          ev_evict,
  output reg          enc_busy
);

  // testbench controls
  reg evict_pulse = 1'b0;
  reg busy_level  = 1'b0;

  assign enc_grant         = 4'd0;
  assign enc_wr_valid      = 1'b0;
  assign enc_wr_addr       = 32'd0;
  assign enc_wr_data       = 256'd0;
  assign enc_wr_mask       = 32'd0;
  assign enc_wr_last       = 1'b0;
  assign enc_meta_valid    = 1'b0;
  assign enc_meta_surface  = 2'd0;
  assign enc_meta_tile     = 24'd0;
  assign enc_meta_byte     = 8'd0;
  assign enc_tiles_valid   = {ENTRIES{1'b0}};
  assign enc_tiles_surface = {2*ENTRIES{1'b0}};
  assign enc_tiles_tile    = {24*ENTRIES{1'b0}};

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_evict <= 1'b0;
      enc_busy <= 1'b0;
    end else begin
      ev_evict <= evict_pulse;
      enc_busy <= busy_level;
    end
  end

endmodule
