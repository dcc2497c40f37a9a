`timescale 1ns/1ps

// Holds the top-level bench's reference functions against the reference model's golden vectors,
// the codec unit bench's own transcription of the codec format, and blend results worked by hand.
module rop_ref_tb;

  import rop_tb_pkg::*;

  int errors = 0;
  longint unsigned random_state = 64'h0123_4567_89AB_CDEF;

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endfunction

  // CONVERSIONS
  function automatic codec_ref_pkg::tile_t to_rows(tile_t t);
    codec_ref_pkg::tile_t rows;
    for (int y = 0; y < 8; y++)
      rows[y] = t[256*y +: 256];
    return rows;
  endfunction

  function automatic tile_t from_rows(codec_ref_pkg::tile_t rows);
    tile_t t;
    for (int y = 0; y < 8; y++)
      t[256*y +: 256] = rows[y];
    return t;
  endfunction

  // TILES OF EVERY STRUCTURE
  function automatic tile_t make_tile(int kind, int total_width);
    tile_t t;
    logic [31:0] base;
    logic [31:0] dx;
    logic [31:0] dy;
    int widths [4];
    int remaining;
    int c;
    int low;
    base = random32();
    dx = random32();
    dy = random32();
    case (kind)
      0: begin
        for (int i = 0; i < 64; i++)
          t[32*i +: 32] = random32();
      end
      1: begin
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            for (int k = 0; k < 4; k++)
              t[32*(8*y + x) + 8*k +: 8] = base[8*k +: 8] + 8'(x) * dx[8*k +: 8] + 8'(y) * dy[8*k +: 8];
      end
      default: begin
        for (int k = 0; k < 4; k++)
          widths[k] = 0;
        remaining = total_width;
        while (remaining > 0) begin
          c = int'(random32() % 4);
          if (widths[c] < 8) begin
            widths[c]++;
            remaining--;
          end
        end
        for (int y = 0; y < 8; y++)
          for (int x = 0; x < 8; x++)
            for (int k = 0; k < 4; k++) begin
              low = (widths[k] == 0) ? 0 : -(1 << (widths[k] - 1));
              t[32*(8*y + x) + 8*k +: 8] = base[8*k +: 8]
                                           + 8'((widths[k] == 0) ? 0 : low + int'(random32() % (1 << widths[k])));
            end
      end
    endcase
    return t;
  endfunction

  // CODEC
  task automatic check_codec(tile_t t, string what);
    tile_t sectors;
    logic [7:0] meta;
    int count;
    codec_ref_pkg::coded_t other;
    count = encode_tile(t, sectors, meta);
    other = codec_ref_pkg::encode(to_rows(t));
    if (meta !== other.meta) begin
      fail($sformatf("%s: metadata %h, the other transcription gives %h", what, meta, other.meta));
      return;
    end
    for (int k = 0; k < count; k++)
      if (sectors[256*k +: 256] !== other.sector[k])
        fail($sformatf("%s: sector %0d differs from the other transcription", what, k));
    if (decode_tile(meta, sectors) !== t)
      fail($sformatf("%s: does not decode to itself", what));
    if (from_rows(codec_ref_pkg::decode(meta[1:0], other.sector)) !== t)
      fail($sformatf("%s: the other transcription does not decode it", what));
  endtask

  // BLEND VALUES WORKED BY HAND
  task automatic check_blend(logic [31:0] ctrl, logic [31:0] constant, logic [31:0] source, logic [31:0] target,
                             logic [31:0] expected, string what);
    logic [31:0] got;
    got = blend_pixel(ctrl, constant, source, target, 1'b1);
    if (got !== expected)
      fail($sformatf("blend %s: %h, worked by hand %h", what, got, expected));
  endtask

  // GOLDEN VECTORS
  // The reference model's files, one case a line of hexadecimal words, "//" lines are comments:
  //   blend:  BLEND_CTRL BLEND_CONST SOURCE DEST COVERED RESULT
  //   codec:  ROW0 .. ROW7 METADATA SECTOR0 .. SECTOR7 (the encoder gives the byte and the sectors,
  //           the decoder gives the rows back); decode-only files hold cases for the decoder alone
  function automatic bit comment_or_blank(string line);
    string word;
    if ($sscanf(line, "%s", word) < 1)
      return 1'b1;
    return word.len() >= 2 && word.substr(0, 1) == "//";
  endfunction

  task automatic check_blend_vectors(string path);
    int file;
    int line_number;
    int cases;
    string line;
    logic [31:0] word [6];
    logic [31:0] got;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be opened", path));
      return;
    end
    line_number = 0;
    cases = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (comment_or_blank(line))
        continue;
      cases++;
      if ($sscanf(line, "%h %h %h %h %h %h", word[0], word[1], word[2], word[3], word[4], word[5]) != 6) begin
        fail($sformatf("%s:%0d: six words expected", path, line_number));
        continue;
      end
      got = blend_pixel(word[0], word[1], word[2], word[3], word[4][0]);
      if (got !== word[5])
        fail($sformatf("%s:%0d: state %h constant %h, %h over %h gives %h, the model %h", path, line_number, word[0],
                       word[1], word[2], word[3], got, word[5]));
    end
    $fclose(file);
    if (cases == 0)
      fail($sformatf("%s holds no case", path));
    $display("%0d blend cases from %s", cases, path);
  endtask

  task automatic check_codec_vectors(string path, bit encode_too);
    int file;
    int line_number;
    int cases;
    int count;
    string line;
    logic [255:0] word [17];
    tile_t pixels;
    tile_t sectors;
    tile_t sectors_got;
    logic [7:0] meta;
    logic [7:0] meta_got;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("%s cannot be opened", path));
      return;
    end
    line_number = 0;
    cases = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (comment_or_blank(line))
        continue;
      cases++;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", word[0], word[1], word[2], word[3],
                  word[4], word[5], word[6], word[7], word[8], word[9], word[10], word[11], word[12], word[13],
                  word[14], word[15], word[16]) != 17) begin
        fail($sformatf("%s:%0d: seventeen words expected", path, line_number));
        continue;
      end
      for (int k = 0; k < 8; k++) begin
        pixels[256*k +: 256] = word[k];
        sectors[256*k +: 256] = word[9 + k];
      end
      meta = word[8][7:0];
      if (decode_tile(meta, sectors) !== pixels)
        fail($sformatf("%s:%0d: decoding metadata %h differs from the model", path, line_number, meta));
      if (encode_too) begin
        count = encode_tile(pixels, sectors_got, meta_got);
        if (meta_got !== meta)
          fail($sformatf("%s:%0d: encoded with metadata %h, the model %h", path, line_number, meta_got, meta));
        else
          for (int k = 0; k < count; k++)
            if (sectors_got[256*k +: 256] !== sectors[256*k +: 256])
              fail($sformatf("%s:%0d: sector %0d differs from the model", path, line_number, k));
      end
    end
    $fclose(file);
    if (cases == 0)
      fail($sformatf("%s holds no case", path));
    $display("%0d codec cases from %s", cases, path);
  endtask

  initial begin
    string path;
    path = "tests/cases/blend_ref.hex";
    void'($value$plusargs("blend_vectors=%s", path));
    check_blend_vectors(path);
    path = "tests/cases/codec_ref.hex";
    void'($value$plusargs("codec_vectors=%s", path));
    check_codec_vectors(path, 1'b1);
    path = "tests/cases/codec_decode_ref.hex";
    void'($value$plusargs("decode_vectors=%s", path));
    check_codec_vectors(path, 1'b0);

    // div255 rounds to nearest
    if (div255(127) != 0 || div255(128) != 1 || div255(382) != 1 || div255(383) != 2 || div255(65025) != 255)
      fail("div255 rounding");

    // source alpha over: red 255*128/255, blue 255*127/255, alpha one plus one minus source alpha
    check_blend(blend_ctrl(4'd6, 4'd7, 3'd0, 4'd1, 4'd7, 3'd0, 4'hF, 2'd0), 32'h0, 32'h8000_00FF, 32'hFFFF_0000,
                32'hFF7F_0080, "source alpha over");
    // add saturates at 255
    check_blend(blend_ctrl(4'd1, 4'd1, 3'd0, 4'd1, 4'd1, 3'd0, 4'hF, 2'd0), 32'h0, 32'hF010_8080, 32'h20F0_8081,
                32'hFFFF_FFFF, "add saturates");
    // subtract clamps at 0, reverse subtract keeps the difference
    check_blend(blend_ctrl(4'd1, 4'd1, 3'd1, 4'd1, 4'd1, 3'd2, 4'hF, 2'd0), 32'h0, 32'h1010_4030, 32'h4020_1040,
                32'h3000_3000, "subtract and reverse subtract");
    // min and max ignore the factors
    check_blend(blend_ctrl(4'd0, 4'd0, 3'd3, 4'd0, 4'd0, 3'd4, 4'hF, 2'd0), 32'h0, 32'h1090_2070, 32'h8010_3060,
                32'h8010_2060, "min and max");
    // constant color and alpha: red 200*100/255 = 78.4, alpha constant alpha 51 times 255
    check_blend(blend_ctrl(4'd10, 4'd0, 3'd0, 4'd12, 4'd0, 3'd0, 4'hF, 2'd0), 32'h3300_0064, 32'hFF00_00C8,
                32'h0000_0000, 32'h3300_004E, "constant factors");
    // source alpha saturate: min(128, 255 - 200) = 55 for color, 255 for alpha
    check_blend(blend_ctrl(4'd14, 4'd0, 3'd0, 4'd14, 4'd0, 3'd0, 4'hF, 2'd0), 32'h0, 32'h8000_00FF, 32'hC800_0000,
                32'h8000_0037, "source alpha saturate");
    // write mask keeps the masked channels of the destination
    check_blend(blend_ctrl(4'd1, 4'd0, 3'd0, 4'd1, 4'd0, 3'd0, 4'h5, 2'd0), 32'h0, 32'hAABB_CCDD, 32'h1122_3344,
                32'h11BB_33DD, "write mask");
    // reserved factor 15 reads as zero, reserved operations act as add
    check_blend(blend_ctrl(4'd15, 4'd1, 3'd6, 4'd15, 4'd1, 3'd5, 4'hF, 2'd0), 32'h0, 32'hFFFF_FFFF, 32'h1234_5678,
                32'h1234_5678, "reserved codes");

    // codec: raw, plane and every delta width, on both sides of the seven-sector limit
    for (int n = 0; n < 40; n++) begin
      check_codec(make_tile(0, 0), "raw");
      check_codec(make_tile(1, 0), "plane");
    end
    for (int w = 0; w <= 32; w++)
      for (int n = 0; n < 6; n++)
        check_codec(make_tile(2, w), $sformatf("delta with W %0d", w));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
