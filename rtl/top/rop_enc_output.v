// Encoder write port: a two-beat queue in front of the memory side.
module rop_enc_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         push,
  input  wire [255:0] push_data,
  input  wire [31:0]  push_address,
  input  wire         push_last,
  input  wire [2:0]   push_entry,
  output wire         full,

  output wire         enc_wr_valid,
  output wire [31:0]  enc_wr_addr,
  output wire [255:0] enc_wr_data,
  output wire [31:0]  enc_wr_mask,
  output wire         enc_wr_last,
  input  wire         enc_wr_ready,

  output wire         written,         // a tile's last beat is taken
  output wire [2:0]   written_entry
);

  // The head drives the port. Full is a register output, so the pipeline
  // behind never waits on enc_wr_ready in the same cycle. The head's data and
  // address are held inverted, so that both the port and the load from the
  // second entry take a flop's inverted output without an inverter.
  reg [1:0]   count;
  reg [255:0] head_data_n;
  reg [31:0]  head_address_n;
  reg         head_last;
  reg [2:0]   head_entry;
  reg [255:0] next_data;
  reg [31:0]  next_address;
  reg         next_last;
  reg [2:0]   next_entry;

  wire pop = enc_wr_valid & enc_wr_ready;
  wire head_load_push = push & ((count == 2'd0) | ((count == 2'd1) & pop));
  wire head_load_next = pop & (count == 2'd2);
  wire next_load = push & (((count == 2'd1) & !pop) | (count == 2'd2));

  always @(posedge clk) begin
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, pop};
  end

  wire head_clk;
  wire next_clk;

  rop_clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (head_load_push | head_load_next),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  rop_clock_gate u_next_gate (
    .clk_in      (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .clk_out     (next_clk)
  );

  always @(posedge head_clk) begin
    head_data_n <= ~(head_load_next ? next_data : push_data);
    head_address_n <= ~(head_load_next ? next_address : push_address);
    head_last <= head_load_next ? next_last : push_last;
    head_entry <= head_load_next ? next_entry : push_entry;
  end

  always @(posedge next_clk) begin
    next_data <= push_data;
    next_address <= push_address;
    next_last <= push_last;
    next_entry <= push_entry;
  end

  assign full = (count == 2'd2);
  assign enc_wr_valid = (count != 2'd0);
  assign enc_wr_addr = ~head_address_n;
  assign enc_wr_data = ~head_data_n;
  assign enc_wr_mask = {32{1'b1}};
  assign enc_wr_last = head_last;
  assign written = pop & head_last;
  assign written_entry = head_entry;

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset pipeline cannot give alone. Only assertions read the counter,
  // so synthesis removes it, and its initial value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (!rst_n)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    !(push && full && !pop));

endmodule
