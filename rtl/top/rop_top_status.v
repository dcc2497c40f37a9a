// Flush sequencing and the busy flag of the top.
module rop_top_status (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       ctl_phase,

  // flush
  input  wire       flush_start,         // control clock pulse
  output reg        flush_request,       // to the four slice ports
  input  wire [3:0] flush_done,          // from the slice ports
  input  wire       enc_busy,
  output reg        meta_flush_request,
  input  wire       meta_flush_done,
  input  wire       retire,              // write back the old target after a control reset
  input  wire       retire_busy,         // until its write-back ends
  output wire       retire_flushed,
  output wire       flushing,
  output reg        flush_done_set,      // held until a control clock edge takes it

  // activity
  input  wire       dist_busy,
  input  wire [3:0] port_quad_valid,
  input  wire [3:0] slice_busy,
  input  wire [3:0] chain_valid,
  input  wire       mem_busy,
  output reg        quads_busy,          // a quad taken and not yet written
  output reg        busy
);

  localparam [1:0] IDLE   = 2'd0;
  localparam [1:0] SLICES = 2'd1;
  localparam [1:0] DRAIN  = 2'd2;
  localparam [1:0] META   = 2'd3;

  // FLUSH SEQUENCE
  // After the last slice reports, the sequencer waits eight cycles so that
  // the last rows on the eviction chain reach the encoder before it trusts
  // enc_busy. A control reset's flush starts once every quad taken before it
  // is written, and sets no FLUSH_DONE. A CONTROL flush that comes during it
  // waits and runs after it.
  reg [1:0] state;
  reg [3:0] slices_done;
  reg [2:0] drain_count;
  reg       internal;
  reg       start_waiting;

  wire       start_event   = flush_start & ctl_phase;
  wire       user_start    = start_event | start_waiting;
  wire       retire_start  = retire & ~quads_busy;
  wire [3:0] slices_seen   = slices_done | flush_done;
  wire       drain_settled = (drain_count == 3'd7) & ~enc_busy & ~|chain_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      flush_request      <= 1'b0;
      meta_flush_request <= 1'b0;
      slices_done        <= 4'd0;
      drain_count        <= 3'd0;
      internal           <= 1'b0;
      start_waiting      <= 1'b0;
    end else begin
      flush_request      <= 1'b0;
      meta_flush_request <= 1'b0;
      case (state)
        IDLE: begin
          start_waiting <= 1'b0;
          if (user_start || retire_start) begin
            flush_request <= 1'b1;
            slices_done   <= 4'd0;
            internal      <= ~user_start;
            state         <= SLICES;
          end
        end
        SLICES: begin
          slices_done <= slices_seen;
          drain_count <= 3'd0;
          if (&slices_seen)
            state <= DRAIN;
        end
        DRAIN: begin
          if (drain_count != 3'd7)
            drain_count <= drain_count + 3'd1;
          if (drain_settled) begin
            meta_flush_request <= 1'b1;
            state              <= META;
          end
        end
        default: begin
          if (meta_flush_done)
            state <= IDLE;
        end
      endcase
      if (state != IDLE && internal && start_event)
        start_waiting <= 1'b1;
    end
  end

  assign flushing = ((state != IDLE) & ~internal) | start_waiting;

  // The control clock takes the flag at the closing edge of a cycle with
  // ctl_phase high, so it is held up to that cycle and no longer.
  wire flush_end = (state == META) & meta_flush_done;

  assign retire_flushed = flush_end & internal;

  always @(posedge clk) begin
    if (!rst_n)
      flush_done_set <= 1'b0;
    else
      flush_done_set <= (flush_end & ~internal) | (flush_done_set & ~ctl_phase);
  end

  // BUSY
  // A quad on a slice's port shows in that slice's busy within three cycles,
  // so the top covers those cycles itself. A slice's busy also covers its
  // queued misses and their replays, so quads_busy falls only once every quad
  // taken has been written.
  reg [2:0] recent_quad;

  wire quads_in_flight = dist_busy | (|port_quad_valid) | (|recent_quad) | (|slice_busy);

  always @(posedge clk) begin
    if (!rst_n) begin
      recent_quad <= 3'd0;
      quads_busy  <= 1'b0;
      busy        <= 1'b0;
    end else begin
      recent_quad <= {recent_quad[1:0], |port_quad_valid};
      quads_busy  <= quads_in_flight;
      busy        <= quads_in_flight | (|chain_valid) | mem_busy | enc_busy | retire_busy;
    end
  end

endmodule
