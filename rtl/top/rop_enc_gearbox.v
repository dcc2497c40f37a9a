// Delta packing step three: a row of 8W bits appended to the stream, a full beat split off.
module rop_enc_gearbox (
  input  wire [215:0] quads,
  input  wire [5:0]   width_sum,
  input  wire [4:0]   fill,            // stream bytes waiting in the accumulator
  input  wire [247:0] accumulator,     // zero from the fill up
  output wire [255:0] beat,
  output wire [215:0] rest,            // what follows the beat when it is full
  output wire [5:0]   total            // bytes after the row
);

  wire [7:0]   quad_width = {width_sum, 2'b00};
  wire [215:0] row = {108'd0, quads[107:0]} | ({108'd0, quads[215:108]} << quad_width);
  wire [463:0] placed = {248'd0, row} << {fill, 3'b000};
  wire [463:0] stream = placed | {216'd0, accumulator};

  assign beat = stream[255:0];
  assign rest = {8'd0, stream[463:256]};
  assign total = {1'b0, fill} + width_sum;

endmodule
