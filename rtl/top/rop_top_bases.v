// Base registers as the core uses them, held across a control reset until the old target has left the caches.
module rop_top_bases (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_run,           // control clock domain out of reset

  // control registers
  input  wire [127:0] surf_base,
  input  wire [127:0] meta_base,

  // core activity
  input  wire [2:0]   taken_count,
  input  wire         retire_flushed,    // the write-back of the old target ended

  // bases in force
  output wire [127:0] core_surf_base,
  output wire [127:0] core_meta_base,

  output reg          retire,            // write back the old target
  output wire         retire_flush,      // write back the old target's dirty lines and words
  output reg          retire_drop        // one cycle: drop every clean line and word
);

  // COPIES
  // A control reset returns the registers to 0 while the core still holds
  // lines, words and misses of the old target, which are kept by surface
  // index. The copies therefore stay as they were from the start of the
  // reset until every dirty line and word has been written back with them.
  // The drop that follows holds quads off until no line or word is left.
  reg [23:0] surf_stored [0:3];
  reg [26:0] meta_stored [0:3];

  wire hold = retire | ~ctl_run;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_surface
      always @(posedge clk) begin
        if (!hold) begin
          surf_stored[i] <= surf_base[32*i+8 +: 24];
          meta_stored[i] <= meta_base[32*i+5 +: 27];
        end
      end

      assign core_surf_base[32*i+31:32*i] = {surf_stored[i], 8'd0};
      assign core_meta_base[32*i+31:32*i] = {meta_stored[i], 5'd0};
    end
  endgenerate

  // RETIREMENT
  // Only quads bring lines and words into the caches, so a control reset
  // with no quad taken since the last reset or retirement has nothing to
  // retire and lets the copies follow the registers once it ends.
  reg  used;
  reg  flushed;

  wire quad_taken = taken_count != 3'd0;
  wire retire_end = retire & flushed & ctl_run;

  assign retire_flush = retire & ~flushed;

  always @(posedge clk) begin
    if (!rst_n) begin
      used        <= 1'b0;
      flushed     <= 1'b0;
      retire      <= 1'b0;
      retire_drop <= 1'b0;
    end else begin
      retire_drop <= retire_end;
      if (retire_end) begin
        used    <= 1'b0;
        flushed <= 1'b0;
        retire  <= 1'b0;
      end else begin
        used <= used | quad_taken;
        if (retire_flushed)
          flushed <= 1'b1;
        if (!ctl_run && (used || quad_taken))
          retire <= 1'b1;
      end
    end
  end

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

  no_quad_while_retiring: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    retire && $past(retire) && $past(retire, 2) |-> !quad_taken);
  flushed_only_when_retiring: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5)
    retire_flushed |-> retire_flush);

endmodule
