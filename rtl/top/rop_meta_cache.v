// Two-way metadata cache with one outstanding sector fetch, a sector buffer, sector probes and masked write-backs.
module rop_meta_cache (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [127:0] meta_base,

  // lookups from the fill controller
  input  wire         lookup_valid,
  input  wire [1:0]   lookup_surface,
  input  wire [23:0]  lookup_tile,
  input  wire [2:0]   lookup_tag,
  output wire         lookup_ready,
  output reg          result_valid,
  output reg          result_hit,
  output reg  [7:0]   result_byte,
  output reg  [2:0]   result_tag,
  output wire [1:0]   result_surface,
  output wire [23:0]  result_tile,
  output reg          wait_clear,

  // sectors that the quads reach, from the distributor
  input  wire         hint_valid,
  input  wire [1:0]   hint_surface,
  input  wire [21:0]  hint_word,

  // updates from the encoder
  input  wire         enc_meta_valid,
  input  wire [1:0]   enc_meta_surface,
  input  wire [23:0]  enc_meta_tile,
  input  wire [7:0]   enc_meta_byte,
  output reg          enc_meta_ready,

  // sector reads
  output wire         meta_rd_valid,
  output wire [31:0]  meta_rd_addr,
  input  wire         meta_rd_grant,
  input  wire         meta_beat_valid,
  input  wire [255:0] meta_beat_data,

  // write-backs
  output wire         wb_valid,
  output wire [31:0]  wb_addr,
  output wire [255:0] wb_data,
  output wire [31:0]  wb_mask,
  input  wire         wb_ready,

  input  wire         flush_request,
  output reg          flush_done,

  // base writes, one bit a surface
  input  wire [3:0]   invalidate,
  output wire         invalidate_busy,

  output wire         busy
);

  // Word: bytes of tiles 4w to 4w+3 in [31:0], tag {surface, t[23:10]} in
  // [47:32], valid in [48], dirty in [49]. The set is {t[9:8] ^ surface, t[7:2]},
  // so that two surfaces drawn over the same tiles fall into different sets.
  localparam [1:0] OP_LOOKUP  = 2'd0;
  localparam [1:0] OP_UPDATE  = 2'd1;
  localparam [1:0] OP_INSTALL = 2'd2;
  localparam [1:0] OP_FLUSH   = 2'd3;

  localparam [1:0] FETCH_IDLE = 2'd0;
  localparam [1:0] FETCH_READ = 2'd1;
  localparam [1:0] FETCH_BEAT = 2'd2;
  localparam [1:0] FETCH_INSTALL = 2'd3;

  // PIPELINE REGISTERS
  reg         a_valid;
  reg  [1:0]  a_kind;
  reg  [1:0]  a_surface;
  reg  [23:0] a_tile;
  reg  [7:0]  a_byte;
  reg  [2:0]  a_ltag;
  reg         a_way;
  reg  [7:0]  a_set;
  reg  [15:0] a_tagword;
  reg         a_probe;
  reg         a_last;
  reg         a_buffered;
  reg         a_drop;

  reg         b_valid;
  reg  [1:0]  b_kind;
  reg  [1:0]  b_surface;
  reg  [23:0] b_tile;
  reg  [7:0]  b_byte;
  reg  [2:0]  b_ltag;
  reg         b_way;
  reg  [7:0]  b_set;
  reg  [15:0] b_tagword;
  reg         b_probe;
  reg         b_last;
  reg         b_buffered;
  reg         b_drop;

  reg         c_valid;
  reg         c_miss;
  reg         c_probe;
  reg         c_flush;
  reg  [1:0]  c_surface;
  reg  [23:0] c_tile;
  reg         c_we0;
  reg         c_we1;
  reg  [7:0]  c_set;
  reg  [63:0] c_wdata;
  reg         c_wb;
  reg  [26:0] c_base;
  reg  [21:0] c_wb_word;
  reg  [31:0] c_wb_bytes;

  // INIT SWEEP
  // The macros keep their contents through a reset, so every word is cleared
  // after it before the first access.
  reg        init_active;
  reg  [7:0] init_set;

  always @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set <= 8'd0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'd255)
        init_active <= 1'b0;
    end
  end

  // MACROS
  wire        write_now;
  wire        sram_en0;
  wire        sram_en1;
  wire        sram_we0;
  wire        sram_we1;
  wire [7:0]  sram_addr;
  wire [63:0] sram_wdata;
  wire [63:0] rdata0;
  wire [63:0] rdata1;

  assign write_now = c_we0 || c_we1;
  assign sram_we0 = init_active || c_we0;
  assign sram_we1 = init_active || c_we1;
  assign sram_en0 = sram_we0 || a_valid;
  assign sram_en1 = sram_we1 || a_valid;
  assign sram_addr = init_active ? init_set : (write_now ? c_set : a_set);
  assign sram_wdata = init_active ? 64'd0 : c_wdata;

  rop_sram_256x64 u_way0 (
    .clk   (clk),
    .en    (sram_en0),
    .we    (sram_we0),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata0)
  );

  rop_sram_256x64 u_way1 (
    .clk   (clk),
    .en    (sram_en1),
    .we    (sram_we1),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata1)
  );

  // FETCH STATE
  reg  [1:0]   fetch_state;
  reg  [1:0]   fetch_surface;
  reg  [18:0]  fetch_sector;
  reg  [2:0]   install_word;
  reg          install_all;       // install all eight words of a probed sector

  // SECTOR BUFFER
  // Holds the last sector read, and every install copies a word of it. Only a
  // base write of its surface invalidates it: the words of one sector lie in
  // eight different sets, so a word of the buffered sector leaves the cache
  // only for a word of another sector, whose read replaces the buffer before
  // the install. Until then the cached copy, not the buffer, is used.
  reg          sector_valid;
  reg  [1:0]   sector_surface;
  reg  [18:0]  sector_index;
  reg  [255:0] sector_data;

  // WRITE-BACK QUEUE
  reg  [1:0]   wb_count;
  reg          wb_head;
  reg  [31:0]  wb_addr_q0;
  reg  [31:0]  wb_addr_q1;
  reg  [31:0]  wb_bytes_q0;
  reg  [31:0]  wb_bytes_q1;
  reg  [2:0]   wb_lane_q0;
  reg  [2:0]   wb_lane_q1;

  // FLUSH STATE
  reg          flush_active;
  reg          flush_issued;
  reg  [8:0]   flush_index;

  // UPDATE STATE
  reg          update_busy;
  reg          update_wait;

  // INVALIDATION STATE
  // A base write drops every clean word of its surface. The sweep starts once
  // no fetch, flush or operation is under way, and lookups, updates and probes
  // wait from the write to the end of the sweep, so none of them meets a word
  // of the old target. A dirty word stays, since the same base may be written
  // again after a control reset.
  reg  [3:0]   invalidate_pending;
  reg  [3:0]   invalidate_surfaces;
  reg  [3:0]   surface_cached;    // a word of the surface may be in the cache
  reg          invalidate_active;
  reg          invalidate_issued;
  reg  [7:0]   invalidate_set;

  // PROBE STATE
  // The latest hint waits here until the pipeline has a free slot while no
  // fetch is open. A newer hint replaces it.
  reg          probe_wait;
  reg  [1:0]   probe_surface;
  reg  [21:0]  probe_word;

  // ISSUE
  // A write-type operation keeps the stage A slot empty for the next two
  // cycles, so that its write in stage C meets no read of the same port and
  // every later read sees it. The installs of a probed sector come after
  // updates and lookups, and the sector buffer answers the lookups meanwhile.
  wire         blocked;
  wire         wb_room;
  wire         invalidate_hold;
  wire         invalidate_go;
  wire         invalidate_start;
  wire         lookup_buffered;
  wire         flush_go;
  wire         install_ready;
  wire         install_first;
  wire         install_go;
  wire         update_go;
  wire         lookup_go;
  wire         probe_go;
  wire [1:0]   issue_surface;
  wire [23:0]  issue_tile;
  wire [7:0]   issue_set;

  // A lookup of the buffered sector may install its word from the buffer in
  // stage C, so it is issued as a write and waits for room for the victim's
  // write-back.
  assign blocked = init_active || (a_valid && (a_kind != OP_LOOKUP || a_buffered)) || (b_valid && (b_kind != OP_LOOKUP || b_buffered));
  assign wb_room = ({1'b0, wb_count} + {2'b00, c_wb}) < 3'd2;
  assign invalidate_hold = (invalidate_pending != 4'd0) || invalidate_active;
  assign invalidate_go = !blocked && invalidate_active && !invalidate_issued;
  assign lookup_buffered = sector_valid && sector_surface == lookup_surface && sector_index == lookup_tile[23:5];
  assign flush_go = !blocked && !invalidate_active && flush_active && !flush_issued && wb_room;
  assign install_ready = !blocked && !flush_go && fetch_state == FETCH_INSTALL && wb_room;
  assign install_first = install_ready && !install_all;
  assign update_go = !blocked && !invalidate_hold && !flush_go && !install_first && enc_meta_valid && !update_busy && !update_wait && !enc_meta_ready;
  assign lookup_go = !blocked && !invalidate_hold && !flush_go && !install_first && !update_go && lookup_valid && (wb_room || !lookup_buffered);
  assign install_go = install_first || (install_ready && !update_go && !lookup_go);
  assign probe_go = !blocked && !invalidate_hold && !flush_go && !update_go && !lookup_go && fetch_state == FETCH_IDLE && probe_wait;
  assign lookup_ready = lookup_go;

  assign issue_surface = install_go ? sector_surface : (update_go ? enc_meta_surface : (lookup_go ? lookup_surface : probe_surface));
  assign issue_tile = install_go ? {sector_index, install_word, 2'b00} : (update_go ? enc_meta_tile : (lookup_go ? lookup_tile : {probe_word, 2'b00}));
  assign issue_set = flush_go ? flush_index[8:1] : (invalidate_go ? invalidate_set : {issue_tile[9:8] ^ issue_surface, issue_tile[7:2]});

  always @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= flush_go || invalidate_go || install_go || update_go || lookup_go || probe_go;
  end

  always @(posedge clk) begin
    if (flush_go || invalidate_go)
      a_kind <= OP_FLUSH;
    else if (install_go)
      a_kind <= OP_INSTALL;
    else if (update_go)
      a_kind <= OP_UPDATE;
    else
      a_kind <= OP_LOOKUP;
    a_surface <= issue_surface;
    a_tile <= issue_tile;
    a_byte <= enc_meta_byte;
    a_ltag <= lookup_tag;
    a_way <= flush_index[0];
    a_set <= issue_set;
    a_tagword <= {issue_surface, issue_tile[23:10]};
    a_probe <= probe_go;
    a_last <= !install_all || install_word == 3'd7;
    a_buffered <= lookup_go && lookup_buffered;
    a_drop <= invalidate_go;
  end

  // STAGE B: TAG COMPARE
  always @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
  end

  always @(posedge clk) begin
    b_kind <= a_kind;
    b_surface <= a_surface;
    b_tile <= a_tile;
    b_byte <= a_byte;
    b_ltag <= a_ltag;
    b_way <= a_way;
    b_set <= a_set;
    b_tagword <= a_tagword;
    b_probe <= a_probe;
    b_last <= a_last;
    b_buffered <= a_buffered;
    b_drop <= a_drop;
  end

  wire        valid0;
  wire        valid1;
  wire        dirty0;
  wire        dirty1;
  wire        hit0;
  wire        hit1;
  wire        hit;
  wire [63:0] hit_word;
  wire [7:0]  hit_byte;
  wire [31:0] updated_bytes;
  reg         victim_toggle;
  wire        victim1;
  wire [63:0] victim_word;
  wire [63:0] flush_word;
  wire        flush_dirty;
  wire [63:0] other_word;
  wire        is_lookup;
  wire        is_access;
  wire        is_update;
  wire        is_install;
  wire        is_flush;
  wire        is_drop;

  assign valid0 = rdata0[48];
  assign valid1 = rdata1[48];
  assign dirty0 = rdata0[49];
  assign dirty1 = rdata1[49];
  assign hit0 = valid0 && rdata0[47:32] == b_tagword;
  assign hit1 = valid1 && rdata1[47:32] == b_tagword;
  assign hit = hit0 || hit1;
  assign hit_word = hit1 ? rdata1 : rdata0;
  assign hit_byte = hit_word[8*b_tile[1:0] +: 8];

  assign is_lookup = b_valid && b_kind == OP_LOOKUP && !b_probe;
  assign is_access = b_valid && (b_kind == OP_LOOKUP || b_kind == OP_UPDATE);
  assign is_update = b_valid && b_kind == OP_UPDATE;
  assign is_install = b_valid && b_kind == OP_INSTALL;
  assign is_flush = b_valid && b_kind == OP_FLUSH && !b_drop;
  assign is_drop = b_valid && b_kind == OP_FLUSH && b_drop;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_byte
      assign updated_bytes[8*j +: 8] = (b_tile[1:0] == j) ? b_byte : hit_word[8*j +: 8];
    end
  endgenerate

  // A lookup that misses both ways is answered from the sector buffer when the
  // buffer holds the word's sector, because the buffer then equals the L2
  // copy. The miss still installs the word, so that a later update finds it:
  // from the buffer at once if the lookup was issued as a write, else by the
  // installs of the fetch.
  wire        buffer_hit;
  wire        buffer_fill;
  wire [31:0] buffer_bytes;
  wire [7:0]  buffer_byte;

  assign buffer_hit = is_lookup && sector_valid && sector_surface == b_surface && sector_index == b_tile[23:5];
  assign buffer_fill = buffer_hit && b_buffered && !hit;
  assign buffer_bytes = sector_data[32*b_tile[4:2] +: 32];
  assign buffer_byte = buffer_bytes[8*b_tile[1:0] +: 8];

  // A dropped word is valid, clean and of a surface whose base was written
  wire drop0;
  wire drop1;

  assign drop0 = is_drop && valid0 && !dirty0 && invalidate_surfaces[rdata0[47:46]];
  assign drop1 = is_drop && valid1 && !dirty1 && invalidate_surfaces[rdata1[47:46]];

  // Victim: an invalid way, else a clean one, else alternate
  assign victim1 = valid0 && (!valid1 || (dirty0 && !dirty1) || (dirty0 == dirty1 && victim_toggle));
  assign victim_word = victim1 ? rdata1 : rdata0;

  assign flush_word = b_way ? rdata1 : rdata0;
  assign flush_dirty = flush_word[48] && flush_word[49];
  assign other_word = is_flush ? flush_word : victim_word;

  // The base is picked a stage early, because the base registers sit far away
  // at the control port
  wire [1:0] base_surface;

  assign base_surface = (is_install || buffer_fill || is_flush) ? other_word[47:46] : b_surface;

  // An install finds its word already cached when an earlier install or an
  // update put it there, and then writes nothing. Waiting lookups and updates
  // are released by the sector's arrival and by the last install of a fetch
  // only, because retries after each of a probed sector's installs kept the
  // installs from the pipeline.
  wire fill_way;
  wire install_last;

  assign fill_way = (is_install && !hit) || buffer_fill;
  assign install_last = is_install && b_last;

  always @(posedge clk) begin
    if (!rst_n)
      victim_toggle <= 1'b0;
    else if (fill_way)
      victim_toggle <= !victim_toggle;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_miss <= 1'b0;
      c_flush <= 1'b0;
      c_we0 <= 1'b0;
      c_we1 <= 1'b0;
      c_wb <= 1'b0;
      result_valid <= 1'b0;
      enc_meta_ready <= 1'b0;
      wait_clear <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_miss <= is_access && !hit && !buffer_fill;
      c_flush <= is_flush;
      c_we0 <= (is_update && hit0) || (fill_way && !victim1) || (is_flush && !b_way && flush_dirty) || drop0;
      c_we1 <= (is_update && hit1) || (fill_way && victim1) || (is_flush && b_way && flush_dirty) || drop1;
      c_wb <= (fill_way && victim_word[48] && victim_word[49]) || (is_flush && flush_dirty);
      result_valid <= is_lookup;
      enc_meta_ready <= is_update && hit;
      wait_clear <= install_last || (fetch_state == FETCH_BEAT && meta_beat_valid);
    end
  end

  always @(posedge clk) begin
    c_surface <= b_surface;
    c_probe <= b_probe;
    c_tile <= b_tile;
    c_set <= b_set;
    result_hit <= hit || buffer_hit;
    result_byte <= hit ? hit_byte : buffer_byte;
    result_tag <= b_ltag;
    if (is_install || buffer_fill)
      c_wdata <= {14'd0, 1'b0, 1'b1, b_tagword, buffer_bytes};
    else if (is_drop)
      c_wdata <= 64'd0;
    else if (is_flush)
      c_wdata <= {flush_word[63:50], 1'b0, flush_word[48:0]};
    else
      c_wdata <= {hit_word[63:50], 1'b1, hit_word[48:32], updated_bytes};
    c_base <= meta_base[32*base_surface + 5 +: 27];
    c_wb_word <= {other_word[45:32], b_set[7:6] ^ other_word[47:46], b_set[5:0]};
    c_wb_bytes <= other_word[31:0];
  end

  assign result_surface = c_surface;
  assign result_tile = c_tile;

  // STAGE C: SECTOR ADDRESS
  // One adder serves the write-back being queued and the fetch being opened;
  // the two never share a cycle, since only installs and flushes write back.
  wire [18:0] sector_c;
  wire [31:0] sector_addr_c;

  assign sector_c = c_wb ? c_wb_word[21:3] : c_tile[23:5];
  assign sector_addr_c = {c_base + {8'd0, sector_c}, 5'd0};

  // FETCH
  // A miss of a lookup, probe or update opens the fetch of its sector, and
  // the word is then installed from the buffer, or all eight words for a
  // probe, so that the next probe can replace the buffer. A miss that finds
  // the fetch busy, or an install in stage A or B, waits for the sector or
  // the fetch's last install instead.
  wire        fetch_open;
  wire        sector_hit;
  reg  [31:0] fetch_addr;
  wire        install_in_pipe;

  assign install_in_pipe = (a_valid && a_kind == OP_INSTALL) || (b_valid && b_kind == OP_INSTALL);
  assign fetch_open = c_valid && c_miss && fetch_state == FETCH_IDLE && !install_in_pipe;
  assign sector_hit = sector_valid && sector_surface == c_surface && sector_index == c_tile[23:5];

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_open) begin
            if (sector_hit)
              fetch_state <= FETCH_INSTALL;
            else
              fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          if (meta_rd_grant)
            fetch_state <= FETCH_BEAT;
        end
        FETCH_BEAT: begin
          if (meta_beat_valid)
            fetch_state <= FETCH_INSTALL;
        end
        default: begin
          if (install_go && (!install_all || install_word == 3'd7))
            fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (fetch_open) begin
      fetch_surface <= c_surface;
      fetch_sector <= c_tile[23:5];
      fetch_addr <= sector_addr_c;
      install_all <= c_probe;
      install_word <= c_probe ? 3'd0 : c_tile[4:2];
    end else if (install_go) begin
      install_word <= install_word + 3'd1;
    end
  end

  // A sector read waits behind every queued write-back, so it sees them in the L2 slice
  assign meta_rd_valid = fetch_state == FETCH_READ && wb_count == 2'd0 && !c_wb;
  assign meta_rd_addr = fetch_addr;

  always @(posedge clk) begin
    if (!rst_n)
      sector_valid <= 1'b0;
    else if (fetch_state == FETCH_BEAT && meta_beat_valid)
      sector_valid <= 1'b1;
    else if (invalidate_start && sector_valid && invalidate_pending[sector_surface])
      sector_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (fetch_state == FETCH_BEAT && meta_beat_valid) begin
      sector_surface <= fetch_surface;
      sector_index <= fetch_sector;
      sector_data <= meta_beat_data;
    end
  end

  // UPDATES
  always @(posedge clk) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
      update_wait <= 1'b0;
    end else begin
      if (update_go)
        update_busy <= 1'b1;
      else if (is_update)
        update_busy <= 1'b0;
      if (is_update && !hit)
        update_wait <= 1'b1;
      else if (install_last)
        update_wait <= 1'b0;
    end
  end

  // INVALIDATION
  // One operation a set drops the matching words of both ways. A surface
  // with no word in the cache needs no sweep, which keeps base writes after a
  // reset short.
  wire invalidate_sweep;
  wire keep0;
  wire keep1;

  assign invalidate_start = (invalidate_pending != 4'd0) && !invalidate_active && !flush_active && fetch_state == FETCH_IDLE && !a_valid && !b_valid && !c_valid;
  assign invalidate_sweep = (invalidate_pending & surface_cached) != 4'd0;
  assign keep0 = is_drop && valid0 && dirty0 && invalidate_surfaces[rdata0[47:46]];
  assign keep1 = is_drop && valid1 && dirty1 && invalidate_surfaces[rdata1[47:46]];

  always @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 4'd0;
      invalidate_active <= 1'b0;
      invalidate_issued <= 1'b0;
      invalidate_set <= 8'd0;
    end else begin
      if (invalidate_start) begin
        invalidate_pending <= invalidate;
        invalidate_active <= invalidate_sweep;
        invalidate_issued <= 1'b0;
        invalidate_set <= 8'd0;
      end else begin
        invalidate_pending <= invalidate_pending | invalidate;
        if (invalidate_go) begin
          invalidate_set <= invalidate_set + 8'd1;
          if (invalidate_set == 8'd255)
            invalidate_issued <= 1'b1;
        end else if (invalidate_active && invalidate_issued && !a_valid && !b_valid && !c_valid) begin
          invalidate_active <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (invalidate_start)
      invalidate_surfaces <= invalidate_pending;
  end

  // A word that the sweep keeps dirty leaves its surface cached
  always @(posedge clk) begin
    if (!rst_n) begin
      surface_cached <= 4'd0;
    end else begin
      surface_cached <= (surface_cached & ~(invalidate_start ? invalidate_pending : 4'd0))
                      | (fill_way ? (4'd1 << b_surface) : 4'd0)
                      | (keep0 ? (4'd1 << rdata0[47:46]) : 4'd0)
                      | (keep1 ? (4'd1 << rdata1[47:46]) : 4'd0);
    end
  end

  assign invalidate_busy = invalidate_hold;

  // PROBES
  always @(posedge clk) begin
    if (!rst_n)
      probe_wait <= 1'b0;
    else if (hint_valid)
      probe_wait <= 1'b1;
    else if (probe_go)
      probe_wait <= 1'b0;
  end

  always @(posedge clk) begin
    if (hint_valid) begin
      probe_surface <= hint_surface;
      probe_word <= hint_word;
    end
  end

  // WRITE-BACK QUEUE
  wire wb_push;
  wire wb_pop;

  assign wb_push = c_valid && c_wb;
  assign wb_pop = wb_valid && wb_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_count <= 2'd0;
      wb_head <= 1'b0;
    end else begin
      if (wb_push && !wb_pop)
        wb_count <= wb_count + 2'd1;
      else if (!wb_push && wb_pop)
        wb_count <= wb_count - 2'd1;
      if (wb_pop)
        wb_head <= !wb_head;
    end
  end

  wire wb_tail;

  assign wb_tail = wb_head ^ (wb_count == 2'd1);

  always @(posedge clk) begin
    if (wb_push && !wb_tail) begin
      wb_addr_q0 <= sector_addr_c;
      wb_bytes_q0 <= c_wb_bytes;
      wb_lane_q0 <= c_wb_word[2:0];
    end
    if (wb_push && wb_tail) begin
      wb_addr_q1 <= sector_addr_c;
      wb_bytes_q1 <= c_wb_bytes;
      wb_lane_q1 <= c_wb_word[2:0];
    end
  end

  wire [31:0] wb_bytes;
  wire [2:0]  wb_lane;

  assign wb_valid = wb_count != 2'd0;
  assign wb_addr = wb_head ? wb_addr_q1 : wb_addr_q0;
  assign wb_bytes = wb_head ? wb_bytes_q1 : wb_bytes_q0;
  assign wb_lane = wb_head ? wb_lane_q1 : wb_lane_q0;
  assign wb_data = {8{wb_bytes}};
  assign wb_mask = 32'h0000000f << {wb_lane, 2'b00};

  // FLUSH
  // Every (set, way) is visited once; dirty words are queued and rewritten clean.
  wire flush_in_pipe;

  assign flush_in_pipe = (a_valid && a_kind == OP_FLUSH) || (b_valid && b_kind == OP_FLUSH) || c_flush;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_issued <= 1'b0;
      flush_index <= 9'd0;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      if (!flush_active && flush_request) begin
        flush_active <= 1'b1;
        flush_issued <= 1'b0;
        flush_index <= 9'd0;
      end else if (flush_go) begin
        flush_index <= flush_index + 9'd1;
        if (flush_index == 9'd511)
          flush_issued <= 1'b1;
      end else if (flush_active && flush_issued && !flush_in_pipe && !c_wb && wb_count == 2'd0) begin
        flush_active <= 1'b0;
        flush_done <= 1'b1;
      end
    end
  end

  // The sweep of a base write is no access, and only its operations are in the
  // pipeline while it runs
  assign busy = init_active || ((a_valid || b_valid || c_valid) && !invalidate_active) || fetch_state != FETCH_IDLE || wb_count != 2'd0 || flush_active || hint_valid || probe_wait;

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

  no_read_during_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    write_now |-> !a_valid);

  wb_queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    wb_push |-> (wb_count != 2'd2 || wb_pop));

  beat_expected: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    meta_beat_valid |-> fetch_state == FETCH_BEAT);

endmodule
