// Codec reference and memory image helpers for the memory-side testbench.
package memory_tb_pkg;

  // Surface and metadata bases of the test image
  function automatic logic [31:0] surf_base_of(input int surface);
    return 32'h1000_0000 * (surface + 1);
  endfunction

  function automatic logic [31:0] meta_base_of(input int surface);
    return 32'h8000_0000 + 32'h0100_0000 * surface;
  endfunction

  // Contents of a sector never written: a hash in the surfaces, zero in the
  // metadata areas (every tile raw)
  function automatic logic [255:0] unwritten_sector(input logic [31:0] addr);
    logic [255:0] value;
    logic [31:0]  word;
    if (addr >= 32'h8000_0000)
      return '0;
    for (int j = 0; j < 8; j++) begin
      word = (addr + 32'(j)) * 32'h9E37_79B1;
      word = word ^ (word >> 15) ^ 32'h5A5A_0000;
      value[32*j +: 32] = word;
    end
    return value;
  endfunction

  // Deterministic test values
  function automatic logic [31:0] hash32(input int seed);
    logic [31:0] word;
    word = 32'(seed) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    word = word ^ (word >> 16);
    word = word * 32'h85EB_CA6B;
    word = word ^ (word >> 13);
    return word;
  endfunction

  function automatic logic [7:0] channel_of(input logic [31:0] pixel, input int c);
    return pixel[8*c +: 8];
  endfunction

  // One row of a decoded tile, as the codec section of the interface defines it
  function automatic logic [255:0] decode_row(input logic [1:0] mode, input logic [2047:0] stream, input int y);
    /* verilator no_inline_task */
    logic [255:0]  row;
    logic [31:0]   base;
    logic [31:0]   dx;
    logic [31:0]   dy;
    logic [2047:0] shifted;
    logic [7:0]    mask;
    logic [7:0]    delta;
    int            w [4];
    int            total;
    int            position;
    row = '0;
    base = stream[31:0];
    dx = stream[63:32];
    dy = stream[95:64];
    total = 0;
    for (int c = 0; c < 4; c++) begin
      w[c] = int'(stream[32 + 4*c +: 4]);
      total += w[c];
    end
    for (int p = 0; p < 32; p++) begin
      case (mode)
        2'd0: row[8*p +: 8] = stream[256*y + 8*p +: 8];
        2'd1: row[8*p +: 8] = 8'(int'(channel_of(base, p % 4)) + (p / 4) * int'(channel_of(dx, p % 4)) + y * int'(channel_of(dy, p % 4)));
        2'd2: begin
          position = 48 + (8*y + p / 4) * total;
          for (int c = 0; c < p % 4; c++)
            position += w[c];
          shifted = stream >> position;
          mask = 8'((1 << w[p % 4]) - 1);
          delta = shifted[7:0] & mask;
          if (w[p % 4] > 0 && delta[w[p % 4] - 1])
            delta = delta | ~mask;
          row[8*p +: 8] = 8'(channel_of(base, p % 4) + delta);
        end
        default: row[8*p +: 8] = 8'd0;
      endcase
    end
    return row;
  endfunction

  // Plane-mode sector for a base color and slopes
  function automatic logic [255:0] plane_sector(input logic [31:0] base, input logic [31:0] dx, input logic [31:0] dy);
    logic [255:0] value;
    value = '0;
    value[31:0] = base;
    value[63:32] = dx;
    value[95:64] = dy;
    return value;
  endfunction

endpackage
