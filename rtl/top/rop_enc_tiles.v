// Encoder tile table: the tiles in the encoder, their parameters and metadata updates.
module rop_enc_tiles #(
  parameter ENTRIES = 5
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         grant,
  input  wire [2:0]   grant_entry,
  output wire         entry_free,

  input  wire         arrive,
  input  wire [2:0]   arrive_entry,
  input  wire [23:0]  arrive_tile,
  input  wire [1:0]   arrive_surface,
  input  wire         address_write,
  input  wire [2:0]   address_entry,
  input  wire [23:0]  address,

  input  wire         decide,
  input  wire [2:0]   decide_entry,
  input  wire [1:0]   decide_mode,
  input  wire [15:0]  decide_widths,
  input  wire [2:0]   decide_sectors,
  input  wire [31:0]  decide_base,

  input  wire         written,         // the last beat of a tile is taken
  input  wire [2:0]   written_entry,

  // parameters for pass two, entries side by side
  output wire [2*ENTRIES-1:0]  entry_mode,
  output wire [16*ENTRIES-1:0] entry_widths,
  output wire [32*ENTRIES-1:0] entry_base,
  output wire [24*ENTRIES-1:0] entry_address,

  output wire [ENTRIES-1:0]    enc_tiles_valid,
  output wire [2*ENTRIES-1:0]  enc_tiles_surface,
  output wire [24*ENTRIES-1:0] enc_tiles_tile,

  output wire         enc_meta_valid,
  output wire [1:0]   enc_meta_surface,
  output wire [23:0]  enc_meta_tile,
  output wire [7:0]   enc_meta_byte,
  input  wire         enc_meta_ready,

  output reg          ev_evict,
  output wire         enc_busy
);

  reg  [ENTRIES-1:0]   busy;           // from the grant until the metadata update is taken
  reg  [ENTRIES-1:0]   listed;         // from row 0 in the input register
  reg  [ENTRIES-1:0]   done;           // last beat taken
  reg  [2:0]           meta_entry;
  wire [3*ENTRIES-1:0] entry_sectors;

  wire meta_taken = enc_meta_valid & enc_meta_ready;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg [1:0]  surface;
      reg [23:0] tile;
      reg [23:0] tile_address;
      reg [1:0]  mode;
      reg [15:0] widths;
      reg [2:0]  sectors;
      reg [31:0] base;
      wire       leave = meta_taken & (meta_entry == e);

      always @(posedge clk) begin
        if (!rst_n) begin
          busy[e] <= 1'b0;
          listed[e] <= 1'b0;
          done[e] <= 1'b0;
        end else begin
          if (grant & (grant_entry == e))
            busy[e] <= 1'b1;
          else if (leave)
            busy[e] <= 1'b0;
          if (arrive & (arrive_entry == e))
            listed[e] <= 1'b1;
          else if (leave)
            listed[e] <= 1'b0;
          if (written & (written_entry == e))
            done[e] <= 1'b1;
          else if (leave)
            done[e] <= 1'b0;
        end
      end

      wire arrive_clk;
      wire decide_clk;

      rop_clock_gate u_arrive_gate (
        .clk_in      (clk),
        .enable      ((arrive & (arrive_entry == e)) | (address_write & (address_entry == e))),
        .test_enable (scan_en),
        .clk_out     (arrive_clk)
      );

      rop_clock_gate u_decide_gate (
        .clk_in      (clk),
        .enable      (decide & (decide_entry == e)),
        .test_enable (scan_en),
        .clk_out     (decide_clk)
      );

      // The tile and surface come with row 0 on the chain and the address a
      // cycle later, so each keeps its value while the other is written.
      always @(posedge arrive_clk) begin
        if (arrive & (arrive_entry == e)) begin
          surface <= arrive_surface;
          tile <= arrive_tile;
        end
        if (address_write & (address_entry == e))
          tile_address <= address;
      end

      always @(posedge decide_clk) begin
        mode <= decide_mode;
        widths <= decide_widths;
        sectors <= decide_sectors;
        base <= decide_base;
      end

      assign entry_mode[2*e+1 -: 2] = mode;
      assign entry_widths[16*e+15 -: 16] = widths;
      assign entry_sectors[3*e+2 -: 3] = sectors;
      assign entry_base[32*e+31 -: 32] = base;
      assign entry_address[24*e+23 -: 24] = tile_address;
      assign enc_tiles_surface[2*e+1 -: 2] = surface;
      assign enc_tiles_tile[24*e+23 -: 24] = tile;
    end
  endgenerate

  assign entry_free = !busy[grant_entry] | (meta_taken & (meta_entry == grant_entry));
  assign enc_tiles_valid = listed;

  // METADATA UPDATES
  assign enc_meta_valid = done[meta_entry];
  assign enc_meta_surface = enc_tiles_surface[2*meta_entry+1 -: 2];
  assign enc_meta_tile = enc_tiles_tile[24*meta_entry+23 -: 24];
  assign enc_meta_byte = {3'b000, entry_sectors[3*meta_entry+2 -: 3], entry_mode[2*meta_entry+1 -: 2]};

  always @(posedge clk) begin
    if (!rst_n) begin
      meta_entry <= 3'd0;
      ev_evict <= 1'b0;
    end else begin
      if (meta_taken)
        meta_entry <= (meta_entry == ENTRIES - 1) ? 3'd0 : meta_entry + 3'd1;
      ev_evict <= meta_taken;
    end
  end

  assign enc_busy = |busy;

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

  a_grant_free_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    grant |-> entry_free);
  a_arrive_granted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    arrive |-> busy[arrive_entry] && !listed[arrive_entry]);
  a_written_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    written |-> busy[written_entry] && !done[written_entry]);

endmodule
