// Sends blend-state writes to the slices, and all eight states after a reset.
module rop_bs_broadcast (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ctl_phase,
  input  wire         ctl_run,           // control clock domain out of reset

  // from the control registers
  input  wire         bs_write,
  input  wire [2:0]   bs_write_index,
  input  wire [255:0] blend_ctrl,
  input  wire [255:0] blend_const,

  // to the slice ports
  output reg          bs_valid,
  output reg  [2:0]   bs_index,
  output reg  [31:0]  bs_ctrl,
  output reg  [31:0]  bs_const,

  output reg          resend_busy
);

  // A control-clock pulse lasts two core cycles, and is taken in the second,
  // whose closing edge ends it.
  wire write_event = bs_write & ctl_phase;

  // RESEND
  // Counts 0 to 7 to let the slices leave reset, then sends state 0 to 7 at
  // counts 8 to 15. A register write takes the cycle and the resend waits.
  reg  [3:0] resend_count;

  wire resend_send = resend_busy & resend_count[3] & ~write_event;
  wire resend_step = resend_busy & (~resend_count[3] | ~write_event);

  always @(posedge clk) begin
    if (!rst_n || !ctl_run) begin
      resend_busy  <= 1'b1;
      resend_count <= 4'd0;
    end else begin
      if (resend_step)
        resend_count <= resend_count + 4'd1;
      if (resend_send && resend_count == 4'd15)
        resend_busy <= 1'b0;
    end
  end

  // BROADCAST REGISTER
  wire [2:0] send_index = write_event ? bs_write_index : resend_count[2:0];
  wire       send       = write_event | resend_send;

  always @(posedge clk) begin
    if (!rst_n || !ctl_run)
      bs_valid <= 1'b0;
    else
      bs_valid <= send;
  end

  always @(posedge clk) begin
    if (send) begin
      bs_index <= send_index;
      bs_ctrl  <= blend_ctrl[32*send_index +: 32];
      bs_const <= blend_const[32*send_index +: 32];
    end
  end

endmodule
