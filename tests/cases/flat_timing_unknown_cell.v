module rop_top (clk,
    quad_ready);
 input clk;
 output quad_ready;

 wire ready;

 // No cell library holds NAND9x1, so linking must leave it unresolved
 NAND9x1_ASAP7_75t_R _00001_ (.A(clk),
    .Y(ready));
 BUFx2_ASAP7_75t_R _00002_ (.A(ready),
    .Y(quad_ready));
endmodule
