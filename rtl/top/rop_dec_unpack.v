// Unpack of one row window into eight pixels, the second decoder stage.
module rop_dec_unpack (
  input  wire [255:0] window,
  input  wire [39:0]  pixel_bytes,
  input  wire [159:0] field_bits,
  input  wire [31:0]  low_masks,
  input  wire [31:0]  sign_masks,
  input  wire [31:0]  base,
  input  wire         patch,           // row 0 of a W = 27 tile
  input  wire [7:0]   patch_byte,      // stream bits 263:256, from the second beat
  input  wire [2:0]   patch_shift_3,
  input  wire [2:0]   patch_shift_2,
  output wire [255:0] row
);

  wire [255:0] values;
  wire [294:0] window_padded = {39'd0, window};

  genvar x;
  genvar c;
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_pixel
      // PIXEL BYTE SHIFT
      localparam SPAN = 32 * x + 39;
      wire [SPAN-1:0] pixel_shifted = window_padded[SPAN-1:0] >> {pixel_bytes[5*x+4 : 5*x], 3'b000};
      wire [38:0]     pixel_bits = pixel_shifted[38:0];

      // FIELDS
      // Channel c starts at most 7 + 8c bits into the pixel's first byte.
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        localparam WIDTH = 15 + 8 * c;
        localparam SHIFT_BITS = (c == 0) ? 3 : ((c == 1) ? 4 : 5);
        rop_dec_field #(
          .WIDTH      (WIDTH),
          .SHIFT_BITS (SHIFT_BITS)
        ) u_field (
          .bits      (pixel_bits[WIDTH-1:0]),
          .shift     (field_bits[20*x+5*c+SHIFT_BITS-1 : 20*x+5*c]),
          .low_mask  (low_masks[8*c+7 : 8*c]),
          .sign_mask (sign_masks[8*c+7 : 8*c]),
          .base      (base[8*c+7 : 8*c]),
          .value     (values[32*x+8*c+7 : 32*x+8*c])
        );
      end
    end
  endgenerate

  // W = 27 PATCH
  // Row 0 of a 27-bit tile ends 8 bits into the second beat, which is only on
  // the input in this cycle, so pixel 7's channels 2 and 3 are rebuilt from it
  // on a short path of their own.
  wire [7:0]  patch_field_3 = patch_byte >> patch_shift_3;
  wire [15:0] patch_bits_2 = {patch_byte, window[207:200]};
  wire [7:0]  patch_value_3;
  wire [7:0]  patch_value_2;

  rop_dec_field #(
    .WIDTH      (8),
    .SHIFT_BITS (1)
  ) u_patch_3 (
    .bits      (patch_field_3),
    .shift     (1'b0),
    .low_mask  (low_masks[31:24]),
    .sign_mask (sign_masks[31:24]),
    .base      (base[31:24]),
    .value     (patch_value_3)
  );

  rop_dec_field #(
    .WIDTH      (16),
    .SHIFT_BITS (3)
  ) u_patch_2 (
    .bits      (patch_bits_2),
    .shift     (patch_shift_2),
    .low_mask  (low_masks[23:16]),
    .sign_mask (sign_masks[23:16]),
    .base      (base[23:16]),
    .value     (patch_value_2)
  );

  assign row[239:0]   = values[239:0];
  assign row[247:240] = patch ? patch_value_2 : values[247:240];
  assign row[255:248] = patch ? patch_value_3 : values[255:248];

endmodule
