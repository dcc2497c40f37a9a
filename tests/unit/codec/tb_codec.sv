// Round trip through both units: tiles evicted into the encoder come back out of the decoder.
`timescale 1ns/1ps
module tb_codec;
  import codec_ref_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   enc_request = '0;
  logic [3:0]   enc_grant;
  logic         chain_valid = 1'b0;
  logic [255:0] chain_data = '0;
  logic [23:0]  chain_tile = '0;
  logic [1:0]   chain_surface = '0;
  logic         enc_wr_valid;
  logic [31:0]  enc_wr_addr;
  logic [255:0] enc_wr_data;
  logic [31:0]  enc_wr_mask;
  logic         enc_wr_last;
  logic         enc_wr_ready = 1'b0;
  logic         enc_meta_valid;
  logic [1:0]   enc_meta_surface;
  logic [23:0]  enc_meta_tile;
  logic [7:0]   enc_meta_byte;
  logic         enc_meta_ready = 1'b0;
  logic [4:0]   enc_tiles_valid;
  logic [9:0]   enc_tiles_surface;
  logic [119:0] enc_tiles_tile;
  logic [127:0] surf_base = {32'h3000_0000, 32'h2000_0000, 32'h1000_0000, 32'h0000_0000};
  logic         ev_evict;
  logic         enc_busy;
  logic         dec_in_valid = 1'b0;
  logic [255:0] dec_in_data = '0;
  logic         dec_in_first = 1'b0;
  logic         dec_in_last = 1'b0;
  logic [1:0]   dec_in_mode = '0;
  logic [3:0]   dec_in_count = '0;
  logic [1:0]   dec_in_slice = '0;
  logic [4:0]   dec_in_line = '0;
  logic         dec_row_valid;
  logic [255:0] dec_row_data;
  logic [1:0]   dec_row_slice;
  logic [4:0]   dec_row_line;
  logic [2:0]   dec_row_index;
  logic         dec_reject;

  always #0.5 clk = ~clk;

  rop_encoder u_encoder (.*);
  rop_decoder u_decoder (.*);

  typedef struct {
    tile_t       rows;
    logic [23:0] tile;
    logic [1:0]  surface;
  } eviction_t;

  typedef struct {
    tile_t      rows;               // what the decoder must give back
    logic [1:0] mode;
    int         sectors;
    row_t       sector [8];
  } fill_t;

  eviction_t pending [$];
  eviction_t granted [$];
  fill_t     fills [$];
  fill_t     decoding [$];
  int        cycle = 0;
  int        errors = 0;
  int        tiles_checked = 0;
  int        modes [4];
  bit        slot_busy [0:255];
  eviction_t slot_victim [0:255];
  int        slot_row [0:255];
  int        request_from = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ONE SLICE
  always @(posedge clk) begin
    if (rst_n && enc_grant[2]) begin
      automatic eviction_t victim = pending.pop_front();
      granted.push_back(victim);
      for (int r = 0; r < 8; r++) begin
        slot_busy[(cycle + 6 + r) % 256] = 1;
        slot_victim[(cycle + 6 + r) % 256] = victim;
        slot_row[(cycle + 6 + r) % 256] = r;
      end
      request_from <= cycle + 4;
    end
  end

  always @(negedge clk) begin
    automatic int at = cycle % 256;
    enc_request <= {1'b0, rst_n && (pending.size() > 0) && (cycle >= request_from), 2'b00};
    chain_valid <= slot_busy[at];
    chain_data <= slot_victim[at].rows[slot_row[at]];
    chain_tile <= slot_victim[at].tile;
    chain_surface <= slot_victim[at].surface;
    slot_busy[(at + 255) % 256] = 0;
    enc_wr_ready <= ($urandom_range(3, 0) != 0);
    enc_meta_ready <= ($urandom_range(2, 0) != 0);
  end

  // MEMORY
  // Beats of the next tile may be taken before this tile's metadata update.
  logic [2047:0] written;
  logic [2047:0] tiles_written [$];
  int            beat_count = 0;

  always @(posedge clk) begin
    if (rst_n && enc_wr_valid && enc_wr_ready) begin
      written[256*beat_count +: 256] = enc_wr_data;
      beat_count = enc_wr_last ? 0 : beat_count + 1;
      if (enc_wr_last)
        tiles_written.push_back(written);
    end
    if (rst_n && enc_meta_valid && enc_meta_ready) begin
      automatic fill_t fill;
      automatic logic [2047:0] written_tile;
      automatic eviction_t victim = granted.pop_front();
      fill.rows = victim.rows;
      fill.mode = enc_meta_byte[1:0];
      fill.sectors = enc_meta_byte[4:2] + 1;
      written_tile = tiles_written.pop_front();
      for (int k = 0; k < 8; k++)
        fill.sector[k] = written_tile[256*k +: 256];
      fills.push_back(fill);
      modes[fill.mode]++;
    end
  end

  // DECODER FEED
  initial begin
    @(posedge rst_n);
    forever begin
      automatic fill_t fill;
      while (fills.size() == 0)
        @(negedge clk);
      fill = fills.pop_front();
      decoding.push_back(fill);
      for (int k = 0; k < 8; k++) begin
        @(negedge clk);
        dec_in_valid = (k < fill.sectors);
        dec_in_first = (k == 0);
        dec_in_last = (k == fill.sectors - 1);
        dec_in_data = fill.sector[k];
        dec_in_mode = fill.mode;
        dec_in_count = fill.sectors;
      end
      @(negedge clk);
      dec_in_valid = 1'b0;
      dec_in_first = 1'b0;
    end
  end

  // DECODER CHECK
  fill_t current;
  always @(posedge clk) begin
    if (rst_n && dec_row_valid) begin
      if (dec_row_index == 3'd0)
        current = decoding.pop_front();
      if (dec_row_data != current.rows[dec_row_index]) begin
        $error("mode %0d row %0d came back as %h, expected %h", current.mode, dec_row_index, dec_row_data, current.rows[dec_row_index]);
        errors++;
      end
      if (dec_reject) begin
        $error("reject on an encoded tile");
        errors++;
      end
      if (dec_row_index == 3'd7)
        tiles_checked++;
    end
  end

  initial begin
    for (int n = 0; n < 300; n++) begin
      automatic eviction_t victim;
      automatic int width [4];
      case (n % 3)
        0: victim.rows = random_raw_tile();
        1: victim.rows = random_plane_tile();
        default: begin
          random_widths($urandom_range(28, 0), width);
          victim.rows = random_delta_tile(width);
        end
      endcase
      victim.tile = {$urandom} & 24'hFFFFFC | 24'd2;
      victim.surface = $urandom;
      pending.push_back(victim);
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while ((tiles_checked < 300) && (cycle < 20000))
      @(posedge clk);
    if ((tiles_checked != 300) || (modes[MODE_RAW] == 0) || (modes[MODE_PLANE] == 0) || (modes[MODE_DELTA] == 0)) begin
      $error("%0d of 300 tiles came back", tiles_checked);
      errors++;
    end
    $display("codec: %0d raw, %0d plane, %0d delta tiles round trip, %0d errors", modes[MODE_RAW], modes[MODE_PLANE], modes[MODE_DELTA], errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
