// Blend pipeline from the S3 operand registers to the S6 result and the write-back register.
module rop_slice_blend #(
  parameter BLEND_LANES = 4
) (
  input  wire         clk,
  input  wire         reset,

  // from S2
  input  wire         s2_read,
  input  wire [4:0]   s2_line,
  input  wire [3:0]   s2_pos,
  input  wire [127:0] s2_color,
  input  wire [3:0]   s2_coverage,
  input  wire [25:0]  s2_control,
  input  wire [31:0]  s2_constant,
  input  wire         s2_forward_result,
  input  wire         s2_forward_writeback,

  // bank read data in S3, bank b at bits 64*b+63 to 64*b
  input  wire [511:0] bank_data,

  // stages seen by the forward compare and the victim choice
  output wire         s3_valid,
  output wire [4:0]   s3_line,
  output wire [3:0]   s3_pos,
  output wire         s4_valid,
  output wire [4:0]   s4_line,
  output wire [3:0]   s4_pos,
  output wire         s5_valid,
  output wire [4:0]   s5_line,
  output wire [3:0]   s5_pos,

  // S6 bank write
  output wire         write_valid,
  output wire [4:0]   write_line,
  output wire [3:0]   write_pos,
  output wire [127:0] write_data
);

  // S3 REGISTERS
  reg         s3_valid_q;
  reg [4:0]   s3_line_q;
  reg [3:0]   s3_pos_q;
  reg [127:0] s3_source_q;
  reg [3:0]   s3_coverage_q;
  reg [25:0]  s3_control_q;
  reg [31:0]  s3_constant_q;
  reg         s3_forward_result_q;
  reg         s3_forward_writeback_q;

  always @(posedge clk) begin
    if (reset) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_read;
    end
  end

  always @(posedge clk) begin
    s3_line_q              <= s2_line;
    s3_pos_q               <= s2_pos;
    s3_source_q            <= s2_color;
    s3_coverage_q          <= s2_coverage;
    s3_control_q           <= s2_control;
    s3_constant_q          <= s2_constant;
    s3_forward_result_q    <= s2_forward_result;
    s3_forward_writeback_q <= s2_forward_writeback;
  end

  // DESTINATION AND FORWARD MUX
  // Pixels 0 and 1 are in bank qx, pixels 2 and 3 in bank qx + 4.
  reg  [127:0] s6_result_q;
  reg  [127:0] writeback_result_q;
  wire [1:0]   s3_column = s3_pos_q[1:0];
  wire [63:0]  row_even  = bank_data[64*s3_column +: 64];
  wire [63:0]  row_odd   = bank_data[256 + 64*s3_column +: 64];
  wire [127:0] s3_dest   = s3_forward_result_q ? s6_result_q : (s3_forward_writeback_q ? writeback_result_q : {row_odd, row_even});

  // FACTOR AND OPERATION DECODE
  wire [3:0] color_source_code = s3_control_q[3:0];
  wire [3:0] color_dest_code   = s3_control_q[7:4];
  wire [2:0] color_op          = s3_control_q[10:8];
  wire [3:0] alpha_source_code = s3_control_q[14:11];
  wire [3:0] alpha_dest_code   = s3_control_q[18:15];
  wire [2:0] alpha_op          = s3_control_q[21:19];
  wire [3:0] write_mask        = s3_control_q[25:22];

  wire [15:0] color_source_onehot = 16'd1 << color_source_code;
  wire [15:0] color_dest_onehot   = 16'd1 << color_dest_code;
  wire [15:0] alpha_source_onehot = 16'd1 << alpha_source_code;
  wire [15:0] alpha_dest_onehot   = 16'd1 << alpha_dest_code;

  wire color_swap     = (color_op == 3'd2);
  wire color_subtract = (color_op == 3'd1) | (color_op == 3'd2);
  wire color_min      = (color_op == 3'd3);
  wire color_max      = (color_op == 3'd4);
  wire alpha_swap     = (alpha_op == 3'd2);
  wire alpha_subtract = (alpha_op == 3'd1) | (alpha_op == 3'd2);
  wire alpha_min      = (alpha_op == 3'd3);
  wire alpha_max      = (alpha_op == 3'd4);

  // LANES, S3 TO S5
  // Lane l blends pixel l, so a quad takes one clock at four lanes.
  wire [127:0] s5_result;

  genvar lane;
  genvar channel;
  generate
    for (lane = 0; lane < BLEND_LANES; lane = lane + 1) begin : g_lane
      for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
        rop_slice_blend_channel #(
          .ALPHA (channel == 3)
        ) u_channel (
          .clk            (clk),
          .source         (s3_source_q[32*lane + 8*channel +: 8]),
          .dest           (s3_dest[32*lane + 8*channel +: 8]),
          .source_alpha   (s3_source_q[32*lane + 24 +: 8]),
          .dest_alpha     (s3_dest[32*lane + 24 +: 8]),
          .constant       (s3_constant_q[8*channel +: 8]),
          .constant_alpha (s3_constant_q[31:24]),
          .source_select  ((channel == 3) ? alpha_source_onehot[14:1] : color_source_onehot[14:1]),
          .dest_select    ((channel == 3) ? alpha_dest_onehot[14:1] : color_dest_onehot[14:1]),
          .swap           ((channel == 3) ? alpha_swap : color_swap),
          .subtract       ((channel == 3) ? alpha_subtract : color_subtract),
          .use_min        ((channel == 3) ? alpha_min : color_min),
          .use_max        ((channel == 3) ? alpha_max : color_max),
          .write_enable   (s3_coverage_q[lane] & write_mask[channel]),
          .result         (s5_result[32*lane + 8*channel +: 8])
        );
      end
    end
  endgenerate

  // S4 REGISTERS
  reg       s4_valid_q;
  reg [4:0] s4_line_q;
  reg [3:0] s4_pos_q;

  always @(posedge clk) begin
    if (reset) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always @(posedge clk) begin
    s4_line_q <= s3_line_q;
    s4_pos_q  <= s3_pos_q;
  end

  // S5 REGISTERS
  reg       s5_valid_q;
  reg [4:0] s5_line_q;
  reg [3:0] s5_pos_q;

  always @(posedge clk) begin
    if (reset) begin
      s5_valid_q <= 1'b0;
    end else begin
      s5_valid_q <= s4_valid_q;
    end
  end

  always @(posedge clk) begin
    s5_line_q <= s4_line_q;
    s5_pos_q  <= s4_pos_q;
  end

  // S6 RESULT AND WRITE-BACK REGISTERS
  reg       s6_valid_q;
  reg [4:0] s6_line_q;
  reg [3:0] s6_pos_q;

  always @(posedge clk) begin
    if (reset) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid_q;
    end
  end

  always @(posedge clk) begin
    s6_line_q          <= s5_line_q;
    s6_pos_q           <= s5_pos_q;
    s6_result_q        <= s5_result;
    writeback_result_q <= s6_result_q;
  end

  // OUTPUTS
  assign s3_valid    = s3_valid_q;
  assign s3_line     = s3_line_q;
  assign s3_pos      = s3_pos_q;
  assign s4_valid    = s4_valid_q;
  assign s4_line     = s4_line_q;
  assign s4_pos      = s4_pos_q;
  assign s5_valid    = s5_valid_q;
  assign s5_line     = s5_line_q;
  assign s5_pos      = s5_pos_q;
  assign write_valid = s6_valid_q;
  assign write_line  = s6_line_q;
  assign write_pos   = s6_pos_q;
  assign write_data  = s6_result_q;

  // ASSERTIONS
  assert property (@(posedge clk) BLEND_LANES == 4);

endmodule
