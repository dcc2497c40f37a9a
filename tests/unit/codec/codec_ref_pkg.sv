// Behavioural codec for the unit testbenches, written from the codec format.
`timescale 1ns/1ps
package codec_ref_pkg;

  typedef logic [255:0] row_t;
  typedef row_t tile_t [8];

  localparam logic [1:0] MODE_RAW = 2'd0;
  localparam logic [1:0] MODE_PLANE = 2'd1;
  localparam logic [1:0] MODE_DELTA = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  typedef struct {
    logic [1:0] mode;
    int         sectors;
    row_t       sector [8];
    logic [7:0] meta;
  } coded_t;

  function automatic logic [7:0] channel(tile_t tile, int x, int y, int c);
    return tile[y][32*x+8*c +: 8];
  endfunction

  function automatic bit fits_plane(tile_t tile, output logic [31:0] base, output logic [31:0] dx, output logic [31:0] dy);
    bit fits = 1;
    for (int c = 0; c < 4; c++) begin
      base[8*c +: 8] = channel(tile, 0, 0, c);
      dx[8*c +: 8] = channel(tile, 1, 0, c) - channel(tile, 0, 0, c);
      dy[8*c +: 8] = channel(tile, 0, 1, c) - channel(tile, 0, 0, c);
    end
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        for (int c = 0; c < 4; c++) begin
          logic [7:0] expected = base[8*c +: 8] + x * dx[8*c +: 8] + y * dy[8*c +: 8];
          if (channel(tile, x, y, c) != expected)
            fits = 0;
        end
    return fits;
  endfunction

  function automatic int delta_width(tile_t tile, int c);
    int width = 0;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++) begin
        logic [7:0] d = channel(tile, x, y, c) - channel(tile, 0, 0, c);
        int value = $signed(d);
        int need = 0;
        if (value != 0) begin
          need = 1;
          while (!((value >= -(1 << (need - 1))) && (value <= (1 << (need - 1)) - 1)))
            need++;
        end
        if (need > width)
          width = need;
      end
    return width;
  endfunction

  function automatic int delta_sectors(int width_sum);
    return (48 + 64 * width_sum + 255) / 256;
  endfunction

  // Pack a tile as a delta stream with the given widths.
  function automatic void pack_delta(tile_t tile, int width [4], output row_t sector [8], output int sectors);
    logic [2047:0] stream = '0;
    int width_sum = width[0] + width[1] + width[2] + width[3];
    int position = 48;
    for (int c = 0; c < 4; c++) begin
      stream[8*c +: 8] = channel(tile, 0, 0, c);
      stream[32+4*c +: 4] = width[c];
    end
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        for (int c = 0; c < 4; c++) begin
          logic [7:0] d = channel(tile, x, y, c) - channel(tile, 0, 0, c);
          for (int b = 0; b < width[c]; b++) begin
            stream[position] = d[b];
            position++;
          end
        end
    sectors = delta_sectors(width_sum);
    for (int k = 0; k < 8; k++)
      sector[k] = stream[256*k +: 256];
  endfunction

  function automatic coded_t encode(tile_t tile);
    coded_t coded;
    logic [31:0] base;
    logic [31:0] dx;
    logic [31:0] dy;
    int width [4];
    int width_sum = 0;
    for (int k = 0; k < 8; k++)
      coded.sector[k] = '0;
    for (int c = 0; c < 4; c++) begin
      width[c] = delta_width(tile, c);
      width_sum += width[c];
    end
    if (fits_plane(tile, base, dx, dy)) begin
      coded.mode = MODE_PLANE;
      coded.sectors = 1;
      coded.sector[0] = {160'd0, dy, dx, base};
    end else if (delta_sectors(width_sum) <= 7) begin
      coded.mode = MODE_DELTA;
      pack_delta(tile, width, coded.sector, coded.sectors);
    end else begin
      coded.mode = MODE_RAW;
      coded.sectors = 8;
      for (int k = 0; k < 8; k++)
        coded.sector[k] = tile[k];
    end
    coded.meta = {3'b000, 3'(coded.sectors - 1), coded.mode};
    return coded;
  endfunction

  function automatic tile_t decode(logic [1:0] mode, row_t sector [8]);
    tile_t tile;
    logic [2047:0] stream;
    for (int k = 0; k < 8; k++)
      stream[256*k +: 256] = sector[k];
    for (int y = 0; y < 8; y++)
      tile[y] = '0;
    case (mode)
      MODE_RAW:
        for (int y = 0; y < 8; y++)
          tile[y] = sector[y];
      MODE_PLANE:
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            for (int c = 0; c < 4; c++)
              tile[y][32*x+8*c +: 8] = sector[0][8*c +: 8] + x * sector[0][32+8*c +: 8] + y * sector[0][64+8*c +: 8];
      MODE_DELTA: begin
        int width [4];
        int position = 48;
        for (int c = 0; c < 4; c++)
          width[c] = stream[32+4*c +: 4];
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            for (int c = 0; c < 4; c++) begin
              logic [7:0] d = '0;
              for (int b = 0; b < width[c]; b++) begin
                d[b] = stream[position];
                position++;
              end
              for (int b = width[c]; b < 8; b++)
                d[b] = (width[c] > 0) ? d[width[c] - 1] : 1'b0;
              tile[y][32*x+8*c +: 8] = stream[8*c +: 8] + d;
            end
      end
      default: ;
    endcase
    return tile;
  endfunction

  // TILE MAKERS
  function automatic tile_t random_raw_tile();
    tile_t tile;
    for (int y = 0; y < 8; y++)
      for (int w = 0; w < 8; w++)
        tile[y][32*w +: 32] = $urandom;
    return tile;
  endfunction

  function automatic tile_t random_plane_tile();
    tile_t tile;
    logic [31:0] base = $urandom;
    logic [31:0] dx = $urandom;
    logic [31:0] dy = $urandom;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        for (int c = 0; c < 4; c++)
          tile[y][32*x+8*c +: 8] = base[8*c +: 8] + x * dx[8*c +: 8] + y * dy[8*c +: 8];
    return tile;
  endfunction

  // A tile whose deltas need exactly the given widths in every channel.
  function automatic tile_t random_delta_tile(int width [4]);
    tile_t tile;
    logic [31:0] base = $urandom;
    for (int y = 0; y < 8; y++)
      for (int x = 0; x < 8; x++)
        for (int c = 0; c < 4; c++) begin
          int value = 0;
          if ((x != 0) || (y != 0)) begin
            if (width[c] > 0)
              value = $signed($urandom_range((1 << width[c]) - 1, 0)) - (1 << (width[c] - 1));
          end
          tile[y][32*x+8*c +: 8] = base[8*c +: 8] + 8'(value);
        end
    // pin each channel's extreme so the width is exact
    for (int c = 0; c < 4; c++)
      if (width[c] > 0)
        tile[7][32*7+8*c +: 8] = base[8*c +: 8] + 8'(-(1 << (width[c] - 1)));
    return tile;
  endfunction

  function automatic void random_widths(int width_sum, output int width [4]);
    int left = width_sum;
    for (int c = 0; c < 4; c++)
      width[c] = 0;
    while (left > 0) begin
      int c = $urandom_range(3, 0);
      if (width[c] < 8) begin
        width[c]++;
        left--;
      end
    end
  endfunction

endpackage
