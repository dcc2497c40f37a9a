// Blend slice with its tile cache of 32 lines, blend pipeline, miss queue, fills and evictions.
module rop_slice #(
  parameter BLEND_LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  // quads
  input  wire         quad_valid,
  input  wire [127:0] quad_color,
  input  wire [3:0]   quad_coverage,
  input  wire [23:0]  quad_tile,
  input  wire [3:0]   quad_pos,
  input  wire [2:0]   quad_state,
  output wire         quad_ready,

  // blend states
  input  wire         bs_valid,
  input  wire [2:0]   bs_index,
  input  wire [31:0]  bs_ctrl,
  input  wire [31:0]  bs_const,

  // miss requests
  output wire         miss_valid,
  output wire [4:0]   miss_line,
  output wire [23:0]  miss_tile,
  output wire [1:0]   miss_surface,
  input  wire         miss_credit,

  // evictions
  output wire         evict_request,
  input  wire         evict_grant,
  output wire         evict_valid,
  output wire [255:0] evict_data,
  output wire [23:0]  evict_tile,
  output wire [1:0]   evict_surface,

  // fills
  input  wire         fill_hold,
  input  wire         fill_valid,
  input  wire [4:0]   fill_line,
  input  wire [255:0] fill_data,

  // flush and status
  input  wire         flush_request,
  output wire         flush_done,
  output wire         busy
);

  // Scan chains are stitched in the layout.
  assign scan_out = 8'd0;

  // RESET REGISTER
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // FRONT, S0 TO S2
  wire         replay_issue;
  wire [4:0]   replay_line;
  wire [138:0] replay_payload;
  wire [2:0]   state_index;
  wire [1:0]   state_surface;
  wire [25:0]  state_control;
  wire [31:0]  state_constant;
  wire [23:0]  lookup_tile;
  wire [1:0]   lookup_surface;
  wire         lookup_hit;
  wire [4:0]   lookup_line;
  wire         lookup_pending;
  wire         allocate;
  wire [23:0]  allocate_tile;
  wire [1:0]   allocate_surface;
  wire [31:0]  victim_onehot;
  wire [4:0]   victim_line;
  wire         victim_writeback;
  wire [23:0]  victim_tile;
  wire [1:0]   victim_surface;
  wire         enqueue;
  wire [4:0]   enqueue_line;
  wire [138:0] enqueue_payload;
  wire         s2_read;
  wire [4:0]   s2_line;
  wire [3:0]   s2_pos;
  wire [127:0] s2_color;
  wire [3:0]   s2_coverage;
  wire [25:0]  s2_control;
  wire [31:0]  s2_constant;
  wire         s2_forward_result;
  wire         s2_forward_writeback;
  wire         s3_valid;
  wire [4:0]   s3_line;
  wire [3:0]   s3_pos;
  wire         s4_valid;
  wire [4:0]   s4_line;
  wire [3:0]   s4_pos;
  wire         s5_valid;
  wire [4:0]   s5_line;
  wire [3:0]   s5_pos;
  wire         write_valid;
  wire [4:0]   write_line;
  wire [3:0]   write_pos;
  wire [127:0] write_data;
  wire [2:0]   new_quads;
  wire [2:0]   stage_valid;
  wire         s0_replay;
  wire [4:0]   s0_line;
  wire [3:0]   s0_pos;
  wire         s1_replay;
  wire [4:0]   s1_line;
  wire [3:0]   s1_pos;

  rop_slice_front u_front (
    .clk                  (clk),
    .reset                (reset),
    .quad_valid           (quad_valid),
    .quad_color           (quad_color),
    .quad_coverage        (quad_coverage),
    .quad_tile            (quad_tile),
    .quad_pos             (quad_pos),
    .quad_state           (quad_state),
    .replay_issue         (replay_issue),
    .replay_line          (replay_line),
    .replay_payload       (replay_payload),
    .state_index          (state_index),
    .state_surface        (state_surface),
    .state_control        (state_control),
    .state_constant       (state_constant),
    .lookup_tile          (lookup_tile),
    .lookup_surface       (lookup_surface),
    .lookup_hit           (lookup_hit),
    .lookup_line          (lookup_line),
    .lookup_pending       (lookup_pending),
    .allocate             (allocate),
    .allocate_tile        (allocate_tile),
    .allocate_surface     (allocate_surface),
    .victim_line          (victim_line),
    .enqueue              (enqueue),
    .enqueue_line         (enqueue_line),
    .enqueue_payload      (enqueue_payload),
    .s2_read              (s2_read),
    .s2_line              (s2_line),
    .s2_pos               (s2_pos),
    .s2_color             (s2_color),
    .s2_coverage          (s2_coverage),
    .s2_control           (s2_control),
    .s2_constant          (s2_constant),
    .s2_forward_result    (s2_forward_result),
    .s2_forward_writeback (s2_forward_writeback),
    .s5_valid             (s5_valid),
    .s5_line              (s5_line),
    .s5_pos               (s5_pos),
    .s6_valid             (write_valid),
    .s6_line              (write_line),
    .s6_pos               (write_pos),
    .new_quads            (new_quads),
    .stage_valid          (stage_valid),
    .s0_replay            (s0_replay),
    .s0_line              (s0_line),
    .s0_pos               (s0_pos),
    .s1_replay            (s1_replay),
    .s1_line              (s1_line),
    .s1_pos               (s1_pos)
  );

  // BLEND STATES
  rop_slice_state_table u_state_table (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_valid   (bs_valid),
    .write_index   (bs_index),
    .write_ctrl    (bs_ctrl),
    .write_const   (bs_const),
    .read_index    (state_index),
    .read_surface  (state_surface),
    .read_control  (state_control),
    .read_constant (state_constant)
  );

  // TAGS
  wire        pipeline_active = (|stage_valid) | s3_valid | s4_valid | s5_valid | write_valid;
  wire [31:0] busy_lines = (s0_replay ? (32'd1 << s0_line) : 32'd0)
                         | (s1_replay ? (32'd1 << s1_line) : 32'd0)
                         | (s2_read ? (32'd1 << s2_line) : 32'd0)
                         | (s3_valid ? (32'd1 << s3_line) : 32'd0)
                         | (s4_valid ? (32'd1 << s4_line) : 32'd0)
                         | (s5_valid ? (32'd1 << s5_line) : 32'd0)
                         | (write_valid ? (32'd1 << write_line) : 32'd0);

  wire        release_valid;
  wire [4:0]  release_line;
  wire        clean_valid;
  wire [4:0]  clean_line;
  wire [31:0] dirty_lines;
  wire [31:0] pending_lines;
  wire        head_valid;
  wire [4:0]  head_line;
  wire        head_writeback;
  wire [23:0] head_tile;
  wire [1:0]  head_surface;
  wire [23:0] request_tile;
  wire [1:0]  request_surface;
  wire [4:0]  flush_line;
  wire [23:0] flush_tile;
  wire [1:0]  flush_surface;

  // Bit 31 of the word of state s, for s below 4, drops the clean lines of surface s
  wire invalidate_valid = bs_valid & bs_ctrl[31] & ~bs_index[2];

  rop_slice_tags u_tags (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup_tile      (lookup_tile),
    .lookup_surface   (lookup_surface),
    .lookup_hit       (lookup_hit),
    .lookup_line      (lookup_line),
    .lookup_pending   (lookup_pending),
    .allocate         (allocate),
    .allocate_tile    (allocate_tile),
    .allocate_surface (allocate_surface),
    .victim_onehot    (victim_onehot),
    .victim_line      (victim_line),
    .victim_writeback (victim_writeback),
    .victim_tile      (victim_tile),
    .victim_surface   (victim_surface),
    .use_valid        (s2_read),
    .use_line         (s2_line),
    .busy_lines       (busy_lines),
    .invalidate_valid (invalidate_valid),
    .invalidate_surface (bs_index[1:0]),
    .release_valid    (release_valid),
    .release_line     (release_line),
    .clean_valid      (clean_valid),
    .clean_line       (clean_line),
    .dirty_lines      (dirty_lines),
    .pending_lines    (pending_lines),
    .request_line     (head_line),
    .request_tile     (request_tile),
    .request_surface  (request_surface),
    .flush_line       (flush_line),
    .flush_tile       (flush_tile),
    .flush_surface    (flush_surface)
  );

  // MISS QUEUE
  wire       replay_available;
  wire [4:0] queue_occupancy;

  rop_slice_miss_queue u_miss_queue (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .enqueue          (enqueue),
    .enqueue_line     (enqueue_line),
    .enqueue_payload  (enqueue_payload),
    .replay_line      (replay_line),
    .replay_available (replay_available),
    .replay_payload   (replay_payload),
    .replay_take      (replay_issue),
    .occupancy        (queue_occupancy)
  );

  // ALLOCATION LIST
  wire head_written;
  wire push_flush;
  wire flush_start;
  wire flush_outstanding;
  wire allocation_pending;
  wire request_pop;

  rop_slice_alloc_list u_alloc_list (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .push              (allocate),
    .push_line         (victim_line),
    .push_writeback    (victim_writeback),
    .push_tile         (victim_tile),
    .push_surface      (victim_surface),
    .push_flush        (push_flush),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_writeback    (head_writeback),
    .head_tile         (head_tile),
    .head_surface      (head_surface),
    .head_written      (head_written),
    .pop               (request_pop),
    .flush_start       (flush_start),
    .flush_outstanding (flush_outstanding),
    .not_empty         (allocation_pending)
  );

  // BLEND, S3 TO S6
  wire [511:0] bank_data;

  rop_slice_blend #(
    .BLEND_LANES (BLEND_LANES)
  ) u_blend (
    .clk                  (clk),
    .reset                (reset),
    .s2_read              (s2_read),
    .s2_line              (s2_line),
    .s2_pos               (s2_pos),
    .s2_color             (s2_color),
    .s2_coverage          (s2_coverage),
    .s2_control           (s2_control),
    .s2_constant          (s2_constant),
    .s2_forward_result    (s2_forward_result),
    .s2_forward_writeback (s2_forward_writeback),
    .bank_data            (bank_data),
    .s3_valid             (s3_valid),
    .s3_line              (s3_line),
    .s3_pos               (s3_pos),
    .s4_valid             (s4_valid),
    .s4_line              (s4_line),
    .s4_pos               (s4_pos),
    .s5_valid             (s5_valid),
    .s5_line              (s5_line),
    .s5_pos               (s5_pos),
    .write_valid          (write_valid),
    .write_line           (write_line),
    .write_pos            (write_pos),
    .write_data           (write_data)
  );

  // FILL PORT
  wire         hold;
  wire         fill_write;
  wire [4:0]   fill_write_line;
  wire [2:0]   fill_write_row;
  wire [255:0] fill_write_data;
  wire         fill_complete;

  rop_slice_fill u_fill (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fill_hold   (fill_hold),
    .fill_valid  (fill_valid),
    .fill_line   (fill_line),
    .fill_data   (fill_data),
    .hold        (hold),
    .write_valid (fill_write),
    .write_line  (fill_write_line),
    .write_row   (fill_write_row),
    .write_data  (fill_write_data),
    .complete    (fill_complete)
  );

  // BANKS
  wire       evict_read;
  wire [4:0] evict_line;
  wire [2:0] evict_row;
  wire       evict_pending;

  rop_slice_banks u_banks (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_valid    (s2_read),
    .read_line     (s2_line),
    .read_pos      (s2_pos),
    .evict_read    (evict_read),
    .evict_line    (evict_line),
    .evict_row     (evict_row),
    .read_data     (bank_data),
    .quad_write    (write_valid),
    .quad_line     (write_line),
    .quad_pos      (write_pos),
    .quad_data     (write_data),
    .fill_write    (fill_write),
    .fill_line     (fill_write_line),
    .fill_row      (fill_write_row),
    .fill_data     (fill_write_data),
    .evict_valid   (evict_valid),
    .evict_data    (evict_data),
    .evict_pending (evict_pending)
  );

  // SEQUENCER
  wire evict_busy;
  wire sequencer_idle;

  rop_slice_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .new_quads         (new_quads),
    .pipeline_active   (pipeline_active),
    .front_active      (|stage_valid),
    .s0_replay         (s0_replay),
    .s0_line           (s0_line),
    .s0_pos            (s0_pos),
    .s1_replay         (s1_replay),
    .s1_line           (s1_line),
    .s1_pos            (s1_pos),
    .queue_occupancy   (queue_occupancy),
    .quad_ready        (quad_ready),
    .replay_available  (replay_available),
    .replay_pos        (replay_payload[135:132]),
    .replay_issue      (replay_issue),
    .replay_line       (replay_line),
    .release_valid     (release_valid),
    .release_line      (release_line),
    .fill_hold         (hold),
    .fill_complete     (fill_complete),
    .fill_line         (fill_write_line),
    .allocate          (allocate),
    .victim_onehot     (victim_onehot),
    .victim_writeback  (victim_writeback),
    .head_valid        (head_valid),
    .head_line         (head_line),
    .head_writeback    (head_writeback),
    .head_tile         (head_tile),
    .head_surface      (head_surface),
    .head_written      (head_written),
    .push_flush        (push_flush),
    .flush_start       (flush_start),
    .flush_outstanding (flush_outstanding),
    .dirty_lines       (dirty_lines),
    .flush_line        (flush_line),
    .flush_tile        (flush_tile),
    .flush_surface     (flush_surface),
    .clean_valid       (clean_valid),
    .clean_line        (clean_line),
    .evict_request     (evict_request),
    .evict_grant       (evict_grant),
    .evict_read        (evict_read),
    .evict_line        (evict_line),
    .evict_row         (evict_row),
    .evict_tile        (evict_tile),
    .evict_surface     (evict_surface),
    .evict_pending     (evict_pending),
    .evict_busy        (evict_busy),
    .flush_request     (flush_request),
    .flush_done        (flush_done),
    .idle              (sequencer_idle)
  );

  // MISS REQUESTS
  rop_slice_miss_request u_miss_request (
    .clk            (clk),
    .reset          (reset),
    .head_valid     (head_valid),
    .head_writeback (head_writeback),
    .head_line      (head_line),
    .head_tile      (request_tile),
    .head_surface   (request_surface),
    .evict_busy     (evict_busy),
    .pop            (request_pop),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_tile      (miss_tile),
    .miss_surface   (miss_surface),
    .miss_credit    (miss_credit)
  );

  // BUSY
  reg busy_q;

  always @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= pipeline_active | (queue_occupancy != 5'd0) | allocation_pending | (|pending_lines) | fill_write | ~sequencer_idle | evict_pending | evict_valid | miss_valid;
    end
  end

  assign busy = busy_q;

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

  // Every quad taken is in S0 to S6 or in the miss queue until it is
  // written, and a quad that reads in S2 is written four cycles later, seven
  // after it was on the port.
  wire [4:0] quads_held = {4'd0, stage_valid[0]} + {4'd0, stage_valid[1]} + {4'd0, stage_valid[2]} + {4'd0, s3_valid} + {4'd0, s4_valid} + {4'd0, s5_valid} + {4'd0, write_valid} + queue_occupancy;

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) !$past(reset) |-> quads_held == $past(quads_held) + {4'd0, $past(quad_valid)} - {4'd0, $past(write_valid)});
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) $past(s2_read, 4) && !$past(reset, 4) && !$past(reset, 1) |-> write_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) write_valid |-> $past(s2_read, 4));

  // No quad is in S0 to S6 or in the miss queue while states are sent
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) bs_valid |-> quads_held == 5'd0);

  // A fill row on the port is written at the end of the next cycle.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) $past(fill_valid) && !$past(reset) |-> fill_write);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) fill_write |-> $past(fill_valid));

  // No quad reads a pixel that either of the two quads ahead of it writes,
  // since neither can be forwarded in time.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) s2_read && s3_valid |-> !((s3_line == s2_line) && (s3_pos == s2_pos)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) s2_read && s4_valid |-> !((s4_line == s2_line) && (s4_pos == s2_pos)));

endmodule
