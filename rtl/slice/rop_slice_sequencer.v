// Slice control of quad ready, the drain before replays and evictions, replay issue, eviction readout and flush.
module rop_slice_sequencer #(
  parameter IN_FLIGHT_WINDOW = 5
) (
  input  wire        clk,
  input  wire        reset,

  // pipeline
  input  wire [2:0]  new_quads,           // port quads in S0, S1, S2
  input  wire        pipeline_active,     // any quad in S0 to S6
  input  wire        front_active,        // any quad in S0 to S2
  input  wire        s0_replay,
  input  wire [4:0]  s0_line,
  input  wire [3:0]  s0_pos,
  input  wire        s1_replay,
  input  wire [4:0]  s1_line,
  input  wire [3:0]  s1_pos,
  input  wire [4:0]  queue_occupancy,
  output wire        quad_ready,

  // replay
  input  wire        replay_available,
  input  wire [3:0]  replay_pos,
  output wire        replay_issue,
  output wire [4:0]  replay_line,
  output wire        release_valid,
  output wire [4:0]  release_line,

  // fill
  input  wire        fill_hold,
  input  wire        fill_complete,
  input  wire [4:0]  fill_line,

  // allocation and its list
  input  wire        allocate,
  input  wire [31:0] victim_onehot,
  input  wire        victim_writeback,
  input  wire        head_valid,
  input  wire [4:0]  head_line,
  input  wire        head_writeback,
  input  wire [23:0] head_tile,
  input  wire [1:0]  head_surface,
  output wire        head_written,
  output wire        push_flush,
  output wire        flush_start,
  input  wire        flush_outstanding,

  // tags
  input  wire [31:0] dirty_lines,
  output wire [4:0]  flush_line,
  input  wire [23:0] flush_tile,
  input  wire [1:0]  flush_surface,
  output wire        clean_valid,
  output wire [4:0]  clean_line,

  // eviction
  output wire        evict_request,
  input  wire        evict_grant,
  output wire        evict_read,
  output wire [4:0]  evict_line,
  output wire [2:0]  evict_row,
  output wire [23:0] evict_tile,
  output wire [1:0]  evict_surface,
  input  wire        evict_pending,
  output wire        evict_busy,

  // flush
  input  wire        flush_request,
  output wire        flush_done,

  output wire        idle
);

  localparam [2:0] IDLE          = 3'd0;
  localparam [2:0] DRAIN         = 3'd1;
  localparam [2:0] REPLAY        = 3'd2;
  localparam [2:0] EVICT_REQUEST = 3'd3;
  localparam [2:0] EVICT_READ    = 3'd4;

  reg [2:0]  state_q;
  reg [2:0]  quiet_q;
  reg        quad_ready_q;
  reg [4:0]  replay_line_q;
  reg [31:0] filled_q;
  reg [31:0] flush_mask_q;
  reg        flush_request_q;
  reg        flushing_q;
  reg        flush_done_q;
  reg        job_from_head_q;
  reg [4:0]  job_line_q;
  reg [23:0] job_tile_q;
  reg [1:0]  job_surface_q;
  reg [2:0]  row_q;
  reg        evict_request_q;
  reg [23:0] evict_tile_q;
  reg [1:0]  evict_surface_q;

  // JOBS
  wire head_job   = head_valid & head_writeback;
  wire flush_job  = |flush_mask_q;
  wire evict_job  = head_job | flush_job;
  wire replay_job = |filled_q;

  // The distributor may still send quads for four cycles after ready falls,
  // so from the fifth cycle of low ready S0 takes no new quad.
  wire input_quiet = (quiet_q >= 3'd5);
  wire front_clear = input_quiet & ~new_quads[1] & ~new_quads[2];
  wire pipe_clear  = input_quiet & ~pipeline_active;

  // A victim is held by no quad once its line is allocated, so its readout
  // only needs S2, where quads use the read port. A flushed line may still
  // be written by a quad in S3 to S6, so a flush waits for the whole pipeline.
  wire evict_clear = head_job ? (input_quiet & ~front_active) : pipe_clear;

  // LINE CHOICES
  wire [31:0] replay_onehot = 32'd1 << replay_line_q;
  wire [31:0] other_filled  = filled_q & ~replay_onehot;
  wire [31:0] filled_pick   = (state_q == REPLAY) ? other_filled : filled_q;
  wire [31:0] filled_first  = filled_pick & (~filled_pick + 32'd1);
  wire [31:0] flush_first   = flush_mask_q & (~flush_mask_q + 32'd1);

  reg [4:0] filled_first_line;
  reg [4:0] flush_first_line;
  integer   index;

  always @(*) begin
    filled_first_line = 5'd0;
    flush_first_line  = 5'd0;
    for (index = 0; index < 32; index = index + 1) begin
      filled_first_line = filled_first_line | ({5{filled_first[index]}} & index[4:0]);
      flush_first_line  = flush_first_line | ({5{flush_first[index]}} & index[4:0]);
    end
  end

  // REPLAY ISSUE
  // A replay waits while a fill may be written, and while it shares its
  // pixels with either of the two quads issued before it.
  wire clash_s0   = s0_replay & (s0_line == replay_line_q) & (s0_pos == replay_pos);
  wire clash_s1   = s1_replay & (s1_line == replay_line_q) & (s1_pos == replay_pos);
  wire issue      = (state_q == REPLAY) & replay_available & ~fill_hold & ~clash_s0 & ~clash_s1;
  wire line_done  = (state_q == REPLAY) & ~replay_available;
  wire granted    = (state_q == EVICT_REQUEST) & evict_grant;

  // NEXT STATE
  // Replays go first unless the fill hold stops them, in which case a waiting
  // eviction is done first, so that the slice does not sit out its turn on
  // the eviction chain.
  reg [2:0] state_next;

  always @(*) begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (replay_job | evict_job | fill_complete) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (replay_job & ~fill_hold) begin
          if (front_clear) begin
            state_next = REPLAY;
          end
        end else if (evict_job) begin
          if (evict_clear) begin
            state_next = EVICT_REQUEST;
          end
        end else if (replay_job) begin
          if (front_clear) begin
            state_next = REPLAY;
          end
        end else if (~fill_complete) begin
          state_next = IDLE;
        end
      end
      REPLAY: begin
        if (line_done & ~(|other_filled)) begin
          if (evict_job | fill_complete) begin
            state_next = DRAIN;
          end else begin
            state_next = IDLE;
          end
        end else if (fill_hold & evict_job) begin
          state_next = DRAIN;
        end
      end
      EVICT_REQUEST: begin
        if (evict_grant) begin
          state_next = EVICT_READ;
        end
      end
      EVICT_READ: begin
        if (row_q == 3'd7) begin
          state_next = DRAIN;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // READY
  // Free entries are those neither occupied nor reserved by a port quad in
  // S0 to S2. Ready falls while they are no more than the quads that can
  // still reach S0 after it falls.
  wire [5:0] reserved = {1'b0, queue_occupancy} + {5'd0, new_quads[0]} + {5'd0, new_quads[1]} + {5'd0, new_quads[2]};
  wire       room     = (6'd16 - reserved) > IN_FLIGHT_WINDOW;

  // CONTROL REGISTERS
  wire load_replay_line = ((state_q == DRAIN) & (state_next == REPLAY)) | (line_done & (|other_filled));
  wire load_job         = (state_q == DRAIN) & (state_next == EVICT_REQUEST);

  always @(posedge clk) begin
    if (reset) begin
      state_q         <= IDLE;
      quiet_q         <= 3'd0;
      quad_ready_q    <= 1'b0;
      evict_request_q <= 1'b0;
      row_q           <= 3'd0;
    end else begin
      state_q         <= state_next;
      quiet_q         <= quad_ready_q ? 3'd0 : (input_quiet ? quiet_q : quiet_q + 3'd1);
      quad_ready_q    <= room & (state_next == IDLE);
      evict_request_q <= (state_next == EVICT_REQUEST);
      row_q           <= (state_q == EVICT_READ) ? row_q + 3'd1 : 3'd0;
    end
  end

  // Reset, so that the miss queue's line compare is known before the first fill
  always @(posedge clk) begin
    if (reset) begin
      replay_line_q <= 5'd0;
    end else if (load_replay_line) begin
      replay_line_q <= filled_first_line;
    end
  end

  always @(posedge clk) begin
    if (load_job) begin
      job_from_head_q <= head_job;
      job_line_q      <= head_job ? head_line : flush_first_line;
      job_tile_q      <= head_job ? head_tile : flush_tile;
      job_surface_q   <= head_job ? head_surface : flush_surface;
    end
  end

  always @(posedge clk) begin
    if (granted) begin
      evict_tile_q    <= job_tile_q;
      evict_surface_q <= job_surface_q;
    end
  end

  // FILLED LINES
  wire [31:0] fill_onehot    = fill_complete ? (32'd1 << fill_line) : 32'd0;
  wire [31:0] release_onehot = line_done ? replay_onehot : 32'd0;

  always @(posedge clk) begin
    if (reset) begin
      filled_q <= 32'd0;
    end else begin
      filled_q <= (filled_q & ~release_onehot) | fill_onehot;
    end
  end

  // FLUSH
  // Lines dirty at the request are read out in turn. A flushed line that
  // becomes a victim leaves the mask, and its writeback is marked in the
  // allocation list instead.
  wire [31:0] victim_clear  = allocate ? victim_onehot : 32'd0;
  wire [31:0] clean_onehot  = (granted & ~job_from_head_q) ? (32'd1 << job_line_q) : 32'd0;
  wire        evict_active  = (state_q == EVICT_REQUEST) | (state_q == EVICT_READ) | evict_pending;
  wire        flush_finish  = flushing_q & ~flush_request_q & ~flush_job & ~flush_outstanding & ~evict_active;

  always @(posedge clk) begin
    if (reset) begin
      flush_request_q <= 1'b0;
      flush_mask_q    <= 32'd0;
      flushing_q      <= 1'b0;
      flush_done_q    <= 1'b0;
    end else begin
      flush_request_q <= flush_request;
      flush_mask_q    <= (flush_mask_q | (flush_request_q ? dirty_lines : 32'd0)) & ~victim_clear & ~clean_onehot;
      flushing_q      <= flush_request_q | (flushing_q & ~flush_finish);
      flush_done_q    <= flush_finish;
    end
  end

  // OUTPUTS
  assign quad_ready    = quad_ready_q;
  assign replay_issue  = issue;
  assign replay_line   = replay_line_q;
  assign release_valid = line_done;
  assign release_line  = replay_line_q;
  assign head_written  = granted & job_from_head_q;
  assign push_flush    = ((|(flush_mask_q & victim_onehot)) | flush_request_q) & victim_writeback;
  assign flush_start   = flush_request_q;
  assign flush_line    = flush_first_line;
  assign clean_valid   = granted & ~job_from_head_q;
  assign clean_line    = job_line_q;
  assign evict_request = evict_request_q;
  assign evict_read    = (state_q == EVICT_READ);
  assign evict_line    = job_line_q;
  assign evict_row     = row_q;
  assign evict_tile    = evict_tile_q;
  assign evict_surface = evict_surface_q;
  assign evict_busy    = evict_active;
  assign flush_done    = flush_done_q;
  assign idle          = (state_q == IDLE) & ~flushing_q;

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

  // Evictions and replays start only with their part of the pipeline empty.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) (state_q == EVICT_REQUEST) |-> !front_active);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) (state_q == EVICT_REQUEST) && !job_from_head_q |-> !pipeline_active);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) evict_grant |-> (state_q == EVICT_REQUEST));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) issue |-> !new_quads[0] && !new_quads[1] && !new_quads[2]);

endmodule
