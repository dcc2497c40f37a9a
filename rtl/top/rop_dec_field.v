// One field of a row: select its bits, mask, flip the sign bit and add the base.
module rop_dec_field #(
  parameter WIDTH = 8,                 // bits the field can be taken from
  parameter SHIFT_BITS = 1
) (
  input  wire [WIDTH-1:0]      bits,
  input  wire [SHIFT_BITS-1:0] shift,
  input  wire [7:0]            low_mask,
  input  wire [7:0]            sign_mask,
  input  wire [7:0]            base,
  output wire [7:0]            value
);

  wire [WIDTH-1:0] shifted = bits >> shift;

  assign value = base + ((shifted[7:0] & low_mask) ^ sign_mask);

endmodule
