// Lines allocated to misses, in order, each with the writeback of its dirty victim until the miss request is sent.
module rop_slice_alloc_list (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // allocation, S2
  input  wire        push,
  input  wire [4:0]  push_line,
  input  wire        push_writeback,
  input  wire [23:0] push_tile,          // victim's old tile and surface
  input  wire [1:0]  push_surface,
  input  wire        push_flush,         // the old tile was dirty when a flush began

  // head
  output wire        head_valid,
  output wire [4:0]  head_line,
  output wire        head_writeback,     // writeback not yet read out
  output wire [23:0] head_tile,
  output wire [1:0]  head_surface,
  input  wire        head_written,       // the head's victim is being read out
  input  wire        pop,                // miss request sent

  // flush
  input  wire        flush_start,
  output wire        flush_outstanding,

  output wire        not_empty
);

  // POINTERS
  reg  [3:0]  head_q;
  reg  [3:0]  tail_q;
  reg  [15:0] valid_q;
  reg  [15:0] writeback_q;
  reg  [15:0] flush_q;
  wire [15:0] push_onehot = push ? (16'd1 << tail_q) : 16'd0;
  wire [15:0] pop_onehot  = pop ? (16'd1 << head_q) : 16'd0;
  wire [15:0] done_onehot = head_written ? (16'd1 << head_q) : 16'd0;

  always @(posedge clk) begin
    if (reset) begin
      head_q      <= 4'd0;
      tail_q      <= 4'd0;
      valid_q     <= 16'd0;
      writeback_q <= 16'd0;
      flush_q     <= 16'd0;
    end else begin
      head_q      <= head_q + {3'd0, pop};
      tail_q      <= tail_q + {3'd0, push};
      valid_q     <= (valid_q & ~pop_onehot) | push_onehot;
      writeback_q <= (writeback_q & ~pop_onehot & ~done_onehot) | (push_writeback ? push_onehot : 16'd0);
      flush_q     <= ((flush_q | (flush_start ? writeback_q : 16'd0)) & ~pop_onehot) | (push_flush ? push_onehot : 16'd0);
    end
  end

  // ENTRIES
  wire [30:0] entries [0:15];

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [30:0] entry_q;

      rop_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (push_onehot[entry]),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= {push_line, push_surface, push_tile};
      end

      assign entries[entry] = entry_q;
    end
  endgenerate

  wire [30:0] head_entry = entries[head_q];

  assign head_valid        = valid_q[head_q];
  assign head_line         = head_entry[30:26];
  assign head_surface      = head_entry[25:24];
  assign head_tile         = head_entry[23:0];
  assign head_writeback    = writeback_q[head_q];
  assign flush_outstanding = |(flush_q & writeback_q);
  assign not_empty         = |valid_q;

  // ASSERTIONS
  // Checks wait for five reset cycles in a row, which the unreset start state
  // of the reset register and the pipeline ahead of it cannot give alone. Only
  // assertions read the counter, so synthesis removes it, and its initial
  // value serves simulation.
  reg [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset_cycles == 3'd5)
      reset_cycles <= 3'd5;
    else if (reset)
      reset_cycles <= reset_cycles + 3'd1;
    else
      reset_cycles <= 3'd0;
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) push |-> !valid_q[tail_q]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) pop |-> head_valid && !head_writeback);

endmodule
