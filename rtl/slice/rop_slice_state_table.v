// The slice's copy of the eight blend states, written by broadcast and read in the tag stage.
module rop_slice_state_table (
  input  wire        clk,
  input  wire        scan_en,

  // broadcast write
  input  wire        write_valid,
  input  wire [2:0]  write_index,
  input  wire [31:0] write_ctrl,
  input  wire [31:0] write_const,

  // read
  input  wire [2:0]  read_index,
  output wire [1:0]  read_surface,
  output wire [25:0] read_control,
  output wire [31:0] read_constant
);

  // Control fields packed as
  // {write mask, alpha op, alpha dest, alpha source, color op, color dest, color source}
  wire [25:0] write_control = {write_ctrl[27:24], write_ctrl[22:20], write_ctrl[19:16], write_ctrl[15:12], write_ctrl[10:8], write_ctrl[7:4], write_ctrl[3:0]};

  wire [59:0] entries [0:7];

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_state
      wire state_clk;

      rop_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (write_valid & (write_index == index)),
        .test_enable (scan_en),
        .clk_out     (state_clk)
      );

      reg [59:0] entry;

      always @(posedge state_clk) begin
        entry <= {write_ctrl[29:28], write_control, write_const};
      end

      assign entries[index] = entry;
    end
  endgenerate

  wire [59:0] selected = entries[read_index];

  assign read_surface  = selected[59:58];
  assign read_control  = selected[57:32];
  assign read_constant = selected[31:0];

endmodule
