// Fill decoder: one tile of raw, plane or delta sectors into eight rows.
module rop_decoder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         dec_in_valid,
  input  wire [255:0] dec_in_data,
  input  wire         dec_in_first,
  input  wire         dec_in_last,
  input  wire [1:0]   dec_in_mode,
  input  wire [3:0]   dec_in_count,
  input  wire [1:0]   dec_in_slice,
  input  wire [4:0]   dec_in_line,

  output reg          dec_row_valid,
  output wire [255:0] dec_row_data,
  output reg  [1:0]   dec_row_slice,
  output reg  [4:0]   dec_row_line,
  output reg  [2:0]   dec_row_index,
  output reg          dec_reject
);

  localparam MODE_RAW = 2'd0;
  localparam MODE_PLANE = 2'd1;
  localparam MODE_DELTA = 2'd2;
  localparam MODE_RESERVED = 2'd3;

  // STAGE ONE CONTROL
  wire       start = dec_in_valid & dec_in_first;
  reg        stage1_busy;              // rows 1 to 7 of a tile
  reg  [2:0] stage1_row;
  reg  [1:0] mode;                     // tile parameters, loaded with the first beat
  reg  [1:0] slice;
  reg  [4:0] line;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_busy <= 1'b0;
      stage1_row <= 3'd0;
    end else if (start) begin
      stage1_busy <= 1'b1;
      stage1_row <= 3'd1;
    end else if (stage1_busy) begin
      stage1_busy <= (stage1_row != 3'd7);
      stage1_row <= stage1_row + 3'd1;
    end
  end

  wire       stage1_valid = start | stage1_busy;
  wire [2:0] stage1_index = start ? 3'd0 : stage1_row;
  wire [1:0] stage1_mode = start ? dec_in_mode : mode;
  wire       stage1_delta = (stage1_mode == MODE_DELTA);
  wire       stage1_plane = (stage1_mode == MODE_PLANE);
  wire [2:0] next_row = stage1_index + 3'd1;
  wire       next_delta = stage1_valid & stage1_delta & (stage1_index != 3'd7);

  // TILE PARAMETERS
  wire [5:0]   header_width_sum;
  wire [39:0]  header_pixel_bytes;
  wire [159:0] header_field_bits;
  wire [31:0]  header_low_masks;
  wire [31:0]  header_sign_masks;
  wire [31:0]  header_base;
  wire [255:0] header_plane_steps;
  wire [2:0]   header_patch_shift_3;
  wire [2:0]   header_patch_shift_2;

  rop_dec_header u_header (
    .mode          (dec_in_mode),
    .header        (dec_in_data[95:0]),
    .width_sum     (header_width_sum),
    .pixel_bytes   (header_pixel_bytes),
    .field_bits    (header_field_bits),
    .low_masks     (header_low_masks),
    .sign_masks    (header_sign_masks),
    .base          (header_base),
    .plane_steps   (header_plane_steps),
    .patch_shift_3 (header_patch_shift_3),
    .patch_shift_2 (header_patch_shift_2)
  );

  reg [5:0]   width_sum;
  reg [39:0]  pixel_bytes;
  reg [159:0] field_bits;
  reg [31:0]  low_masks;
  reg [31:0]  sign_masks;
  reg [31:0]  base;                    // plane tiles step it by the y slope each row
  reg [31:0]  slope_y;
  reg [2:0]   patch_shift_3;
  reg [2:0]   patch_shift_2;

  always @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_RAW;
    end else if (start) begin
      mode <= dec_in_mode;
    end
  end

  wire tile_clk;

  rop_clock_gate u_tile_gate (
    .clk_in      (clk),
    .enable      (start),
    .test_enable (scan_en),
    .clk_out     (tile_clk)
  );

  always @(posedge tile_clk) begin
    slice <= dec_in_slice;
    line <= dec_in_line;
    width_sum <= header_width_sum;
    pixel_bytes <= header_pixel_bytes;
    field_bits <= header_field_bits;
    low_masks <= header_low_masks;
    sign_masks <= header_sign_masks;
    slope_y <= dec_in_data[95:64];
    patch_shift_3 <= header_patch_shift_3;
    patch_shift_2 <= header_patch_shift_2;
  end

  // STAGE ONE
  wire [255:0] aligned;
  reg  [255:0] window;

  rop_dec_align u_align (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (dec_in_valid),
    .beat            (dec_in_data),
    .start           (start),
    .start_delta     (dec_in_mode == MODE_DELTA),
    .delta           (stage1_delta),
    .next_delta      (next_delta),
    .next_row        (next_row),
    .width_sum_start (header_width_sum),
    .width_sum       (width_sum),
    .aligned         (aligned)
  );

  // A plane tile keeps its x steps in the window for all eight rows.
  wire window_clk;

  rop_clock_gate u_window_gate (
    .clk_in      (clk),
    .enable      (start | !stage1_plane),
    .test_enable (scan_en),
    .clk_out     (window_clk)
  );

  always @(posedge window_clk) begin
    window <= stage1_plane ? header_plane_steps : aligned;
  end

  reg       stage2_valid;
  reg [2:0] stage2_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_row <= 3'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_row <= stage1_index;
    end
  end

  // STAGE TWO
  wire [255:0] row;
  wire         patch = (stage2_row == 3'd0) & (width_sum == 6'd27) & (mode == MODE_DELTA);

  rop_dec_unpack u_unpack (
    .window        (window),
    .pixel_bytes   (pixel_bytes),
    .field_bits    (field_bits),
    .low_masks     (low_masks),
    .sign_masks    (sign_masks),
    .base          (base),
    .patch         (patch),
    .patch_byte    (dec_in_data[7:0]),
    .patch_shift_3 (patch_shift_3),
    .patch_shift_2 (patch_shift_2),
    .row           (row)
  );

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_base
      always @(posedge clk) begin
        if (start)
          base[8*c+7 : 8*c] <= header_base[8*c+7 : 8*c];
        else if (stage2_valid & (mode == MODE_PLANE))
          base[8*c+7 : 8*c] <= base[8*c+7 : 8*c] + slope_y[8*c+7 : 8*c];
      end
    end
  endgenerate

  // OUTPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      dec_row_valid <= 1'b0;
      dec_reject <= 1'b0;
    end else begin
      dec_row_valid <= stage2_valid;
      dec_reject <= stage2_valid & (stage2_row == 3'd0) & (mode == MODE_RESERVED);
    end
  end

  // The row is held inverted so that the port takes the flop's inverted
  // output without an inverter.
  reg [255:0] row_data_n;

  always @(posedge clk) begin
    row_data_n <= ~row;
    dec_row_slice <= slice;
    dec_row_line <= line;
    dec_row_index <= stage2_row;
  end

  assign dec_row_data = ~row_data_n;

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

  // Row r of a tile is out exactly 2 + r cycles after its first beat.
  reg [3:0] settled;

  always @(posedge clk) begin
    if (!rst_n)
      settled <= 4'd0;
    else if (settled != 4'd15)
      settled <= settled + 4'd1;
  end

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_latency
      a_row_latency: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
        ($past(start, 2 + r) && (settled > 2 + r)) |-> (dec_row_valid && (dec_row_index == r)));
      if (r > 0) begin : g_spacing
        a_tile_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
          ($past(start, r) && (settled > r)) |-> !start);
      end
    end
  endgenerate

  a_count_matches_mode: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    start |-> ((dec_in_mode == MODE_RAW) ? (dec_in_count == 4'd8) : ((dec_in_mode == MODE_DELTA) || (dec_in_count == 4'd1))));

endmodule
