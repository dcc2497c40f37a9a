// Front of the slice pipeline with the S0 input register, the S1 tag stage and the S2 bank-address stage.
module rop_slice_front (
  input  wire         clk,
  input  wire         reset,

  // quad port
  input  wire         quad_valid,
  input  wire [127:0] quad_color,
  input  wire [3:0]   quad_coverage,
  input  wire [23:0]  quad_tile,
  input  wire [3:0]   quad_pos,
  input  wire [2:0]   quad_state,

  // replay into S0
  input  wire         replay_issue,
  input  wire [4:0]   replay_line,
  input  wire [138:0] replay_payload,

  // blend-state read, S1
  output wire [2:0]   state_index,
  input  wire [1:0]   state_surface,
  input  wire [25:0]  state_control,
  input  wire [31:0]  state_constant,

  // tag search, S1
  output wire [23:0]  lookup_tile,
  output wire [1:0]   lookup_surface,
  input  wire         lookup_hit,
  input  wire [4:0]   lookup_line,
  input  wire         lookup_pending,

  // allocation, bank use and enqueue, S2
  output wire         allocate,
  output wire [23:0]  allocate_tile,
  output wire [1:0]   allocate_surface,
  input  wire [4:0]   victim_line,
  output wire         enqueue,
  output wire [4:0]   enqueue_line,
  output wire [138:0] enqueue_payload,

  // bank read and operands, S2
  output wire         s2_read,
  output wire [4:0]   s2_line,
  output wire [3:0]   s2_pos,
  output wire [127:0] s2_color,
  output wire [3:0]   s2_coverage,
  output wire [25:0]  s2_control,
  output wire [31:0]  s2_constant,
  output wire         s2_forward_result,
  output wire         s2_forward_writeback,

  // quads ahead, for the forward selects
  input  wire         s5_valid,
  input  wire [4:0]   s5_line,
  input  wire [3:0]   s5_pos,
  input  wire         s6_valid,
  input  wire [4:0]   s6_line,
  input  wire [3:0]   s6_pos,

  // stage state
  output wire [2:0]   new_quads,          // port quads in S0, S1, S2
  output wire [2:0]   stage_valid,        // any quad in S0, S1, S2
  output wire         s0_replay,
  output wire [4:0]   s0_line,
  output wire [3:0]   s0_pos,
  output wire         s1_replay,
  output wire [4:0]   s1_line,
  output wire [3:0]   s1_pos
);

  // S0 INPUT REGISTER
  reg         s0_valid_q;
  reg         s0_replay_q;
  reg [127:0] s0_color_q;
  reg [3:0]   s0_coverage_q;
  reg [23:0]  s0_tile_q;
  reg [3:0]   s0_pos_q;
  reg [2:0]   s0_state_q;
  reg [4:0]   s0_line_q;

  always @(posedge clk) begin
    if (reset) begin
      s0_valid_q  <= 1'b0;
      s0_replay_q <= 1'b0;
    end else begin
      s0_valid_q  <= quad_valid | replay_issue;
      s0_replay_q <= replay_issue;
    end
  end

  always @(posedge clk) begin
    if (replay_issue) begin
      s0_state_q    <= replay_payload[138:136];
      s0_pos_q      <= replay_payload[135:132];
      s0_coverage_q <= replay_payload[131:128];
      s0_color_q    <= replay_payload[127:0];
    end else begin
      s0_state_q    <= quad_state;
      s0_pos_q      <= quad_pos;
      s0_coverage_q <= quad_coverage;
      s0_color_q    <= quad_color;
    end
  end

  always @(posedge clk) begin
    s0_tile_q <= quad_tile;
    s0_line_q <= replay_line;
  end

  // S1 REGISTERS
  reg         s1_valid_q;
  reg         s1_replay_q;
  reg [127:0] s1_color_q;
  reg [3:0]   s1_coverage_q;
  reg [23:0]  s1_tile_q;
  reg [3:0]   s1_pos_q;
  reg [2:0]   s1_state_q;
  reg [4:0]   s1_line_q;

  always @(posedge clk) begin
    if (reset) begin
      s1_valid_q  <= 1'b0;
      s1_replay_q <= 1'b0;
    end else begin
      s1_valid_q  <= s0_valid_q;
      s1_replay_q <= s0_replay_q;
    end
  end

  always @(posedge clk) begin
    s1_color_q    <= s0_color_q;
    s1_coverage_q <= s0_coverage_q;
    s1_tile_q     <= s0_tile_q;
    s1_pos_q      <= s0_pos_q;
    s1_state_q    <= s0_state_q;
    s1_line_q     <= s0_line_q;
  end

  // TAG STAGE
  // A replay knows its line and always reads. A port quad reads on a hit to
  // a line that is not pending, and is queued otherwise. A miss also takes
  // the victim in S2.
  wire s1_new      = s1_valid_q & ~s1_replay_q;
  wire s1_read     = s1_replay_q | (s1_new & lookup_hit & ~lookup_pending);
  wire s1_enqueue  = s1_new & (~lookup_hit | lookup_pending);
  wire s1_allocate = s1_new & ~lookup_hit;

  assign state_index    = s1_state_q;
  assign lookup_tile    = s1_tile_q;
  assign lookup_surface = state_surface;

  // S2 REGISTERS
  reg         s2_valid_q;
  reg         s2_replay_q;
  reg         s2_read_q;
  reg         s2_enqueue_q;
  reg         s2_allocate_q;
  reg [4:0]   s2_line_q;
  reg [23:0]  s2_tile_q;
  reg [1:0]   s2_surface_q;
  reg [127:0] s2_color_q;
  reg [3:0]   s2_coverage_q;
  reg [3:0]   s2_pos_q;
  reg [2:0]   s2_state_q;
  reg [25:0]  s2_control_q;
  reg [31:0]  s2_constant_q;

  always @(posedge clk) begin
    if (reset) begin
      s2_valid_q    <= 1'b0;
      s2_replay_q   <= 1'b0;
      s2_read_q     <= 1'b0;
      s2_enqueue_q  <= 1'b0;
      s2_allocate_q <= 1'b0;
    end else begin
      s2_valid_q    <= s1_valid_q;
      s2_replay_q   <= s1_replay_q;
      s2_read_q     <= s1_read;
      s2_enqueue_q  <= s1_enqueue;
      s2_allocate_q <= s1_allocate;
    end
  end

  always @(posedge clk) begin
    s2_line_q     <= s1_replay_q ? s1_line_q : lookup_line;
    s2_tile_q     <= s1_tile_q;
    s2_surface_q  <= state_surface;
    s2_color_q    <= s1_color_q;
    s2_coverage_q <= s1_coverage_q;
    s2_pos_q      <= s1_pos_q;
    s2_state_q    <= s1_state_q;
    s2_control_q  <= state_control;
    s2_constant_q <= state_constant;
  end

  // ALLOCATION AND ENQUEUE
  assign allocate         = s2_allocate_q;
  assign allocate_tile    = s2_tile_q;
  assign allocate_surface = s2_surface_q;
  assign enqueue          = s2_enqueue_q;
  assign enqueue_line     = s2_allocate_q ? victim_line : s2_line_q;
  assign enqueue_payload  = {s2_state_q, s2_pos_q, s2_coverage_q, s2_color_q};

  // FORWARD SELECTS
  // The quad in S5 is in S6 and the one in S6 is in the write-back register
  // when this quad reaches S3.
  assign s2_forward_result    = s5_valid & (s5_line == s2_line_q) & (s5_pos == s2_pos_q);
  assign s2_forward_writeback = s6_valid & (s6_line == s2_line_q) & (s6_pos == s2_pos_q);

  assign s2_read     = s2_read_q;
  assign s2_line     = s2_line_q;
  assign s2_pos      = s2_pos_q;
  assign s2_color    = s2_color_q;
  assign s2_coverage = s2_coverage_q;
  assign s2_control  = s2_control_q;
  assign s2_constant = s2_constant_q;

  // STAGE STATE
  assign new_quads   = {s2_valid_q & ~s2_replay_q, s1_new, s0_valid_q & ~s0_replay_q};
  assign stage_valid = {s2_valid_q, s1_valid_q, s0_valid_q};
  assign s0_replay   = s0_valid_q & s0_replay_q;
  assign s0_line     = s0_line_q;
  assign s0_pos      = s0_pos_q;
  assign s1_replay   = s1_valid_q & s1_replay_q;
  assign s1_line     = s1_line_q;
  assign s1_pos      = s1_pos_q;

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

  // A replay never meets a port quad, and every quad in S2 either reads or
  // is queued.
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) !(quad_valid && replay_issue));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) s2_valid_q |-> (s2_read_q ^ s2_enqueue_q));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) !s2_valid_q |-> !(s2_read_q || s2_enqueue_q));

endmodule
