`timescale 1ns/1ps

package rop_tb_env;

  import rop_tb_pkg::*;

  // REPORTING
  class rop_tb_report;
    int     errors = 0;
    string  first_error = "";
    longint cycle = 0;
    string  phase = "reset";
    int     phase_errors [string];

    function void fail(string message);
      errors++;
      phase_errors[phase] = phase_errors.exists(phase) ? phase_errors[phase] + 1 : 1;
      if (first_error == "")
        first_error = message;
      if (errors <= 40)
        $display("ERROR cycle %0d [%s]: %s", cycle, phase, message);
    endfunction

    function void note(string message);
      $display("cycle %0d [%s]: %s", cycle, phase, message);
    endfunction
  endclass

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same run in every simulator. The order in which a
  // simulator evaluates the arguments of a call or the parts of a concatenation is not defined,
  // so a draw must stand in a statement of its own, never beside another draw in one expression.
  // Threads that run side by side draw from generators of their own (split).
  class rop_tb_random;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
      void'(next32());
    endfunction

    function logic [31:0] next32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] color4();
      logic [127:0] color;
      for (int word = 3; word >= 0; word--)
        color[32*word +: 32] = next32();
      return color;
    endfunction

    function rop_tb_random split();
      rop_tb_random child;
      child = new(int'(next32()));
      return child;
    endfunction
  endclass

  // MEMORY IMAGE OF THE L2 SLICE
  class rop_tb_memory;
    logic [255:0] sectors [logic [26:0]];

    function logic [255:0] peek(logic [31:0] address);
      if (sectors.exists(address[31:5]))
        return sectors[address[31:5]];
      return '0;
    endfunction

    function void poke(logic [31:0] address, logic [255:0] data, logic [31:0] mask);
      logic [255:0] word;
      word = peek(address);
      for (int j = 0; j < 32; j++)
        if (mask[j])
          word[8*j +: 8] = data[8*j +: 8];
      sectors[address[31:5]] = word;
    endfunction

    function logic [7:0] peek_byte(logic [31:0] address);
      logic [255:0] word;
      word = peek(address);
      return word[8*address[4:0] +: 8];
    endfunction

    function void poke_byte(logic [31:0] address, logic [7:0] value);
      logic [255:0] data;
      data = '0;
      data[8*address[4:0] +: 8] = value;
      poke(address, data, 32'h1 << address[4:0]);
    endfunction
  endclass

  // L2 SLICE MODEL SETTINGS AND COUNTS
  typedef enum int {
    FILL_BEAT,
    FILL_NO_READ,                           // no read outstanding
    FILL_NOT_DUE,                           // the oldest read's data not yet due
    FILL_NO_CREDIT,                         // data due, fill credits short
    WRITE_BEAT,
    WRITE_HELD,                             // write credits held, no beat
    WRITE_NO_CREDIT,
    READS_OUT,                              // summed over the cycles, for the mean
    READ_CREDITS,                           // read credits held by the block, summed
    COUNTED_CYCLES,
    STALL_KINDS
  } stall_t;

  class rop_tb_l2_state;
    int     latency = 8;                    // cycles from a read request on the port to its first beat, 1 or more
    bit     hold_writes = 1'b0;             // withhold write credits
    int     release_writes = 0;             // write credits still granted while held, one a cycle
    bit     hold_reads = 1'b0;              // withhold read credits
    bit     whole_read_credits = 1'b0;      // start a read only when every fill credit it needs is held
    int     release_cycles = 16;            // first credits this many cycles after rst_n rises
    bit     slow_reads [logic [31:0]];      // reads of these addresses take slow_extra cycles more
    int     slow_extra = 0;
    int     credit_limit = 16;
    int     outstanding = 0;                // reads not yet answered in full
    int     read_credits_held = 0;          // granted to the block and not yet spent
    int     write_credits_held = 0;
    int     errors = 0;
    bit     measure = 1'b0;
    longint fill_bytes = 0;
    longint write_bytes = 0;
    longint first_beat = -1;
    longint last_beat = -1;
    longint reads_total = 0;
    longint writes_total = 0;

    // Port cycles from the first beat of the window, by what kept each direction idle. Each count
    // is taken as it stood at the window's last beat.
    longint stalls [STALL_KINDS];
    longint stalls_running [STALL_KINDS];

    function void note_beat(longint at, int bytes, bit is_fill);
      if (!measure)
        return;
      if (first_beat < 0)
        first_beat = at;
      last_beat = at;
      if (is_fill)
        fill_bytes += bytes;
      else
        write_bytes += bytes;
      stalls = stalls_running;
    endfunction

    function void note_cycle(stall_t fill, stall_t write, int reads_out, int read_credits);
      if (!measure || first_beat < 0)
        return;
      stalls_running[fill]++;
      stalls_running[write]++;
      stalls_running[READS_OUT] += reads_out;
      stalls_running[READ_CREDITS] += read_credits;
      stalls_running[COUNTED_CYCLES]++;
    endfunction

    function string stall_report();
      real cycles;
      string fills;
      string writes;
      cycles = (stalls[COUNTED_CYCLES] > 0) ? real'(stalls[COUNTED_CYCLES]) : 1.0;
      fills = $sformatf("fill idle %0d cycles (no read outstanding %0d, data not yet due %0d, no fill credit %0d)",
                        stalls[FILL_NO_READ] + stalls[FILL_NOT_DUE] + stalls[FILL_NO_CREDIT], stalls[FILL_NO_READ],
                        stalls[FILL_NOT_DUE], stalls[FILL_NO_CREDIT]);
      writes = $sformatf("write idle %0d (write credits held %0d, none held %0d)",
                         stalls[WRITE_HELD] + stalls[WRITE_NO_CREDIT], stalls[WRITE_HELD], stalls[WRITE_NO_CREDIT]);
      return $sformatf("%s, %s, %0.2f reads outstanding and %0.2f read credits held on average", fills, writes,
                       real'(stalls[READS_OUT]) / cycles, real'(stalls[READ_CREDITS]) / cycles);
    endfunction

    function void clear_counts();
      fill_bytes = 0;
      write_bytes = 0;
      first_beat = -1;
      last_beat = -1;
      foreach (stalls[kind]) begin
        stalls[kind] = 0;
        stalls_running[kind] = 0;
      end
    endfunction
  endclass

  // KINDS OF PREPARED TILE
  typedef enum int {
    KIND_ZERO,                  // never written: metadata 0 and empty sectors
    KIND_RAW,
    KIND_RAW_ZERO_BYTE,         // raw under a metadata byte of 0
    KIND_PLANE,
    KIND_PLANE_ODD_COUNT,       // plane with a nonzero sector field, still read as one sector
    KIND_PLANE_AS_RAW,          // fits a plane but stored raw
    KIND_FLAT,
    KIND_DELTA,
    KIND_DELTA_WIDE,            // delta with wider fields than needed
    KIND_DELTA_27,              // W = 27, seven sectors
    KIND_DELTA_28,              // W = 28, stored and encoded raw
    KIND_RESERVED,
    KIND_MIXED
  } kind_t;

  typedef struct packed {
    logic        is_tile;
    logic [31:0] key;
  } monitor_read_t;

  // SCOREBOARD
  // Keeps every touched tile in program order and holds the memory image to the formats.
  class rop_tb_scoreboard;
    rop_tb_report report;
    rop_tb_random random;
    rop_tb_memory memory;

    // tile state, keyed by {surface, tile}
    tile_t       expected_tile [int unsigned];
    logic [7:0]  base_meta [int unsigned];        // metadata byte as prepared or as last snapshotted
    int          read_expect [int unsigned];      // sectors the next read of the tile must ask for
    bit          touched [int unsigned];
    bit          written [int unsigned];          // written back since the last core reset
    bit          written_since_check [int unsigned];
    bit          tainted [int unsigned];          // left unchecked after a core reset
    int          burst_length [int unsigned];
    kind_t       kind_plan [int unsigned];
    int unsigned block_owner [logic [23:0]];      // 256-byte tile block to key + 1
    int          meta_owner [logic [26:0]];       // metadata sector to surface + 1
    bit          meta_written [logic [31:0]];     // metadata bytes written by the block

    // candidates of pixels whose value depends on a free order
    int          ambiguous_count [longint unsigned];
    logic [31:0] ambiguous_value [longint unsigned];
    int          ambiguous_peak = 0;

    // event counts since the last counter clear
    int          quads_taken = 0;
    int          tile_reads = 0;
    int          tile_writes = 0;
    int          tiles_checked = 0;
    int          tiles_encoded_checked = 0;

    // port monitor
    monitor_read_t monitor_reads [$];
    int          monitor_beat = 0;
    longint      last_tile_fill = -1000;
    bit          in_burst = 1'b0;
    int unsigned burst_key = 0;
    int          burst_next = 0;
    int          tile_fill_gap_min = 1000;
    bit          after_metadata = 1'b0;         // the last fill beat was a metadata sector
    int          idle_after_metadata = 0;       // cycles without a fill beat since, while measuring
    int unsigned written_back [$];                // tiles whose write-back ended, in order

    function new(rop_tb_report report, rop_tb_random random, rop_tb_memory memory);
      this.report = report;
      this.random = random;
      this.memory = memory;
    endfunction

    // LAYOUT
    logic [31:0] moved_surf_base [int];           // bases of a surface moved to another target
    logic [31:0] moved_meta_base [int];

    function logic [31:0] surf_base(int surface);
      if (moved_surf_base.exists(surface))
        return moved_surf_base[surface];
      return 32'h2000_0000 + 32'(surface) * 32'h0400_0000;
    endfunction

    function logic [31:0] meta_base(int surface);
      if (moved_meta_base.exists(surface))
        return moved_meta_base[surface];
      return 32'h0800_0000 + 32'(surface) * 32'h0100_0000;
    endfunction

    function int unsigned key_of(int surface, logic [23:0] tile);
      return {6'd0, 2'(surface), tile};
    endfunction

    function int key_surface(int unsigned key);
      return int'(key[25:24]);
    endfunction

    function logic [23:0] key_tile(int unsigned key);
      return key[23:0];
    endfunction

    function logic [31:0] key_tile_address(int unsigned key);
      return tile_address(surf_base(key_surface(key)), key_tile(key));
    endfunction

    function logic [31:0] key_meta_address(int unsigned key);
      return meta_address(meta_base(key_surface(key)), key_tile(key));
    endfunction

    function string name_of(int unsigned key);
      return $sformatf("tile %h surface %0d", key_tile(key), key_surface(key));
    endfunction

    function void clear_event_counts();
      quads_taken = 0;
      tile_reads = 0;
      tile_writes = 0;
    endfunction

    // TILE CONTENTS
    // A call that returns more than 64 bits is made in both branches of an if or a ?: by Verilator,
    // so these hand their tile back through an output and draw only when they are called.
    function void random_tile(output tile_t t);
      for (int i = 0; i < 64; i++)
        t[32*i +: 32] = random.next32();
    endfunction

    function void plane_tile(output tile_t t);
      logic [31:0] base;
      logic [31:0] dx;
      logic [31:0] dy;
      base = random.next32();
      dx = random.next32();
      dy = random.next32();
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          for (int c = 0; c < 4; c++)
            t[32*(8*y + x) + 8*c +: 8] = base[8*c +: 8] + 8'(x) * dx[8*c +: 8] + 8'(y) * dy[8*c +: 8];
    endfunction

    function void flat_tile(output tile_t t);
      logic [31:0] color;
      color = random.next32();
      for (int i = 0; i < 64; i++)
        t[32*i +: 32] = color;
    endfunction

    // Deltas whose least widths add up to total_width exactly
    function void delta_tile(int total_width, output tile_t t);
      int widths [4];
      int remaining;
      int c;
      logic [31:0] base;
      logic [7:0] d;
      for (int k = 0; k < 4; k++)
        widths[k] = 0;
      remaining = total_width;
      while (remaining > 0) begin
        c = random.below(4);
        if (widths[c] < 8) begin
          widths[c]++;
          remaining--;
        end
      end
      base = random.next32();
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          for (int k = 0; k < 4; k++) begin
            if (widths[k] == 0 || (x == 0 && y == 0))
              d = 8'd0;
            else if (x == 7 && y == 7)
              d = 8'(-(1 << (widths[k] - 1)));
            else
              d = 8'(-(1 << (widths[k] - 1)) + random.below(1 << widths[k]));
            t[32*(8*y + x) + 8*k +: 8] = base[8*k +: 8] + d;
          end
      // a structure that happens to fit a plane is broken at one pixel
      if (plane_fits(t))
        for (int k = 0; k < 4; k++)
          if (widths[k] >= 2)
            t[32*(8*3 + 5) + 8*k +: 8] = base[8*k +: 8] + 8'd1;
    endfunction

    function kind_t random_kind();
      case (random.below(12))
        0:       return KIND_ZERO;
        1:       return KIND_RAW_ZERO_BYTE;
        2:       return KIND_PLANE;
        3:       return KIND_PLANE_ODD_COUNT;
        4:       return KIND_PLANE_AS_RAW;
        5:       return KIND_FLAT;
        6:       return KIND_DELTA;
        7:       return KIND_DELTA_WIDE;
        8:       return KIND_DELTA_27;
        9:       return KIND_DELTA_28;
        default: return KIND_RAW;
      endcase
    endfunction

    // PREPARATION
    function void claim_addresses(int unsigned key);
      logic [31:0] block;
      logic [31:0] meta;
      int surface;
      block = key_tile_address(key);
      meta = key_meta_address(key);
      surface = key_surface(key);
      if (block_owner.exists(block[31:8]) || meta_owner.exists(block[31:5]) || block_owner.exists(meta[31:8]))
        report.fail($sformatf("bench: %s overlaps another part of the memory image", name_of(key)));
      for (int k = 0; k < 8; k++)
        if (meta_owner.exists(block[31:5] + 27'(k)))
          report.fail("bench: tile block overlaps a metadata sector");
      if (meta_owner.exists(meta[31:5]) && meta_owner[meta[31:5]] != surface + 1)
        report.fail("bench: metadata sector shared by two surfaces");
      block_owner[block[31:8]] = key + 1;
      meta_owner[meta[31:5]] = surface + 1;
    endfunction

    // Writes one tile of the memory image, its sectors and its metadata byte
    function void prepare_one(int unsigned key, kind_t kind);
      tile_t pixels;
      tile_t sectors;
      logic [7:0] meta;
      logic [15:0] widths;
      int count;
      int w;
      logic [31:0] address;
      claim_addresses(key);
      if (kind == KIND_MIXED)
        kind = random_kind();
      count = 0;
      case (kind)
        KIND_ZERO: begin
          pixels = '0;
          sectors = '0;
          meta = 8'h00;
        end
        KIND_RAW, KIND_RAW_ZERO_BYTE: begin
          random_tile(pixels);
          sectors = pixels;
          meta = (kind == KIND_RAW) ? meta_byte(MODE_RAW, 8) : 8'h00;
          count = 8;
        end
        KIND_PLANE, KIND_PLANE_ODD_COUNT, KIND_FLAT: begin
          if (kind == KIND_FLAT)
            flat_tile(pixels);
          else
            plane_tile(pixels);
          sectors = plane_encode(pixels);
          meta = meta_byte(MODE_PLANE, 1);
          if (kind == KIND_PLANE_ODD_COUNT)
            meta[4:2] = 3'(1 + random.below(7));
          count = 1;
        end
        KIND_PLANE_AS_RAW: begin
          plane_tile(pixels);
          sectors = pixels;
          meta = meta_byte(MODE_RAW, 8);
          count = 8;
        end
        KIND_DELTA, KIND_DELTA_WIDE, KIND_DELTA_27, KIND_DELTA_28: begin
          case (kind)
            KIND_DELTA_27: delta_tile(27, pixels);
            KIND_DELTA_28: delta_tile(28, pixels);
            default:       delta_tile(1 + random.below(24), pixels);
          endcase
          widths = delta_widths(pixels);
          if (kind == KIND_DELTA_WIDE)
            for (int c = 0; c < 4; c++) begin
              w = int'(widths[4*c +: 4]) + random.below(3);
              if (w > 8)
                w = 8;
              if (width_sum(widths) - int'(widths[4*c +: 4]) + w <= 27)
                widths[4*c +: 4] = 4'(w);
            end
          // Delta tiles in memory keep to seven sectors (W of 27 or less), as the encoder writes them
          if (width_sum(widths) > 27) begin
            sectors = pixels;
            meta = meta_byte(MODE_RAW, 8);
            count = 8;
          end else begin
            count = delta_sectors(widths);
            sectors = delta_encode(pixels, widths);
            meta = meta_byte(MODE_DELTA, count);
          end
        end
        default: begin
          // reserved mode: the sectors hold junk and the tile reads as zero
          pixels = '0;
          random_tile(sectors);
          meta = {3'b000, 3'(random.below(8)), MODE_RESERVED};
          count = 1 + random.below(8);
        end
      endcase
      if (decode_tile(meta, sectors) !== pixels)
        report.fail($sformatf("bench: reference codec does not round-trip a tile of kind %s", kind.name()));
      address = key_tile_address(key);
      for (int k = 0; k < count; k++)
        memory.poke(address + 32'(32 * k), sectors[256*k +: 256], '1);
      memory.poke_byte(key_meta_address(key), meta);
      expected_tile[key] = pixels;
      base_meta[key] = meta;
      read_expect[key] = read_sectors(meta);
    endfunction

    // Tiles are prepared a metadata sector (32 tiles) at a time, before the block can read any of
    // it, so that a metadata word that the block holds never goes stale behind it.
    function void prepare(int surface, logic [23:0] tile, kind_t kind);
      int unsigned key;
      if (expected_tile.exists(key_of(surface, tile)))
        return;
      for (int i = 0; i < 32; i++) begin
        key = key_of(surface, {tile[23:5], 5'(i)});
        if (!expected_tile.exists(key))
          prepare_one(key, kind_plan.exists(key) ? kind_plan[key] : kind);
      end
    endfunction

    function void plan(int surface, logic [23:0] tile, kind_t kind);
      kind_plan[key_of(surface, tile)] = kind;
    endfunction

    function logic [31:0] expected_pixel(int unsigned key, int index);
      tile_t t;
      t = expected_tile[key];
      return t[32*index +: 32];
    endfunction

    // Source colors equal to what the tile holds, so that a replace state leaves it unchanged
    function logic [127:0] preserve_color(int surface, logic [23:0] tile, int pos);
      logic [127:0] color;
      int x;
      int y;
      for (int p = 0; p < 4; p++) begin
        x = 2 * (pos & 3) + (p & 1);
        y = 2 * (pos >> 2) + (p >> 1);
        color[32*p +: 32] = expected_pixel(key_of(surface, tile), 8 * y + x);
      end
      return color;
    endfunction

    // QUADS IN PROGRAM ORDER
    // A quad may use either of two blend states where the order is free.
    function void accept_quad(lane_t quad, logic [31:0] ctrl_a, logic [31:0] const_a, logic [31:0] ctrl_b,
                              logic [31:0] const_b);
      bit two;
      int unsigned key;
      int x;
      int y;
      int index;
      longint unsigned pixel_key;
      logic [31:0] source;
      logic [31:0] candidates [$];
      logic [31:0] results [$];
      logic [31:0] value;
      tile_t t;
      bit seen;

      two = (ctrl_a != ctrl_b) || (const_a != const_b);
      if (ctrl_a[29:28] != ctrl_b[29:28])
        report.fail("bench: a state in a free-order window changes its surface");
      key = key_of(int'(ctrl_a[29:28]), quad.tile);
      if (!expected_tile.exists(key)) begin
        report.fail($sformatf("bench: quad to %s, which was not prepared", name_of(key)));
        return;
      end
      if (tainted.exists(key))
        report.fail("bench: quad to a tile left unchecked after a core reset");
      touched[key] = 1'b1;
      quads_taken++;

      for (int p = 0; p < 4; p++) begin
        if (!quad.coverage[p])
          continue;
        x = 2 * int'(quad.pos[1:0]) + (p & 1);
        y = 2 * int'(quad.pos[3:2]) + (p >> 1);
        index = 8 * y + x;
        source = quad.color[32*p +: 32];
        pixel_key = {longint'(key), 6'(index)};
        if (!two && !ambiguous_count.exists(pixel_key)) begin
          t = expected_tile[key];
          t[32*index +: 32] = blend_pixel(ctrl_a, const_a, source, t[32*index +: 32], 1'b1);
          expected_tile[key] = t;
          continue;
        end

        candidates.delete();
        if (ambiguous_count.exists(pixel_key)) begin
          for (int k = 0; k < ambiguous_count[pixel_key]; k++)
            candidates.push_back(ambiguous_value[{pixel_key, 8'(k)}]);
        end else begin
          candidates.push_back(expected_pixel(key, index));
        end
        results.delete();
        foreach (candidates[k])
          for (int option = 0; option < 2; option++) begin
            if (option == 1 && !two)
              continue;
            value = (option == 0) ? blend_pixel(ctrl_a, const_a, source, candidates[k], 1'b1)
                                  : blend_pixel(ctrl_b, const_b, source, candidates[k], 1'b1);
            seen = 1'b0;
            foreach (results[r])
              if (results[r] == value)
                seen = 1'b1;
            if (!seen)
              results.push_back(value);
          end
        if (results.size() > 255) begin
          report.fail("bench: too many candidate values for one pixel in a free-order window");
          results = results[0:254];
        end
        if (results.size() > ambiguous_peak)
          ambiguous_peak = results.size();
        t = expected_tile[key];
        t[32*index +: 32] = results[0];
        expected_tile[key] = t;
        if (results.size() == 1) begin
          ambiguous_count.delete(pixel_key);
        end else begin
          ambiguous_count[pixel_key] = results.size();
          foreach (results[r])
            ambiguous_value[{pixel_key, 8'(r)}] = results[r];
        end
      end
    endfunction

    // PORT MONITOR
    longint      reset_seen = -2;                 // last cycle seen in core reset
    longint      port_quiet_through = -1;         // the port is not monitored up to this cycle

    // Called in every cycle of a core reset. The block's north port may still send and take until the
    // fourth cycle after rst_n falls, which a short reset leaves after its end, and the L2 slice is in
    // reset until then, so the port is not monitored before that cycle.
    function void monitor_reset();
      if (report.cycle != reset_seen + 1)
        port_quiet_through = report.cycle + 3;
      reset_seen = report.cycle;
      clear_monitor();
    endfunction

    function void clear_monitor();
      monitor_reads.delete();
      monitor_beat = 0;
      last_tile_fill = -1000;
      in_burst = 1'b0;
    endfunction

    function void monitor_read(logic [31:0] address, logic [2:0] length);
      monitor_read_t entry;
      int unsigned key;
      if (report.cycle <= port_quiet_through)
        return;
      entry = '0;
      if (block_owner.exists(address[31:8])) begin
        key = block_owner[address[31:8]] - 1;
        entry.is_tile = 1'b1;
        entry.key = key;
        if (address[7:0] != 8'd0)
          report.fail($sformatf("tile read at %h does not start at the tile's first sector", address));
        if (int'(length) + 1 != read_expect[key])
          report.fail($sformatf("read of %s asks for %0d sectors, its metadata gives %0d", name_of(key),
                                int'(length) + 1, read_expect[key]));
        if (in_burst && burst_key == key)
          report.fail($sformatf("%s read while its own write-back is still in progress", name_of(key)));
        tile_reads++;
      end else if (meta_owner.exists(address[31:5])) begin
        if (length != 3'd0)
          report.fail($sformatf("metadata read at %h asks for %0d sectors", address, int'(length) + 1));
      end else begin
        report.fail($sformatf("read at %h is outside the memory image", address));
      end
      monitor_reads.push_back(entry);
    endfunction

    // Tile fills start at least eight cycles apart, the decoder's rate; metadata fills are not counted
    function void monitor_fill(longint cycle, logic last);
      monitor_read_t entry;
      if (report.cycle <= port_quiet_through)
        return;
      if (monitor_reads.size() == 0) begin
        report.fail("fill beat with no read outstanding");
        return;
      end
      entry = monitor_reads[0];
      after_metadata = !entry.is_tile;
      if (monitor_beat == 0 && entry.is_tile) begin
        if (cycle - last_tile_fill < tile_fill_gap_min)
          tile_fill_gap_min = int'(cycle - last_tile_fill);
        if (cycle - last_tile_fill < 8)
          report.fail($sformatf("tile fill begins %0d cycles after the previous one", cycle - last_tile_fill));
        last_tile_fill = cycle;
      end
      monitor_beat++;
      if (last) begin
        void'(monitor_reads.pop_front());
        monitor_beat = 0;
      end
    endfunction

    function void monitor_fill_idle();
      if (after_metadata)
        idle_after_metadata++;
    endfunction

    function void monitor_write(logic [31:0] address, logic [31:0] mask, logic last);
      int unsigned key;
      int sector;
      if (report.cycle <= port_quiet_through)
        return;
      if (block_owner.exists(address[31:8])) begin
        key = block_owner[address[31:8]] - 1;
        sector = int'(address[7:5]);
        if (!in_burst) begin
          if (sector != 0)
            report.fail($sformatf("write-back of %s starts at sector %0d", name_of(key), sector));
          in_burst = 1'b1;
          burst_key = key;
        end else if (key != burst_key || sector != burst_next) begin
          report.fail($sformatf("write beat at %h breaks the write-back of %s", address, name_of(burst_key)));
        end
        burst_next = sector + 1;
        if (mask !== '1)
          report.fail($sformatf("tile write beat at %h with byte mask %h", address, mask));
        written[key] = 1'b1;
        written_since_check[key] = 1'b1;
        if (last) begin
          in_burst = 1'b0;
          burst_length[key] = burst_next;
          read_expect[key] = burst_next;
          tile_writes++;
          written_back.push_back(key);
        end
      end else if (meta_owner.exists(address[31:5])) begin
        if (in_burst)
          report.fail($sformatf("metadata write at %h inside the write-back of %s", address, name_of(burst_key)));
        if (last !== 1'b1)
          report.fail($sformatf("metadata write at %h without l2_wr_last", address));
        for (int j = 0; j < 32; j++)
          if (mask[j])
            meta_written[{address[31:5], 5'(j)}] = 1'b1;
      end else begin
        report.fail($sformatf("write at %h is outside the memory image", address));
      end
    endfunction

    // CORE RESET
    // At the end of a core reset the memory image is what every tile holds. Tiles written back
    // since the last check may hold new sectors under an old metadata byte, so they leave the check.
    function void core_reset_snapshot();
      logic [7:0] meta;
      foreach (written_since_check[key])
        tainted[key] = 1'b1;
      foreach (expected_tile[key]) begin
        if (tainted.exists(key))
          continue;
        meta = memory.peek_byte(key_meta_address(key));
        expected_tile[key] = decode_tile(meta, stored_sectors(key));
        base_meta[key] = meta;
        read_expect[key] = read_sectors(meta);
      end
      ambiguous_count.delete();
      ambiguous_value.delete();
      written.delete();
      written_since_check.delete();
      burst_length.delete();
      clear_event_counts();
      clear_monitor();
      report.note($sformatf("core reset leaves %0d tiles unchecked, their write-backs cut short", tainted.size()));
    endfunction

    // CHECKS AT REST
    function bit pixel_matches(int unsigned key, int index, logic [31:0] got);
      longint unsigned pixel_key;
      pixel_key = {longint'(key), 6'(index)};
      if (ambiguous_count.exists(pixel_key)) begin
        for (int k = 0; k < ambiguous_count[pixel_key]; k++)
          if (ambiguous_value[{pixel_key, 8'(k)}] === got)
            return 1'b1;
        return 1'b0;
      end
      return expected_pixel(key, index) === got;
    endfunction

    function tile_t stored_sectors(int unsigned key);
      tile_t sectors;
      logic [31:0] address;
      address = key_tile_address(key);
      for (int k = 0; k < 8; k++)
        sectors[256*k +: 256] = memory.peek(address + 32'(32 * k));
      return sectors;
    endfunction

    // Every pixel through the metadata byte, then the encoder's choice for tiles it wrote
    function void check_tile(int unsigned key);
      logic [7:0] meta;
      tile_t sectors;
      tile_t got;
      tile_t reference;
      logic [7:0] reference_meta;
      int reference_count;
      int mismatches;
      meta = memory.peek_byte(key_meta_address(key));
      sectors = stored_sectors(key);
      got = decode_tile(meta, sectors);
      tiles_checked++;
      mismatches = 0;
      for (int index = 0; index < 64; index++)
        if (!pixel_matches(key, index, got[32*index +: 32])) begin
          mismatches++;
          if (mismatches <= 3)
            report.fail($sformatf("%s pixel (%0d,%0d): expected %h, memory holds %h (metadata %h, at the start %h)",
                                  name_of(key), index % 8, index / 8, expected_pixel(key, index), got[32*index +: 32],
                                  meta, base_meta[key]));
        end
      if (mismatches > 3)
        report.fail($sformatf("%s: %0d pixels differ in all", name_of(key), mismatches));

      if (written.exists(key)) begin
        tiles_encoded_checked++;
        reference_count = encode_tile(got, reference, reference_meta);
        if (meta !== reference_meta) begin
          report.fail($sformatf("%s stored with metadata %h, the encoder must write %h", name_of(key), meta,
                                reference_meta));
        end else begin
          for (int k = 0; k < reference_count; k++)
            if (sectors[256*k +: 256] !== reference[256*k +: 256])
              report.fail($sformatf("%s sector %0d differs from the reference encoding", name_of(key), k));
        end
        if (burst_length.exists(key) && burst_length[key] != read_sectors(meta))
          report.fail($sformatf("%s: last write-back had %0d sectors, metadata %h gives %0d", name_of(key),
                                burst_length[key], meta, read_sectors(meta)));
      end else if (meta !== base_meta[key]) begin
        report.fail($sformatf("%s: metadata byte changed from %h to %h with no write-back", name_of(key),
                              base_meta[key], meta));
      end
    endfunction

    // Metadata bytes that the block wrote for tiles that no quad touched keep their value
    function void check_meta_bytes();
      int surface;
      logic [31:0] offset;
      int unsigned key;
      logic [7:0] value;
      foreach (meta_written[address]) begin
        surface = meta_owner.exists(address[31:5]) ? meta_owner[address[31:5]] - 1 : 0;
        offset = address - meta_base(surface);
        if (offset >= 32'h0100_0000)
          continue;
        key = key_of(surface, offset[23:0]);
        value = memory.peek_byte(address);
        if (expected_tile.exists(key)) begin
          if (!touched.exists(key) && !tainted.exists(key) && value !== base_meta[key])
            report.fail($sformatf("metadata byte of untouched %s changed from %h to %h", name_of(key),
                                  base_meta[key], value));
        end else if (value !== 8'h00) begin
          report.fail($sformatf("metadata byte at %h of an unused tile written as %h", address, value));
        end
      end
    endfunction

    function void check_memory();
      int checked_before;
      checked_before = tiles_checked;
      foreach (expected_tile[key])
        if (touched.exists(key) && !tainted.exists(key))
          check_tile(key);
      check_meta_bytes();
      if (in_burst)
        report.fail("a tile write-back is unfinished at rest");
      report.note($sformatf("checked %0d tiles against the memory image", tiles_checked - checked_before));
      written_since_check.delete();
    endfunction

    // TILES LAID OUT BY A TEST
    function void lay_tile(logic [31:0] tile_address, logic [31:0] meta_address, tile_t sectors, logic [7:0] meta);
      for (int k = 0; k < 8; k++)
        memory.poke(tile_address + 32'(32 * k), sectors[256*k +: 256], '1);
      memory.poke_byte(meta_address, meta);
    endfunction

    // A prepared tile whose memory is replaced by sectors that the block must decode to pixels
    function void relay_tile(int unsigned key, tile_t pixels, tile_t sectors, logic [7:0] meta);
      lay_tile(key_tile_address(key), key_meta_address(key), sectors, meta);
      expected_tile[key] = pixels;
      base_meta[key] = meta;
      read_expect[key] = read_sectors(meta);
    endfunction

    // SURFACE MOVED TO A NEW TARGET
    // Called at rest after a flush, once the new bases are written. Every prepared tile of the surface
    // is then what the new target holds, as the test laid it out there. The old tile blocks and
    // metadata sectors leave the memory image, so any later access to them fails at the port.
    function void move_surface(int surface, logic [31:0] new_surf_base, logic [31:0] new_meta_base);
      int unsigned  keys [$];
      bit           old_sectors [logic [26:0]];
      logic [31:0]  stale [$];
      logic [31:0]  block;
      logic [31:0]  meta;
      logic [7:0]   value;
      foreach (expected_tile[key])
        if (key_surface(key) == surface)
          keys.push_back(key);
      foreach (keys[i]) begin
        block = key_tile_address(keys[i]);
        meta = key_meta_address(keys[i]);
        block_owner.delete(block[31:8]);
        old_sectors[meta[31:5]] = 1'b1;
      end
      foreach (old_sectors[sector])
        meta_owner.delete(sector);
      foreach (meta_written[address])
        if (old_sectors.exists(address[31:5]))
          stale.push_back(address);
      foreach (stale[i])
        meta_written.delete(stale[i]);

      moved_surf_base[surface] = new_surf_base;
      moved_meta_base[surface] = new_meta_base;
      foreach (keys[i]) begin
        claim_addresses(keys[i]);
        value = memory.peek_byte(key_meta_address(keys[i]));
        expected_tile[keys[i]] = decode_tile(value, stored_sectors(keys[i]));
        base_meta[keys[i]] = value;
        read_expect[keys[i]] = read_sectors(value);
        written.delete(keys[i]);
        written_since_check.delete(keys[i]);
        burst_length.delete(keys[i]);
      end
      report.note($sformatf("surface %0d moved to tiles at %h and metadata at %h, %0d tiles", surface, new_surf_base,
                            new_meta_base, keys.size()));
    endfunction
  endclass

  // REGISTER MODEL
  // Also the blend states that quads use: the registers, or either of two sets in a window where
  // the order is free.
  class rop_tb_registers;
    logic [31:0] blend_ctrl [8];
    logic [31:0] blend_const [8];
    logic [31:0] surf_base [4];
    logic [31:0] meta_base [4];
    bit          states_ambiguous = 1'b0;
    logic [31:0] window_ctrl_a [8];
    logic [31:0] window_const_a [8];
    logic [31:0] window_ctrl_b [8];
    logic [31:0] window_const_b [8];

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < 8; i++) begin
        blend_ctrl[i] = BLEND_CTRL_RESET;
        blend_const[i] = '0;
      end
      for (int s = 0; s < 4; s++) begin
        surf_base[s] = '0;
        meta_base[s] = '0;
      end
    endfunction

    function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          old_value[8*b +: 8] = data[8*b +: 8];
      return old_value;
    endfunction

    function logic [31:0] expected(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word < ADDR_SURF_BASE)
        return word[2] ? blend_const[word[5:3]] : blend_ctrl[word[5:3]];
      if (word < ADDR_CONTROL)
        return word[2] ? meta_base[word[4:3]] : surf_base[word[4:3]];
      return '0;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (word < ADDR_SURF_BASE) begin
        if (word[2])
          blend_const[word[5:3]] = merge(blend_const[word[5:3]], data, strobe);
        else
          blend_ctrl[word[5:3]] = merge(blend_ctrl[word[5:3]], data, strobe) & BLEND_CTRL_BITS;
      end else if (word < ADDR_CONTROL) begin
        if (word[2])
          meta_base[word[4:3]] = merge(meta_base[word[4:3]], data, strobe) & META_BASE_BITS;
        else
          surf_base[word[4:3]] = merge(surf_base[word[4:3]], data, strobe) & SURF_BASE_BITS;
      end
    endfunction

    function int surface_of(int state);
      return int'(blend_ctrl[state][29:28]);
    endfunction

    // The window holds the current states and the reset values
    function void open_reset_window();
      for (int i = 0; i < 8; i++) begin
        window_ctrl_a[i] = blend_ctrl[i];
        window_const_a[i] = blend_const[i];
        window_ctrl_b[i] = BLEND_CTRL_RESET;
        window_const_b[i] = 32'h0;
      end
      states_ambiguous = 1'b1;
    endfunction
  endclass

  // QUADS ON THEIR WAY TO THE SOUTH PORT
  class rop_tb_stimulus;
    rop_tb_scoreboard sb;
    rop_tb_registers  regs;
    rop_tb_random     random;
    beat_t            queue [$];
    beat_t            port = '0;            // on the port in this cycle
    beat_t            next = '0;
    bit               flush_request = 1'b0;
    lane_t            pending [$];
    int               discarded = 0;
    longint           accept_first = -1;
    longint           accept_last = -1;
    longint           accept_quads = 0;
    longint           pushed_quads = 0;     // every quad is pushed, then taken, discarded in reset or dropped
    longint           taken_quads = 0;
    longint           discarded_quads = 0;
    longint           dropped_quads = 0;
    bit               classify = 1'b0;
    lane_t            classified [$];

    function new(rop_tb_scoreboard sb, rop_tb_registers regs, rop_tb_random random);
      this.sb = sb;
      this.regs = regs;
      this.random = random;
    endfunction

    function void accept(beat_t beat);
      int state;
      for (int i = 0; i < 4; i++) begin
        if (!beat.valid[i])
          continue;
        // the test itself decides which state each of these used
        if (classify) begin
          classified.push_back(beat.lane[i]);
          sb.quads_taken++;
          continue;
        end
        state = int'(beat.lane[i].state);
        if (regs.states_ambiguous)
          sb.accept_quad(beat.lane[i], regs.window_ctrl_a[state], regs.window_const_a[state],
                         regs.window_ctrl_b[state], regs.window_const_b[state]);
        else
          sb.accept_quad(beat.lane[i], regs.blend_ctrl[state], regs.blend_const[state], regs.blend_ctrl[state],
                         regs.blend_const[state]);
      end
    endfunction

    // In the middle of a cycle: was the beat on the port taken, and what comes next
    function void sample(longint cycle, logic quad_ready, logic rst_n);
      bit taken;
      taken = (port.valid != 4'd0) && (quad_ready === 1'b1);
      if (taken) begin
        if (rst_n === 1'b1) begin
          accept(port);
          if (accept_first < 0)
            accept_first = cycle;
          accept_last = cycle;
          accept_quads += $countones(port.valid);
          taken_quads += $countones(port.valid);
        end else begin
          discarded++;
          discarded_quads += $countones(port.valid);
        end
      end
      next = port;
      // pop in a statement of its own: some simulators take the size after the pop in a ?: form
      if (taken || port.valid == 4'd0) begin
        next = '0;
        if (queue.size() > 0)
          next = queue.pop_front();
      end
      if (flush_request) begin
        dropped_quads += $countones(next.valid);
        foreach (queue[i])
          dropped_quads += $countones(queue[i].valid);
        queue.delete();
        next = '0;
        flush_request = 1'b0;
      end
    endfunction

    function beat_t advance();
      port = next;
      return port;
    endfunction

    function bit idle();
      return queue.size() == 0 && port.valid == 4'd0 && next.valid == 4'd0 && pending.size() == 0;
    endfunction

    function void measure_start();
      accept_first = -1;
      accept_last = -1;
      accept_quads = 0;
    endfunction

    function void push_pending();
      beat_t beat;
      beat = '0;
      foreach (pending[i]) begin
        beat.valid[i] = 1'b1;
        beat.lane[i] = pending[i];
      end
      if (pending.size() > 0)
        queue.push_back(beat);
      pushed_quads += pending.size();
      pending.delete();
    endfunction

    function void push_lane(lane_t lane);
      pending.push_back(lane);
      if (pending.size() == 4)
        push_pending();
    endfunction

    function void push_idle(int count);
      for (int i = 0; i < count; i++)
        queue.push_back('0);
    endfunction

    // Spreads the valid lanes of a beat over random lane positions, keeping their order
    function void push_sparse(lane_t lanes [$]);
      beat_t beat;
      int slot;
      beat = '0;
      slot = 0;
      foreach (lanes[i]) begin
        slot += random.below(4 - slot - (lanes.size() - 1 - i));
        beat.valid[slot] = 1'b1;
        beat.lane[slot] = lanes[i];
        slot++;
      end
      queue.push_back(beat);
      pushed_quads += lanes.size();
    endfunction

    function void check_conserved(rop_tb_report report);
      if (!idle() || pushed_quads != taken_quads + discarded_quads + dropped_quads)
        report.fail($sformatf("bench: %0d quads pushed, %0d taken, %0d discarded in reset, %0d dropped, %0d waiting",
                              pushed_quads, taken_quads, discarded_quads, dropped_quads, queue.size()));
    endfunction
  endclass

endpackage
