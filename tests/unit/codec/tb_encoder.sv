// Encoder unit testbench: four slices on the eviction chain, write credits withheld, round trip to the reference.
`timescale 1ns/1ps
module tb_encoder;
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
  logic [127:0] surf_base;
  logic         ev_evict;
  logic         enc_busy;

  always #0.5 clk = ~clk;

  rop_encoder dut (.*);

  typedef struct {
    tile_t      rows;
    logic [23:0] tile;
    logic [1:0]  surface;
  } eviction_t;

  eviction_t pending [4][$];          // per slice, waiting for a grant
  eviction_t expected [$];            // granted, in grant order
  eviction_t meta_expected [$];
  int        cycle = 0;
  int        errors = 0;
  int        tiles_written = 0;
  int        beats_taken = 0;
  int        request_from [4];        // cycle from which the slice may request again
  int        ready_mode = 0;          // 0 always, 1 random, 2 long stretches withheld
  int        meta_mode = 0;
  int        withheld = 0;
  int        mode_count [4];
  int        width_seen [28];
  int        stall_cycles = 0;
  int        four_requests = 0;
  int        held_grants = 0;

  // chain schedule, by cycle
  bit        slot_busy [0:255];
  row_t      slot_data [0:255];
  logic [23:0] slot_tile [0:255];
  logic [1:0]  slot_surface [0:255];

  always @(posedge clk)
    cycle <= cycle + 1;

  // SLICES
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        request_from[s] <= 0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (enc_grant[s]) begin
          automatic eviction_t victim;
          if (pending[s].size() == 0) begin
            $error("grant to slice %0d without a request", s);
            errors++;
          end else begin
            victim = pending[s].pop_front();
            expected.push_back(victim);
            meta_expected.push_back(victim);
            for (int r = 0; r < 8; r++) begin
              automatic int at = (cycle + 8 - s + r) % 256;
              if (slot_busy[at]) begin
                $error("chain collision at cycle %0d", cycle + 8 - s + r);
                errors++;
              end
              slot_busy[at] = 1;
              slot_data[at] = victim.rows[r];
              slot_tile[at] = victim.tile;
              slot_surface[at] = victim.surface;
            end
          end
          request_from[s] <= cycle + 4 + ((ready_mode == 0) ? 0 : $urandom_range(6, 0));
        end
      end
    end
  end

  always @(negedge clk) begin
    automatic int at = cycle % 256;
    for (int s = 0; s < 4; s++)
      enc_request[s] <= rst_n && (pending[s].size() > 0) && (cycle >= request_from[s]);
    chain_valid <= slot_busy[at];
    chain_data <= slot_busy[at] ? slot_data[at] : {8{$urandom}};
    chain_tile <= slot_tile[at];
    chain_surface <= slot_surface[at];
    slot_busy[(at + 255) % 256] = 0;
  end

  // MEMORY SIDE
  always @(negedge clk) begin
    case (ready_mode)
      0: enc_wr_ready <= 1'b1;
      1: enc_wr_ready <= ($urandom_range(3, 0) != 0);
      default: begin
        if (withheld > 0) begin
          withheld--;
          enc_wr_ready <= 1'b0;
        end else begin
          enc_wr_ready <= 1'b1;
          if ($urandom_range(40, 0) == 0)
            withheld = $urandom_range(300, 50);
        end
      end
    endcase
    enc_meta_ready <= (meta_mode == 0) ? 1'b1 : ($urandom_range(4, 0) == 0);
  end

  row_t     received [8];
  int       beat_number = 0;

  always @(posedge clk) begin
    if (rst_n && enc_wr_valid && enc_wr_ready) begin
      automatic eviction_t tile;
      automatic coded_t coded;
      beats_taken++;
      if (expected.size() == 0) begin
        $error("write beat with no tile expected");
        errors++;
      end else begin
        tile = expected[0];
        coded = encode(tile.rows);
        if (enc_wr_addr != surf_base[32*tile.surface +: 32] + 256 * tile.tile + 32 * beat_number) begin
          $error("beat %0d address %h", beat_number, enc_wr_addr);
          errors++;
        end
        if ((enc_wr_mask != '1) || (enc_wr_last != (beat_number == coded.sectors - 1))) begin
          $error("beat %0d mask %h last %b of %0d sectors", beat_number, enc_wr_mask, enc_wr_last, coded.sectors);
          errors++;
        end
        if (enc_wr_data != coded.sector[beat_number]) begin
          $error("mode %0d beat %0d data %h expected %h", coded.mode, beat_number, enc_wr_data, coded.sector[beat_number]);
          errors++;
        end
        received[beat_number] = enc_wr_data;
        beat_number++;
        if (enc_wr_last) begin
          if (decode(coded.mode, received) != tile.rows) begin
            $error("round trip failed in mode %0d", coded.mode);
            errors++;
          end
          void'(expected.pop_front());
          beat_number = 0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && enc_meta_valid && enc_meta_ready) begin
      automatic eviction_t tile;
      automatic coded_t coded;
      automatic bit listed = 0;
      if (meta_expected.size() == 0) begin
        $error("metadata update with no tile");
        errors++;
      end else begin
        tile = meta_expected.pop_front();
        coded = encode(tile.rows);
        if ((enc_meta_tile != tile.tile) || (enc_meta_surface != tile.surface) || (enc_meta_byte != coded.meta)) begin
          $error("metadata %h for tile %h surface %0d, expected %h", enc_meta_byte, enc_meta_tile, enc_meta_surface, coded.meta);
          errors++;
        end
        if (expected.size() > meta_expected.size()) begin
          $error("metadata update before the last beat");
          errors++;
        end
        for (int e = 0; e < 5; e++)
          if (enc_tiles_valid[e] && (enc_tiles_tile[24*e +: 24] == tile.tile) && (enc_tiles_surface[2*e +: 2] == tile.surface))
            listed = 1;
        if (!listed) begin
          $error("tile not listed when its metadata update is taken");
          errors++;
        end
        tiles_written++;
        mode_count[coded.mode]++;
        if (coded.mode == MODE_DELTA)
          width_seen[enc_meta_byte[4:2]]++;
      end
    end
  end

  // COVERAGE
  always @(posedge clk) begin
    if (rst_n) begin
      if (enc_wr_valid && !enc_wr_ready)
        stall_cycles++;
      if (enc_request == 4'hF)
        four_requests++;
      if ((enc_request != 0) && (dut.u_grant.chain_busy == 0) && !dut.u_grant.grant)
        held_grants++;
    end
  end

  // A tile is listed from the cycle its row 0 is in the input register.
  logic        chain_first_q = 0;
  logic [23:0] chain_tile_q;
  logic [1:0]  chain_surface_q;
  int          chain_row_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      chain_row_count <= 0;
      chain_first_q <= 0;
    end else begin
      chain_first_q <= chain_valid && (chain_row_count == 0);
      chain_tile_q <= chain_tile;
      chain_surface_q <= chain_surface;
      if (chain_valid)
        chain_row_count <= (chain_row_count + 1) % 8;
      if (chain_first_q) begin
        automatic bit listed = 0;
        for (int e = 0; e < 5; e++)
          if (enc_tiles_valid[e] && (enc_tiles_tile[24*e +: 24] == chain_tile_q) && (enc_tiles_surface[2*e +: 2] == chain_surface_q))
            listed = 1;
        if (!listed) begin
          $error("tile %h not listed with row 0 in the input register", chain_tile_q);
          errors++;
        end
      end
    end
  end

  // STIMULUS
  function automatic tile_t make_tile(int kind);
    int width [4];
    case (kind)
      0: return random_raw_tile();
      1: return random_plane_tile();
      default: begin
        random_widths($urandom_range(28, 0), width);
        return random_delta_tile(width);
      end
    endcase
  endfunction

  task automatic queue_tiles(int count, int kind, int slices);
    for (int n = 0; n < count; n++) begin
      automatic eviction_t victim;
      automatic int s = $urandom_range(3, 0);
      if (slices < 4)
        s = slices;
      victim.rows = make_tile((kind < 0) ? $urandom_range(2, 0) : kind);
      victim.tile = {$urandom} & 24'hFFFFFC | s;
      victim.surface = $urandom;
      pending[s].push_back(victim);
    end
  endtask

  task automatic wait_empty(int limit);
    int start = cycle;
    while (((pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size()) > 0) || (meta_expected.size() > 0) || enc_busy) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        $error("encoder did not drain in %0d cycles", limit);
        errors++;
        break;
      end
    end
  endtask

  task automatic measure(string name, int count, int kind, int slices);
    int first;
    int written_before;
    ready_mode = 0;
    meta_mode = 0;
    queue_tiles(count, kind, slices);
    written_before = tiles_written;
    @(posedge clk);
    while (tiles_written < written_before + 8)
      @(posedge clk);
    first = cycle;
    written_before = tiles_written;
    while (tiles_written < written_before + count - 16)
      @(posedge clk);
    $display("FIGURE encoder_cycles_per_tile_%s %0.2f", name, real'(cycle - first) / real'(tiles_written - written_before));
    wait_empty(4000);
  endtask

  initial begin
    surf_base = {32'hC000_0000, 32'h8000_0100, 32'h4000_0000, 32'h0123_4500};
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // every mode, four slices at once, writes always taken
    queue_tiles(80, -1, 4);
    wait_empty(6000);

    // write credits and metadata updates at random
    ready_mode = 1;
    meta_mode = 1;
    queue_tiles(120, -1, 4);
    wait_empty(20000);

    // write credits withheld for long stretches
    ready_mode = 2;
    meta_mode = 1;
    queue_tiles(120, -1, 4);
    wait_empty(60000);

    // incompressible tiles at full rate
    measure("raw_slice0", 60, 0, 0);
    measure("raw_slice3", 60, 0, 3);
    measure("raw", 120, 0, 4);
    measure("plane", 120, 1, 4);
    measure("delta", 120, 2, 4);
    measure("mixed", 120, -1, 4);

    // core reset in mid-traffic, then a request in the first cycle after it
    ready_mode = 1;
    meta_mode = 1;
    queue_tiles(40, -1, 4);
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    for (int s = 0; s < 4; s++)
      pending[s].delete();
    expected.delete();
    meta_expected.delete();
    for (int k = 0; k < 256; k++)
      slot_busy[k] = 0;
    beat_number = 0;
    repeat (3) @(negedge clk);
    if (enc_busy || enc_wr_valid || enc_meta_valid || (enc_tiles_valid != 0)) begin
      $error("encoder not empty in reset");
      errors++;
    end
    queue_tiles(40, -1, 4);
    rst_n = 1'b1;
    wait_empty(20000);

    $display("encoder: %0d raw, %0d plane, %0d delta tiles; %0d cycles with a beat waiting, %0d with four requests, %0d with a grant held back for buffer space",
             mode_count[MODE_RAW], mode_count[MODE_PLANE], mode_count[MODE_DELTA], stall_cycles, four_requests, held_grants);
    for (int k = 0; k < 7; k++)
      $display("encoder: %0d delta tiles of %0d sectors", width_seen[k], k + 1);
    if ((mode_count[MODE_RAW] == 0) || (mode_count[MODE_PLANE] == 0) || (mode_count[MODE_DELTA] == 0) || (stall_cycles < 1000) || (held_grants == 0)) begin
      $error("coverage incomplete");
      errors++;
    end
    $display("encoder: %0d tiles written, %0d beats, %0d errors", tiles_written, beats_taken, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
