// Delta packing step two: pixel records into two runs of four, each 4W bits.
module rop_enc_pairs (
  input  wire [215:0] records,
  input  wire [5:0]   width_sum,
  output wire [215:0] quads            // pixels 0 to 3 at bit 0, 4 to 7 at bit 108
);

  wire [53:0] pairs [0:3];
  wire [6:0]  double_width = {width_sum, 1'b0};

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_pair
      assign pairs[j] = {27'd0, records[54*j+26 -: 27]} | ({27'd0, records[54*j+53 -: 27]} << width_sum);
    end
    for (j = 0; j < 2; j = j + 1) begin : g_quad
      assign quads[108*j+107 -: 108] = {54'd0, pairs[2*j]} | ({54'd0, pairs[2*j+1]} << double_width);
    end
  endgenerate

endmodule
