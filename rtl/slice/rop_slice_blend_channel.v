// One channel of one blended pixel, from the S3 factor select to the S5 result.
module rop_slice_blend_channel #(
  parameter ALPHA = 0
) (
  input  wire        clk,

  // S3 operands and controls
  input  wire [7:0]  source,
  input  wire [7:0]  dest,
  input  wire [7:0]  source_alpha,
  input  wire [7:0]  dest_alpha,
  input  wire [7:0]  constant,
  input  wire [7:0]  constant_alpha,
  input  wire [13:0] source_select,       // one-hot over factor codes 1 to 14
  input  wire [13:0] dest_select,
  input  wire        swap,                // reverse subtract
  input  wire        subtract,
  input  wire        use_min,
  input  wire        use_max,
  input  wire        write_enable,

  // S5 result
  output wire [7:0]  result
);

  // S3 FACTOR VALUES
  wire [7:0] saturate = (source_alpha < ~dest_alpha) ? source_alpha : ~dest_alpha;

  wire [7:0] factor_value [1:14];

  assign factor_value[1]  = 8'd255;
  assign factor_value[2]  = source;
  assign factor_value[3]  = ~source;
  assign factor_value[4]  = dest;
  assign factor_value[5]  = ~dest;
  assign factor_value[6]  = source_alpha;
  assign factor_value[7]  = ~source_alpha;
  assign factor_value[8]  = dest_alpha;
  assign factor_value[9]  = ~dest_alpha;
  assign factor_value[10] = constant;
  assign factor_value[11] = ~constant;
  assign factor_value[12] = constant_alpha;
  assign factor_value[13] = ~constant_alpha;
  assign factor_value[14] = ALPHA ? 8'd255 : saturate;

  // S3 FACTOR SELECT
  reg [7:0] source_factor;
  reg [7:0] dest_factor;
  integer   code;

  always @(*) begin
    source_factor = 8'd0;
    dest_factor   = 8'd0;
    for (code = 1; code <= 14; code = code + 1) begin
      source_factor = source_factor | ({8{source_select[code-1]}} & factor_value[code]);
      dest_factor   = dest_factor | ({8{dest_select[code-1]}} & factor_value[code]);
    end
  end

  // S4 REGISTERS
  // A reverse subtract swaps the terms, so the S5 adder always takes a - b.
  reg [7:0] operand_a_q;
  reg [7:0] operand_b_q;
  reg [7:0] factor_a_q;
  reg [7:0] factor_b_q;
  reg       swap_q;
  reg       subtract_q;
  reg       use_min_q;
  reg       use_max_q;
  reg       write_enable_q;

  always @(posedge clk) begin
    operand_a_q    <= swap ? dest : source;
    operand_b_q    <= swap ? source : dest;
    factor_a_q     <= swap ? dest_factor : source_factor;
    factor_b_q     <= swap ? source_factor : dest_factor;
    swap_q         <= swap;
    subtract_q     <= subtract;
    use_min_q      <= use_min;
    use_max_q      <= use_max;
    write_enable_q <= write_enable;
  end

  // S4 PRODUCTS
  wire [15:0] product_a = operand_a_q * factor_a_q;
  wire [15:0] product_b = operand_b_q * factor_b_q;

  // Min, max and unwritten channels skip the arithmetic of S5
  wire [7:0] dest_s4     = swap_q ? operand_a_q : operand_b_q;
  wire       a_smaller   = (operand_a_q < operand_b_q);
  wire [7:0] smaller     = a_smaller ? operand_a_q : operand_b_q;
  wire [7:0] larger      = a_smaller ? operand_b_q : operand_a_q;
  wire       take_dest   = ~write_enable_q;
  wire [7:0] other_value = take_dest ? dest_s4 : (use_min_q ? smaller : larger);
  wire       use_other   = take_dest | use_min_q | use_max_q;

  // S5 REGISTERS
  reg [15:0] product_a_q;
  reg [15:0] product_b_q;
  reg        subtract_s5_q;
  reg        use_other_q;
  reg [7:0]  other_value_q;

  always @(posedge clk) begin
    product_a_q   <= product_a;
    product_b_q   <= product_b;
    subtract_s5_q <= subtract_q;
    use_other_q   <= use_other;
    other_value_q <= other_value;
  end

  // S5 SUM OR DIFFERENCE, PLUS THE ROUNDING TERM
  // t = a + b + 128 or a - b + 128 in 18 bits. A negative t is a clamped
  // difference. A difference between -128 and -1 gives t below 128, which
  // divides to 0 as the clamp would.
  wire [17:0] addend  = subtract_s5_q ? ~{2'b00, product_b_q} : {2'b00, product_b_q};
  wire [17:0] rounded = {2'b00, product_a_q} + addend + {10'd0, 1'b1, 6'd0, subtract_s5_q};

  // S5 DIVIDE BY 255
  // (t + (t >> 8)) >> 8 equals floor((x + 127) / 255) for t = x + 128 and
  // every x up to 65662. Sums that reach bit 16 of t saturate instead.
  wire [16:0] scaled   = {1'b0, rounded[15:0]} + {9'd0, rounded[15:8]};
  wire [8:0]  quotient = scaled[16:8];

  // S5 CLAMP
  wire       clamp_high = ~subtract_s5_q & (rounded[16] | quotient[8]);
  wire       clamp_low  = subtract_s5_q & rounded[17];
  wire [7:0] arithmetic = clamp_high ? 8'd255 : (clamp_low ? 8'd0 : quotient[7:0]);

  assign result = use_other_q ? other_value_q : arithmetic;

endmodule
