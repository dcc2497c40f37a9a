// Sends the eight blend states to the slices after a reset, a state write or a base write, once no quad is in flight.
module rop_bs_broadcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_run,           // control clock domain out of reset

  // from the control registers
  input  wire         bs_write,
  input  wire [3:0]   base_write,        // one bit a surface
  input  wire [255:0] blend_ctrl,
  input  wire [255:0] blend_const,

  // quads taken and not yet written
  input  wire         quads_busy,
  input  wire         top_quads,         // in the distributor or on a slice port
  input  wire         invalidate_busy,   // the metadata cache drops words

  // to the slice ports
  output reg          bs_valid,
  output reg  [2:0]   bs_index,
  output reg  [31:0]  bs_ctrl,
  output reg  [31:0]  bs_const,

  output wire         state_hold
);

  // RESEND
  // A reset, a state write or a base write restarts the count. Counts 0 to 7
  // let the slices leave reset, and the count then stays at 7 until every
  // quad taken before is written and the metadata cache has dropped the words
  // of each surface whose base was written. A missed quad reads its state
  // again when it replays, so a slice's copy must not change while any quad is
  // queued. Counts 8 to 15 send state 0 to 7 from the registers.
  reg  [3:0] resend_count;
  reg        resend_busy;
  reg  [3:0] invalidate_mask;

  wire resend_send = resend_busy & resend_count[3];
  wire resend_step = resend_busy & ((resend_count != 4'd7) | (~quads_busy & ~invalidate_busy));

  always @(posedge clk) begin
    if (!rst_n || !ctl_run || bs_write || (base_write != 4'd0)) begin
      resend_busy  <= 1'b1;
      resend_count <= 4'd0;
    end else begin
      if (resend_step)
        resend_count <= resend_count + 4'd1;
      if (resend_send && resend_count == 4'd15)
        resend_busy <= 1'b0;
    end
  end

  // SURFACES TO DROP
  // Bit 31 of a state word, which the register does not store, tells the
  // slices with states 0 to 3 to drop their lines of surface 0 to 3. A
  // control reset keeps the mask, because the lines stay in the slices and a
  // retirement that has ended starts no new drop.
  always @(posedge clk) begin
    if (!rst_n)
      invalidate_mask <= 4'd0;
    else if (resend_send && resend_count == 4'd15)
      invalidate_mask <= base_write;
    else
      invalidate_mask <= invalidate_mask | base_write;
  end

  // The write pulse holds quad_ready low from the cycle after the register is
  // written, ahead of the earliest write response handshake.
  assign state_hold = resend_busy | bs_write | (base_write != 4'd0);

  // BROADCAST REGISTER
  always @(posedge clk) begin
    if (!rst_n || !ctl_run)
      bs_valid <= 1'b0;
    else
      bs_valid <= resend_send;
  end

  // The slices take a state only with bs_valid, so the data registers load
  // every cycle and need no enable.
  always @(posedge clk) begin
    bs_index <= resend_count[2:0];
    bs_ctrl  <= {~resend_count[2] & invalidate_mask[resend_count[1:0]], blend_ctrl[32*resend_count[2:0] +: 31]};
    bs_const <= blend_const[32*resend_count[2:0] +: 32];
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

  // The slices check their own stages and miss queues
  sent_with_no_quad_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_cycles != 3'd5) bs_valid |-> !top_quads);

endmodule
