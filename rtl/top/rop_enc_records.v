// Delta packing step one: each pixel's four masked deltas into one W-bit record.
module rop_enc_records (
  input  wire [255:0] deltas,          // masked, pixel x channel c at bits 32x+8c
  input  wire [15:0]  widths,
  output wire [215:0] records          // pixel x at bits 27x, W bits used
);

  wire [4:0] prefix_1 = {1'b0, widths[3:0]};
  wire [4:0] prefix_2 = prefix_1 + {1'b0, widths[7:4]};
  wire [4:0] prefix_3 = prefix_2 + {1'b0, widths[11:8]};

  genvar x;
  generate
    for (x = 0; x < 8; x = x + 1) begin : g_pixel
      wire [26:0] channel_0 = {19'd0, deltas[32*x+7  -: 8]};
      wire [26:0] channel_1 = {19'd0, deltas[32*x+15 -: 8]} << prefix_1[3:0];
      wire [26:0] channel_2 = {19'd0, deltas[32*x+23 -: 8]} << prefix_2;
      wire [26:0] channel_3 = {19'd0, deltas[32*x+31 -: 8]} << prefix_3;
      assign records[27*x+26 -: 27] = channel_0 | channel_1 | channel_2 | channel_3;
    end
  endgenerate

endmodule
