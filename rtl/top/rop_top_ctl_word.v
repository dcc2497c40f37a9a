// One control register word with byte write strobes and a mask of stored bits.
module rop_top_ctl_word #(
  parameter [31:0] RESET  = 32'h0000_0000,
  parameter [31:0] STORED = 32'hFFFF_FFFF
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write,
  input  wire [31:0] data,
  input  wire [3:0]  strobe,
  output wire [31:0] value
);

  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bit
      if (STORED[b]) begin : g_stored
        reg bit_q;

        always @(posedge clk) begin
          if (!rst_n)
            bit_q <= RESET[b];
          else if (write && strobe[b/8])
            bit_q <= data[b];
        end

        assign value[b] = bit_q;
      end else begin : g_zero
        assign value[b] = 1'b0;
      end
    end
  endgenerate

endmodule
