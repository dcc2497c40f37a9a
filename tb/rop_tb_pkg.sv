`timescale 1ns/1ps

package rop_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_BLEND_CTRL  = 12'h000;     // + 8 * state
  localparam logic [11:0] ADDR_BLEND_CONST = 12'h004;     // + 8 * state
  localparam logic [11:0] ADDR_SURF_BASE   = 12'h040;     // + 8 * surface
  localparam logic [11:0] ADDR_META_BASE   = 12'h044;     // + 8 * surface
  localparam logic [11:0] ADDR_CONTROL     = 12'h060;
  localparam logic [11:0] ADDR_STATUS      = 12'h064;
  localparam logic [11:0] ADDR_QUAD_COUNT  = 12'h068;
  localparam logic [11:0] ADDR_MISS_COUNT  = 12'h06C;
  localparam logic [11:0] ADDR_FILL_COUNT  = 12'h070;
  localparam logic [11:0] ADDR_EVICT_COUNT = 12'h074;

  localparam logic [31:0] BLEND_CTRL_RESET = 32'h0F00_1001;
  localparam logic [31:0] BLEND_CTRL_BITS  = 32'h3F7F_F7FF;
  localparam logic [31:0] SURF_BASE_BITS   = 32'hFFFF_FF00;
  localparam logic [31:0] META_BASE_BITS   = 32'hFFFF_FFE0;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_FLUSH_DONE = 1;
  localparam int STATUS_FLUSHING   = 2;

  // Planned blend lanes per slice; a bench cannot read the parameter
  localparam int BLEND_LANES = 4;

  // Loop bounds are variables rather than constants, so that a simulator that unrolls constant
  // loops keeps the compiled bench small.
  int unsigned tile_side = 8;
  int unsigned tile_pixels = 64;
  int unsigned channels = 4;
  int unsigned tile_sectors = 8;
  int unsigned quad_pixels = 4;

  // METADATA MODES
  localparam logic [1:0] MODE_RAW      = 2'd0;
  localparam logic [1:0] MODE_PLANE    = 2'd1;
  localparam logic [1:0] MODE_DELTA    = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // Pixel (x, y) of a tile at [32*(8*y+x) +: 32]; sector k of a tile at [256*k +: 256]
  typedef logic [2047:0] tile_t;

  typedef struct packed {
    logic [127:0] color;
    logic [3:0]   coverage;
    logic [23:0]  tile;
    logic [3:0]   pos;
    logic [2:0]   state;
  } lane_t;

  typedef struct packed {
    logic [3:0]    valid;
    lane_t [3:0]   lane;
  } beat_t;

  // BLEND
  function automatic int div255(int x);
    return (x + 127) / 255;
  endfunction

  function automatic int factor_value(logic [3:0] code, int c, logic [31:0] s, logic [31:0] d,
                                      logic [31:0] k);
    int sc;
    int dc;
    int kc;
    int sa;
    int da;
    int ka;
    sc = int'(s[8*c +: 8]);
    dc = int'(d[8*c +: 8]);
    kc = int'(k[8*c +: 8]);
    sa = int'(s[31:24]);
    da = int'(d[31:24]);
    ka = int'(k[31:24]);
    case (code)
      4'd0:    return 0;
      4'd1:    return 255;
      4'd2:    return sc;
      4'd3:    return 255 - sc;
      4'd4:    return dc;
      4'd5:    return 255 - dc;
      4'd6:    return sa;
      4'd7:    return 255 - sa;
      4'd8:    return da;
      4'd9:    return 255 - da;
      4'd10:   return kc;
      4'd11:   return 255 - kc;
      4'd12:   return ka;
      4'd13:   return 255 - ka;
      4'd14:   return (c == 3) ? 255 : ((sa < 255 - da) ? sa : 255 - da);
      default: return 0;
    endcase
  endfunction

  function automatic logic [7:0] blend_channel(logic [3:0] src_factor, logic [3:0] dst_factor,
                                               logic [2:0] op, int c, logic [31:0] s,
                                               logic [31:0] d, logic [31:0] k);
    int sv;
    int dv;
    int fs;
    int fd;
    int r;
    sv = int'(s[8*c +: 8]);
    dv = int'(d[8*c +: 8]);
    fs = factor_value(src_factor, c, s, d, k);
    fd = factor_value(dst_factor, c, s, d, k);
    case (op)
      3'd1: r = (sv * fs > dv * fd) ? div255(sv * fs - dv * fd) : 0;
      3'd2: r = (dv * fd > sv * fs) ? div255(dv * fd - sv * fs) : 0;
      3'd3: r = (sv < dv) ? sv : dv;
      3'd4: r = (sv > dv) ? sv : dv;
      default: begin
        r = div255(sv * fs + dv * fd);
        if (r > 255)
          r = 255;
      end
    endcase
    return r[7:0];
  endfunction

  function automatic logic [31:0] blend_pixel(logic [31:0] ctrl, logic [31:0] constant,
                                              logic [31:0] s, logic [31:0] d, logic covered);
    logic [31:0] r;
    r = d;
    if (!covered)
      return d;
    for (int c = 0; c < channels; c++) begin
      if (ctrl[24 + c]) begin
        if (c < 3)
          r[8*c +: 8] = blend_channel(ctrl[3:0], ctrl[7:4], ctrl[10:8], c, s, d, constant);
        else
          r[8*c +: 8] = blend_channel(ctrl[15:12], ctrl[19:16], ctrl[22:20], c, s, d, constant);
      end
    end
    return r;
  endfunction

  // PIXEL ACCESS
  function automatic logic [7:0] channel(tile_t t, int x, int y, int c);
    return t[32*(8*y + x) + 8*c +: 8];
  endfunction

  function automatic logic [31:0] pixel(tile_t t, int x, int y);
    return t[32*(8*y + x) +: 32];
  endfunction

  // METADATA BYTE
  function automatic logic [7:0] meta_byte(logic [1:0] mode, int sectors);
    logic [2:0] count;
    count = 3'(sectors - 1);
    return {3'b000, count, mode};
  endfunction

  function automatic int read_sectors(logic [7:0] meta);
    case (meta[1:0])
      MODE_RAW:   return 8;
      MODE_DELTA: return int'(meta[4:2]) + 1;
      default:    return 1;
    endcase
  endfunction

  // PLANE
  function automatic bit plane_fits(tile_t t);
    logic [7:0] base;
    logic [7:0] dx;
    logic [7:0] dy;
    logic [7:0] value;
    for (int c = 0; c < channels; c++) begin
      base = channel(t, 0, 0, c);
      dx = channel(t, 1, 0, c) - base;
      dy = channel(t, 0, 1, c) - base;
      for (int y = 0; y < tile_side; y++)
        for (int x = 0; x < tile_side; x++) begin
          value = base + 8'(x) * dx + 8'(y) * dy;
          if (channel(t, x, y, c) !== value)
            return 0;
        end
    end
    return 1;
  endfunction

  function automatic tile_t plane_encode(tile_t t);
    tile_t s;
    s = '0;
    s[31:0] = t[31:0];
    for (int c = 0; c < channels; c++) begin
      s[32 + 8*c +: 8] = channel(t, 1, 0, c) - channel(t, 0, 0, c);
      s[64 + 8*c +: 8] = channel(t, 0, 1, c) - channel(t, 0, 0, c);
    end
    return s;
  endfunction

  function automatic tile_t plane_decode(logic [255:0] sector);
    tile_t t;
    logic [7:0] base;
    logic [7:0] dx;
    logic [7:0] dy;
    for (int c = 0; c < channels; c++) begin
      base = sector[8*c +: 8];
      dx = sector[32 + 8*c +: 8];
      dy = sector[64 + 8*c +: 8];
      for (int y = 0; y < tile_side; y++)
        for (int x = 0; x < tile_side; x++)
          t[32*(8*y + x) + 8*c +: 8] = base + 8'(x) * dx + 8'(y) * dy;
    end
    return t;
  endfunction

  // DELTA
  // Least width holding a signed delta; 0 only for a zero delta
  function automatic int signed_width(logic [7:0] d);
    int v;
    v = int'($signed(d));
    if (v == 0)
      return 0;
    for (int w = 1; w <= 8; w++)
      if (v >= -(1 << (w - 1)) && v <= (1 << (w - 1)) - 1)
        return w;
    return 8;
  endfunction

  // Widths of the four channels, w[c] at [4*c +: 4]
  function automatic logic [15:0] delta_widths(tile_t t);
    logic [15:0] widths;
    int w;
    int need;
    widths = '0;
    for (int c = 0; c < channels; c++) begin
      w = 0;
      for (int y = 0; y < tile_side; y++)
        for (int x = 0; x < tile_side; x++) begin
          need = signed_width(channel(t, x, y, c) - channel(t, 0, 0, c));
          if (need > w)
            w = need;
        end
      widths[4*c +: 4] = 4'(w);
    end
    return widths;
  endfunction

  function automatic int width_sum(logic [15:0] widths);
    return int'(widths[3:0]) + int'(widths[7:4]) + int'(widths[11:8]) + int'(widths[15:12]);
  endfunction

  function automatic int delta_sectors(logic [15:0] widths);
    return (48 + 64 * width_sum(widths) + 255) / 256;
  endfunction

  // The widths must hold every delta and sum to at most 31, so that the stream fits 8 sectors
  function automatic tile_t delta_encode(tile_t t, logic [15:0] widths);
    tile_t s;
    int position;
    int w;
    logic [7:0] d;
    s = '0;
    s[31:0] = t[31:0];
    s[47:32] = widths;
    position = 48;
    for (int y = 0; y < tile_side; y++)
      for (int x = 0; x < tile_side; x++)
        for (int c = 0; c < channels; c++) begin
          w = int'(widths[4*c +: 4]);
          d = channel(t, x, y, c) - channel(t, 0, 0, c);
          for (int b = 0; b < w; b++)
            s[position + b] = d[b];
          position += w;
        end
    return s;
  endfunction

  // Bits past the sectors that were read count as zero; a width above 8 acts as 8
  function automatic tile_t delta_decode(tile_t s, int sectors);
    tile_t t;
    tile_t stream;
    int position;
    int w;
    logic [15:0] d;
    logic [7:0] base;
    stream = '0;
    for (int k = 0; k < sectors && k < int'(tile_sectors); k++)
      stream[256*k +: 256] = s[256*k +: 256];
    position = 48;
    for (int y = 0; y < tile_side; y++)
      for (int x = 0; x < tile_side; x++)
        for (int c = 0; c < channels; c++) begin
          w = int'(stream[32 + 4*c +: 4]);
          if (w > 8)
            w = 8;
          base = stream[8*c +: 8];
          d = '0;
          for (int b = 0; b < w; b++)
            if (position + b < 2048)
              d[b] = stream[position + b];
          if (w > 0 && w < 16 && d[w - 1])
            for (int b = w; b < 16; b++)
              d[b] = 1'b1;
          t[32*(8*y + x) + 8*c +: 8] = base + d[7:0];
          position += w;
        end
    return t;
  endfunction

  // CODEC
  function automatic tile_t decode_tile(logic [7:0] meta, tile_t sectors);
    case (meta[1:0])
      MODE_RAW:   return sectors;
      MODE_PLANE: return plane_decode(sectors[255:0]);
      MODE_DELTA: return delta_decode(sectors, int'(meta[4:2]) + 1);
      default:    return '0;
    endcase
  endfunction

  // The encoder's choice: plane if it fits, else delta in 7 sectors or fewer, else raw
  function automatic int encode_tile(tile_t t, output tile_t sectors, output logic [7:0] meta);
    logic [15:0] widths;
    int count;
    if (plane_fits(t)) begin
      sectors = plane_encode(t);
      meta = meta_byte(MODE_PLANE, 1);
      return 1;
    end
    widths = delta_widths(t);
    if (width_sum(widths) <= 27) begin
      count = delta_sectors(widths);
      sectors = delta_encode(t, widths);
      meta = meta_byte(MODE_DELTA, count);
      return count;
    end
    sectors = t;
    meta = meta_byte(MODE_RAW, 8);
    return 8;
  endfunction

  // MEMORY IMAGE
  function automatic logic [31:0] tile_address(logic [31:0] surf_base, logic [23:0] tile);
    return surf_base + {tile, 8'h00};
  endfunction

  function automatic logic [31:0] meta_address(logic [31:0] meta_base, logic [23:0] tile);
    return meta_base + {8'h00, tile};
  endfunction

  // BLEND STATE FIELDS
  function automatic logic [31:0] blend_ctrl(logic [3:0] color_src, logic [3:0] color_dst,
                                             logic [2:0] color_op, logic [3:0] alpha_src,
                                             logic [3:0] alpha_dst, logic [2:0] alpha_op,
                                             logic [3:0] write_mask, logic [1:0] surface);
    return {2'b00, surface, write_mask, 1'b0, alpha_op, alpha_dst, alpha_src, 1'b0, color_op,
            color_dst, color_src};
  endfunction

endpackage
