// Eviction encoder: grants the chain, buffers each tile and writes it back compressed.
module rop_encoder #(
  parameter SLOTS = 3,                 // tiles the buffer holds between the passes
  parameter ENTRIES = 5                // tiles from grant to metadata update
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

  output wire         ev_evict,
  output wire         enc_busy
);

  // GRANTS
  wire       grant;
  wire [2:0] grant_entry;
  wire       entry_free;
  wire       slot_release;
  wire [1:0] read_slot;

  rop_enc_grant #(
    .SLOTS   (SLOTS),
    .ENTRIES (ENTRIES)
  ) u_grant (
    .clk          (clk),
    .rst_n        (rst_n),
    .enc_request  (enc_request),
    .enc_grant    (enc_grant),
    .slot_release (slot_release),
    .release_slot (read_slot),
    .entry_free   (entry_free),
    .grant_entry  (grant_entry),
    .grant        (grant)
  );

  // PASS ONE
  wire         arrive;
  wire [2:0]   arrive_entry;
  wire         address_write;
  wire [2:0]   address_entry;
  wire [23:0]  address;
  wire         write;
  wire [2:0]   write_row;
  wire [1:0]   write_slot;
  wire         decide;
  wire [2:0]   decide_entry;
  wire [1:0]   decide_mode;
  wire [15:0]  decide_widths;
  wire [2:0]   decide_sectors;
  wire [31:0]  decide_base;

  rop_enc_analyze #(
    .SLOTS   (SLOTS),
    .ENTRIES (ENTRIES)
  ) u_analyze (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .chain_valid    (chain_valid),
    .chain_data     (chain_data),
    .chain_tile     (chain_tile),
    .chain_surface  (chain_surface),
    .surf_base      (surf_base),
    .arrive         (arrive),
    .arrive_entry   (arrive_entry),
    .address_write  (address_write),
    .address_entry  (address_entry),
    .address        (address),
    .write          (write),
    .write_row      (write_row),
    .write_slot     (write_slot),
    .decide         (decide),
    .decide_entry   (decide_entry),
    .decide_mode    (decide_mode),
    .decide_widths  (decide_widths),
    .decide_sectors (decide_sectors),
    .decide_base    (decide_base)
  );

  // BUFFER
  wire [SLOTS-1:0] slot_full;
  wire             read;
  wire [2:0]       read_row;
  wire [255:0]     read_data;

  rop_enc_buffer #(
    .SLOTS (SLOTS)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (write),
    .write_slot (write_slot),
    .write_row  (write_row),
    .write_data (chain_data),
    .read       (read),
    .read_slot  (read_slot),
    .read_row   (read_row),
    .read_data  (read_data),
    .slot_full  (slot_full)
  );

  // TILE TABLE
  wire         written;
  wire [2:0]   written_entry;
  wire [2*ENTRIES-1:0]  entry_mode;
  wire [16*ENTRIES-1:0] entry_widths;
  wire [32*ENTRIES-1:0] entry_base;
  wire [24*ENTRIES-1:0] entry_address;

  rop_enc_tiles #(
    .ENTRIES (ENTRIES)
  ) u_tiles (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .grant             (grant),
    .grant_entry       (grant_entry),
    .entry_free        (entry_free),
    .arrive            (arrive),
    .arrive_entry      (arrive_entry),
    .arrive_tile       (chain_tile),
    .arrive_surface    (chain_surface),
    .address_write     (address_write),
    .address_entry     (address_entry),
    .address           (address),
    .decide            (decide),
    .decide_entry      (decide_entry),
    .decide_mode       (decide_mode),
    .decide_widths     (decide_widths),
    .decide_sectors    (decide_sectors),
    .decide_base       (decide_base),
    .written           (written),
    .written_entry     (written_entry),
    .entry_mode        (entry_mode),
    .entry_widths      (entry_widths),
    .entry_base        (entry_base),
    .entry_address     (entry_address),
    .enc_tiles_valid   (enc_tiles_valid),
    .enc_tiles_surface (enc_tiles_surface),
    .enc_tiles_tile    (enc_tiles_tile),
    .enc_meta_valid    (enc_meta_valid),
    .enc_meta_surface  (enc_meta_surface),
    .enc_meta_tile     (enc_meta_tile),
    .enc_meta_byte     (enc_meta_byte),
    .enc_meta_ready    (enc_meta_ready),
    .ev_evict          (ev_evict),
    .enc_busy          (enc_busy)
  );

  // PASS TWO
  wire         beat_full;
  wire         push;
  wire [255:0] push_data;
  wire [31:0]  push_address;
  wire         push_last;
  wire [2:0]   push_entry;

  rop_enc_pack #(
    .SLOTS   (SLOTS),
    .ENTRIES (ENTRIES)
  ) u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_full     (slot_full),
    .read          (read),
    .read_slot     (read_slot),
    .read_row      (read_row),
    .read_data     (read_data),
    .slot_release  (slot_release),
    .entry_mode    (entry_mode),
    .entry_widths  (entry_widths),
    .entry_base    (entry_base),
    .entry_address (entry_address),
    .beat_full     (beat_full),
    .push          (push),
    .push_data     (push_data),
    .push_address  (push_address),
    .push_last     (push_last),
    .push_entry    (push_entry)
  );

  rop_enc_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_data     (push_data),
    .push_address  (push_address),
    .push_last     (push_last),
    .push_entry    (push_entry),
    .full          (beat_full),
    .enc_wr_valid  (enc_wr_valid),
    .enc_wr_addr   (enc_wr_addr),
    .enc_wr_data   (enc_wr_data),
    .enc_wr_mask   (enc_wr_mask),
    .enc_wr_last   (enc_wr_last),
    .enc_wr_ready  (enc_wr_ready),
    .written       (written),
    .written_entry (written_entry)
  );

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

  // Slice s's rows are on the chain for eight cycles from g + 8 - s, and only
  // then. A core reset also resets the slices, so grants before it bring no rows.
  reg [4:0] settled;

  always @(posedge clk) begin
    if (!rst_n)
      settled <= 5'd0;
    else if (settled != 5'd31)
      settled <= settled + 5'd1;
  end

  genvar s;
  genvar r;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_schedule
      for (r = 0; r < 8; r = r + 1) begin : g_row
        a_rows_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
          ($past(enc_grant[s], 8 - s + r) && (settled > 8 - s + r)) |-> chain_valid);
      end
    end
  endgenerate

  // A grant to slice b after a grant to slice a leaves at least 8 + b - a cycles.
  genvar a;
  genvar b;
  genvar d;
  generate
    for (a = 0; a < 4; a = a + 1) begin : g_first
      for (b = 0; b < 4; b = b + 1) begin : g_second
        for (d = 1; d < 8 + b - a; d = d + 1) begin : g_distance
          a_chain_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
            ($past(enc_grant[a], d) && (settled > d)) |-> !enc_grant[b]);
        end
      end
    end
  endgenerate

  a_no_rows_unscheduled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    chain_valid |->
      $past(enc_grant[0], 8) || $past(enc_grant[0], 9) || $past(enc_grant[0], 10) || $past(enc_grant[0], 11) ||
      $past(enc_grant[0], 12) || $past(enc_grant[0], 13) || $past(enc_grant[0], 14) || $past(enc_grant[0], 15) ||
      $past(enc_grant[1], 7) || $past(enc_grant[1], 8) || $past(enc_grant[1], 9) || $past(enc_grant[1], 10) ||
      $past(enc_grant[1], 11) || $past(enc_grant[1], 12) || $past(enc_grant[1], 13) || $past(enc_grant[1], 14) ||
      $past(enc_grant[2], 6) || $past(enc_grant[2], 7) || $past(enc_grant[2], 8) || $past(enc_grant[2], 9) ||
      $past(enc_grant[2], 10) || $past(enc_grant[2], 11) || $past(enc_grant[2], 12) || $past(enc_grant[2], 13) ||
      $past(enc_grant[3], 5) || $past(enc_grant[3], 6) || $past(enc_grant[3], 7) || $past(enc_grant[3], 8) ||
      $past(enc_grant[3], 9) || $past(enc_grant[3], 10) || $past(enc_grant[3], 11) || $past(enc_grant[3], 12));

endmodule
