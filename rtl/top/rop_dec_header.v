// Per-tile unpack parameters, derived from the first beat and its mode.
module rop_dec_header (
  input  wire [1:0]   mode,
  input  wire [95:0]  header,          // bits 95:0 of the first beat
  output wire [5:0]   width_sum,
  output wire [39:0]  pixel_bytes,     // byte offset of pixel x's bits, 5 bits each
  output wire [159:0] field_bits,      // bit offset of field (x, c) inside them
  output wire [31:0]  low_masks,
  output wire [31:0]  sign_masks,
  output wire [31:0]  base,
  output wire [255:0] plane_steps,     // x times the x slope, in raw row layout
  output wire [2:0]   patch_shift_3,
  output wire [2:0]   patch_shift_2
);

  localparam MODE_RAW = 2'd0;
  localparam MODE_PLANE = 2'd1;
  localparam MODE_DELTA = 2'd2;

  wire delta = (mode == MODE_DELTA);
  wire plane = (mode == MODE_PLANE);
  wire full = (mode == MODE_RAW) | plane;

  // A width field above 8 acts as 8
  wire [3:0] field_0 = header[35:32];
  wire [3:0] field_1 = header[39:36];
  wire [3:0] field_2 = header[43:40];
  wire [3:0] field_3 = header[47:44];
  wire [3:0] width_0 = field_0[3] ? 4'd8 : field_0;
  wire [3:0] width_1 = field_1[3] ? 4'd8 : field_1;
  wire [3:0] width_2 = field_2[3] ? 4'd8 : field_2;
  wire [3:0] width_3 = field_3[3] ? 4'd8 : field_3;

  // PREFIX SUMS
  wire [5:0] prefix_1 = {2'b00, width_0};
  wire [5:0] prefix_2 = prefix_1 + {2'b00, width_1};
  wire [5:0] prefix_3 = prefix_2 + {2'b00, width_2};
  wire [5:0] prefix [0:3];

  assign width_sum = prefix_3 + {2'b00, width_3};
  assign prefix[0] = 6'd0;
  assign prefix[1] = prefix_1;
  assign prefix[2] = prefix_2;
  assign prefix[3] = prefix_3;

  // OFFSETS
  // A delta field starts at x*W + prefix; the byte part of x*W moves the
  // pixel, and its low three bits plus the prefix select inside it.
  genvar x;
  genvar c;
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_pixel
      wire [7:0] pixel_offset = width_sum * x;
      wire [4:0] raw_byte = 4 * x;
      assign pixel_bytes[5*x+4 : 5*x] = delta ? pixel_offset[7:3] : raw_byte;
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        wire [5:0] delta_bit = {3'b000, pixel_offset[2:0]} + prefix[c];
        wire [4:0] raw_bit = 8 * c;
        assign field_bits[20*x+5*c+4 : 20*x+5*c] = delta ? delta_bit[4:0] : raw_bit;
      end
    end
  endgenerate

  // MASKS AND BASE
  // With s = 2^(w-1), a w-bit field f sign-extends to (f ^ s) - s, so the
  // base is stored as P(0,0) - s and the unpack only masks, flips and adds.
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_base
      wire [3:0] width = header[32+4*c+3 : 32+4*c];
      wire [7:0] low = width[3] ? 8'hFF : ((8'd1 << width[2:0]) - 8'd1);
      wire [7:0] sign = width[3] ? 8'h80 : (low ^ (low >> 1));
      wire [7:0] first = header[8*c+7 : 8*c];
      assign low_masks[8*c+7 : 8*c] = delta ? low : {8{full}};
      assign sign_masks[8*c+7 : 8*c] = delta ? sign : 8'h00;
      assign base[8*c+7 : 8*c] = delta ? (first - sign) : (plane ? first : 8'h00);
    end
  endgenerate

  // PLANE STEPS
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_step
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        assign plane_steps[32*x+8*c+7 : 32*x+8*c] = header[32+8*c+7 : 32+8*c] * x;
      end
    end
  endgenerate

  // W = 27 PATCH SHIFTS
  wire [3:0] patch_difference_3 = 4'd8 - width_3;
  wire [4:0] patch_difference_2 = 5'd16 - {1'b0, width_3} - {1'b0, width_2};

  assign patch_shift_3 = patch_difference_3[2:0];
  assign patch_shift_2 = patch_difference_2[2:0];

endmodule
