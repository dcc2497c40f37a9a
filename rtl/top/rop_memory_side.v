// Memory side of the top: fill controller, metadata cache, decoder, L2 port and fill bus.
module rop_memory_side #(
  parameter ENC_ENTRIES = 5
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // L2 port
  output wire          l2_rd_valid,
  output wire [31:0]   l2_rd_addr,
  output wire [2:0]    l2_rd_len,
  output wire [3:0]    l2_rd_id,
  input  wire          l2_rd_credit,
  output wire          l2_wr_valid,
  output wire [31:0]   l2_wr_addr,
  output wire [255:0]  l2_wr_data,
  output wire [31:0]   l2_wr_mask,
  output wire          l2_wr_last,
  input  wire          l2_wr_credit,
  input  wire          l2_fill_valid,
  input  wire [3:0]    l2_fill_id,
  input  wire [255:0]  l2_fill_data,
  input  wire          l2_fill_last,
  output wire          l2_fill_credit,

  // slice miss and fill ports, slice s in field s
  input  wire [3:0]    miss_valid,
  input  wire [19:0]   miss_line,
  input  wire [95:0]   miss_tile,
  input  wire [7:0]    miss_surface,
  output wire [3:0]    miss_credit,
  output wire [3:0]    fill_hold,
  output wire [3:0]    fill_valid,
  output wire [19:0]   fill_line,
  output wire [1023:0] fill_data,

  output wire [3:0]    dist_hold,

  // encoder
  input  wire          enc_wr_valid,
  input  wire [31:0]   enc_wr_addr,
  input  wire [255:0]  enc_wr_data,
  input  wire [31:0]   enc_wr_mask,
  input  wire          enc_wr_last,
  output wire          enc_wr_ready,
  input  wire          enc_meta_valid,
  input  wire [1:0]    enc_meta_surface,
  input  wire [23:0]   enc_meta_tile,
  input  wire [7:0]    enc_meta_byte,
  output wire          enc_meta_ready,
  input  wire [ENC_ENTRIES-1:0]    enc_tiles_valid,
  input  wire [2*ENC_ENTRIES-1:0]  enc_tiles_surface,
  input  wire [24*ENC_ENTRIES-1:0] enc_tiles_tile,

  // metadata sector hints from the distributor
  input  wire          hint_valid,
  input  wire [1:0]    hint_surface,
  input  wire [21:0]   hint_word,

  // control
  input  wire [127:0]  surf_base,
  input  wire [127:0]  meta_base,
  input  wire          meta_flush_request,
  output wire          meta_flush_done,
  input  wire [3:0]    invalidate,        // base write of surface s
  output wire          invalidate_busy,
  output wire          ev_miss,
  output wire          ev_fill,
  output reg           mem_busy
);

  // FILL BUS TO AND FROM THE SLICES
  wire [3:0]   req_valid;
  wire [19:0]  req_line;
  wire [95:0]  req_tile;
  wire [7:0]   req_surface;
  wire [3:0]   req_credit;
  wire [3:0]   hold_source;
  wire         dec_row_valid;
  wire [255:0] dec_row_data;
  wire [1:0]   dec_row_slice;
  wire [4:0]   dec_row_line;
  wire [2:0]   dec_row_index;
  wire         dec_reject;
  wire         bus_busy;

  rop_fill_bus u_fill_bus (
    .clk           (clk),
    .rst_n         (rst_n),
    .dec_row_valid (dec_row_valid),
    .dec_row_data  (dec_row_data),
    .dec_row_slice (dec_row_slice),
    .dec_row_line  (dec_row_line),
    .hold_source   (hold_source),
    .fill_hold     (fill_hold),
    .fill_valid    (fill_valid),
    .fill_line     (fill_line),
    .fill_data     (fill_data),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_tile     (miss_tile),
    .miss_surface  (miss_surface),
    .miss_credit   (miss_credit),
    .req_valid     (req_valid),
    .req_line      (req_line),
    .req_tile      (req_tile),
    .req_surface   (req_surface),
    .req_credit    (req_credit),
    .busy          (bus_busy)
  );

  // FILL CONTROLLER
  wire         lookup_valid;
  wire [1:0]   lookup_surface;
  wire [23:0]  lookup_tile;
  wire [2:0]   lookup_tag;
  wire         lookup_ready;
  wire         result_valid;
  wire         result_hit;
  wire [7:0]   result_byte;
  wire [2:0]   result_tag;
  wire [1:0]   result_surface;
  wire [23:0]  result_tile;
  wire         wait_clear;
  wire         tile_rd_valid;
  wire [31:0]  tile_rd_addr;
  wire [2:0]   tile_rd_len;
  wire         tile_rd_grant;
  wire         meta_rd_valid;
  wire [31:0]  meta_rd_addr;
  wire         meta_rd_grant;
  wire [3:0]   rd_next_id;
  wire         rd_table_free;
  wire         tile_table_room;
  wire         beat_valid;
  wire [3:0]   beat_id;
  wire [255:0] beat_data;
  wire         beat_last;
  wire         meta_beat_valid;
  wire         fill_credit_send;
  wire         dec_in_valid;
  wire [255:0] dec_in_data;
  wire         dec_in_first;
  wire         dec_in_last;
  wire [1:0]   dec_in_mode;
  wire [3:0]   dec_in_count;
  wire [1:0]   dec_in_slice;
  wire [4:0]   dec_in_line;
  wire         arrival;
  wire         fill_busy;

  rop_fill_ctl #(
    .ENC_ENTRIES (ENC_ENTRIES)
  ) u_fill_ctl (
    .clk               (clk),
    .rst_n             (rst_n),
    .req_valid         (req_valid),
    .req_line          (req_line),
    .req_tile          (req_tile),
    .req_surface       (req_surface),
    .req_credit        (req_credit),
    .enc_tiles_valid   (enc_tiles_valid),
    .enc_tiles_surface (enc_tiles_surface),
    .enc_tiles_tile    (enc_tiles_tile),
    .surf_base         (surf_base),
    .lookup_valid      (lookup_valid),
    .lookup_surface    (lookup_surface),
    .lookup_tile       (lookup_tile),
    .lookup_tag        (lookup_tag),
    .lookup_ready      (lookup_ready),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_byte       (result_byte),
    .result_tag        (result_tag),
    .result_surface    (result_surface),
    .result_tile       (result_tile),
    .wait_clear        (wait_clear),
    .tile_rd_valid     (tile_rd_valid),
    .tile_rd_addr      (tile_rd_addr),
    .tile_rd_len       (tile_rd_len),
    .tile_rd_grant     (tile_rd_grant),
    .meta_rd_grant     (meta_rd_grant),
    .rd_next_id        (rd_next_id),
    .rd_table_free     (rd_table_free),
    .tile_table_room   (tile_table_room),
    .beat_valid        (beat_valid),
    .beat_id           (beat_id),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .meta_beat_valid   (meta_beat_valid),
    .fill_credit_send  (fill_credit_send),
    .dec_in_valid      (dec_in_valid),
    .dec_in_data       (dec_in_data),
    .dec_in_first      (dec_in_first),
    .dec_in_last       (dec_in_last),
    .dec_in_mode       (dec_in_mode),
    .dec_in_count      (dec_in_count),
    .dec_in_slice      (dec_in_slice),
    .dec_in_line       (dec_in_line),
    .dec_row_valid     (dec_row_valid),
    .dec_row_slice     (dec_row_slice),
    .dec_row_index     (dec_row_index),
    .hold_source       (hold_source),
    .dist_hold         (dist_hold),
    .arrival           (arrival),
    .ev_miss           (ev_miss),
    .ev_fill           (ev_fill),
    .busy              (fill_busy)
  );

  // DECODER
  rop_decoder u_decoder (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dec_in_valid  (dec_in_valid),
    .dec_in_data   (dec_in_data),
    .dec_in_first  (dec_in_first),
    .dec_in_last   (dec_in_last),
    .dec_in_mode   (dec_in_mode),
    .dec_in_count  (dec_in_count),
    .dec_in_slice  (dec_in_slice),
    .dec_in_line   (dec_in_line),
    .dec_row_valid (dec_row_valid),
    .dec_row_data  (dec_row_data),
    .dec_row_slice (dec_row_slice),
    .dec_row_line  (dec_row_line),
    .dec_row_index (dec_row_index),
    .dec_reject    (dec_reject)
  );

  // METADATA CACHE
  wire         wb_valid;
  wire [31:0]  wb_addr;
  wire [255:0] wb_data;
  wire [31:0]  wb_mask;
  wire         wb_ready;
  wire         meta_busy;

  rop_meta_cache u_meta_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .meta_base      (meta_base),
    .lookup_valid   (lookup_valid),
    .lookup_surface (lookup_surface),
    .lookup_tile    (lookup_tile),
    .lookup_tag     (lookup_tag),
    .lookup_ready   (lookup_ready),
    .result_valid   (result_valid),
    .result_hit     (result_hit),
    .result_byte    (result_byte),
    .result_tag     (result_tag),
    .result_surface (result_surface),
    .result_tile    (result_tile),
    .wait_clear     (wait_clear),
    .hint_valid     (hint_valid),
    .hint_surface   (hint_surface),
    .hint_word      (hint_word),
    .enc_meta_valid   (enc_meta_valid),
    .enc_meta_surface (enc_meta_surface),
    .enc_meta_tile    (enc_meta_tile),
    .enc_meta_byte    (enc_meta_byte),
    .enc_meta_ready   (enc_meta_ready),
    .meta_rd_valid  (meta_rd_valid),
    .meta_rd_addr   (meta_rd_addr),
    .meta_rd_grant  (meta_rd_grant),
    .meta_beat_valid (meta_beat_valid),
    .meta_beat_data  (beat_data),
    .wb_valid       (wb_valid),
    .wb_addr        (wb_addr),
    .wb_data        (wb_data),
    .wb_mask        (wb_mask),
    .wb_ready       (wb_ready),
    .flush_request  (meta_flush_request),
    .flush_done     (meta_flush_done),
    .invalidate     (invalidate),
    .invalidate_busy (invalidate_busy),
    .busy           (meta_busy)
  );

  // L2 PORT
  wire port_busy;

  rop_l2_port u_l2_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .l2_rd_valid      (l2_rd_valid),
    .l2_rd_addr       (l2_rd_addr),
    .l2_rd_len        (l2_rd_len),
    .l2_rd_id         (l2_rd_id),
    .l2_rd_credit     (l2_rd_credit),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_addr       (l2_wr_addr),
    .l2_wr_data       (l2_wr_data),
    .l2_wr_mask       (l2_wr_mask),
    .l2_wr_last       (l2_wr_last),
    .l2_wr_credit     (l2_wr_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_last     (l2_fill_last),
    .l2_fill_credit   (l2_fill_credit),
    .beat_valid       (beat_valid),
    .beat_id          (beat_id),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .fill_credit_send (fill_credit_send),
    .tile_rd_valid    (tile_rd_valid),
    .tile_rd_addr     (tile_rd_addr),
    .tile_rd_len      (tile_rd_len),
    .tile_rd_grant    (tile_rd_grant),
    .meta_rd_valid    (meta_rd_valid),
    .meta_rd_addr     (meta_rd_addr),
    .meta_rd_grant    (meta_rd_grant),
    .rd_next_id       (rd_next_id),
    .rd_table_free    (rd_table_free),
    .tile_table_room  (tile_table_room),
    .enc_wr_valid     (enc_wr_valid),
    .enc_wr_addr      (enc_wr_addr),
    .enc_wr_data      (enc_wr_data),
    .enc_wr_mask      (enc_wr_mask),
    .enc_wr_last      (enc_wr_last),
    .enc_wr_ready     (enc_wr_ready),
    .wb_valid         (wb_valid),
    .wb_addr          (wb_addr),
    .wb_data          (wb_data),
    .wb_mask          (wb_mask),
    .wb_ready         (wb_ready),
    .busy             (port_busy)
  );

  always @(posedge clk) begin
    if (!rst_n)
      mem_busy <= 1'b0;
    else
      mem_busy <= bus_busy || fill_busy || meta_busy || port_busy || dec_row_valid;
  end

  // FILL TIMING ASSERTIONS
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

  // The checks look back up to 13 cycles, so each waits that long after a
  // reset, whose fills are dropped.
  reg [3:0] run_cycles = 4'd0;

  always @(posedge clk) begin
    if (!rst_n)
      run_cycles <= 4'd0;
    else if (run_cycles != 4'd15)
      run_cycles <= run_cycles + 4'd1;
  end

  wire look_back = run_cycles > 4'd13;

  // A first tile beat on the L2 port in cycle a is in the port register in
  // a + 1, reaches the decoder there, and its row 0 is on slice s's fill port
  // in a + 7 - s and written at the closing edge of a + 8 - s. So the fill
  // bound of nine cycles is met with no slack at slice 0.
  localparam integer FILL_BOUND = 9;

  genvar s;
  genvar r;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_fill_check
      localparam integer ROW0_DELAY = 7 - s;
      localparam integer WRITE_CYCLES = ROW0_DELAY + 2;

      fill_bound: assert property (@(posedge clk) WRITE_CYCLES <= FILL_BOUND);

      fill_row0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5 || !look_back)
        $past(arrival && dec_in_slice == s, ROW0_DELAY - 1) |-> fill_valid[s] && fill_line[5*s +: 5] == $past(dec_in_line, ROW0_DELAY - 1));

      for (r = 1; r < 8; r = r + 1) begin : g_rows
        fill_row: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5 || !look_back)
          $past(arrival && dec_in_slice == s, ROW0_DELAY - 1 + r) |-> fill_valid[s]);
      end

      fill_hold_lead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5 || !look_back)
        $past(arrival && dec_in_slice == s, ROW0_DELAY - 1) |-> $past(fill_hold[s], 7) && $past(fill_hold[s], 6) && $past(fill_hold[s], 5) && $past(fill_hold[s], 4) && $past(fill_hold[s], 3) && $past(fill_hold[s], 2) && $past(fill_hold[s], 1) && fill_hold[s]);

      fill_hold_rows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
        fill_valid[s] |-> fill_hold[s]);

      dist_hold_window: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5 || !look_back)
        $past(arrival && dec_in_slice == s, ROW0_DELAY - 1) |-> $past(dist_hold[s], 9) && $past(dist_hold[s], 8) && $past(dist_hold[s], 7) && $past(dist_hold[s], 6) && $past(dist_hold[s], 5) && $past(dist_hold[s], 4) && $past(dist_hold[s], 3) && $past(dist_hold[s], 2));
    end
  endgenerate

endmodule
