// Line tags of the tile cache with the associative search, line state and the choice of victim.
module rop_slice_tags (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // search, S1
  input  wire [23:0] lookup_tile,
  input  wire [1:0]  lookup_surface,
  output wire        lookup_hit,
  output wire [4:0]  lookup_line,
  output wire        lookup_pending,

  // allocation of the victim, S2
  input  wire        allocate,
  input  wire [23:0] allocate_tile,
  input  wire [1:0]  allocate_surface,
  output wire [31:0] victim_onehot,
  output wire [4:0]  victim_line,
  output wire        victim_writeback,
  output wire [23:0] victim_tile,
  output wire [1:0]  victim_surface,

  // bank read of a hit or a replay, S2
  input  wire        use_valid,
  input  wire [4:0]  use_line,

  // lines that quads in flight hold
  input  wire [31:0] busy_lines,

  // clean lines of a surface whose base was written, with no quad in flight
  input  wire        invalidate_valid,
  input  wire [1:0]  invalidate_surface,

  // line state
  input  wire        release_valid,      // last replay of a line issued
  input  wire [4:0]  release_line,
  input  wire        clean_valid,        // flush readout of a line
  input  wire [4:0]  clean_line,
  output wire [31:0] dirty_lines,
  output wire [31:0] pending_lines,

  // tag reads for the miss request and the flush readout
  input  wire [4:0]  request_line,
  output wire [23:0] request_tile,
  output wire [1:0]  request_surface,
  input  wire [4:0]  flush_line,
  output wire [23:0] flush_tile,
  output wire [1:0]  flush_surface
);

  // LINE STATE
  reg  [31:0] valid_q;
  reg  [31:0] dirty_q;
  reg  [31:0] pending_q;
  reg  [31:0] victim_onehot_q;
  reg  [4:0]  victim_line_q;
  reg         victim_writeback_q;
  reg  [25:0] victim_tag_q;
  wire [31:0] allocate_onehot = allocate ? victim_onehot_q : 32'd0;
  wire [31:0] use_onehot      = use_valid ? (32'd1 << use_line) : 32'd0;
  wire [31:0] release_onehot  = release_valid ? (32'd1 << release_line) : 32'd0;
  wire [31:0] clean_onehot    = clean_valid ? (32'd1 << clean_line) : 32'd0;
  wire [31:0] invalidate_lines;

  always @(posedge clk) begin
    if (reset) begin
      valid_q   <= 32'd0;
      dirty_q   <= 32'd0;
      pending_q <= 32'd0;
    end else begin
      valid_q   <= (valid_q & ~invalidate_lines) | allocate_onehot;
      dirty_q   <= (dirty_q & ~allocate_onehot & ~clean_onehot) | use_onehot;
      pending_q <= (pending_q & ~release_onehot) | allocate_onehot;
    end
  end

  // TAGS
  wire [25:0] tags [0:31];

  genvar line;
  generate
    for (line = 0; line < 32; line = line + 1) begin : g_tag
      wire tag_clk;
      reg  [25:0] tag_q;

      rop_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (allocate_onehot[line]),
        .test_enable (scan_en),
        .clk_out     (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag_q <= {allocate_surface, allocate_tile};
      end

      assign tags[line] = tag_q;
    end
  endgenerate

  generate
    for (line = 0; line < 32; line = line + 1) begin : g_invalidate
      assign invalidate_lines[line] = invalidate_valid & valid_q[line] & ~dirty_q[line] & (tags[line][25:24] == invalidate_surface);
    end
  endgenerate

  // SEARCH
  // The quad in S2 may be allocating the victim in this cycle. A search for
  // its tile then finds the victim, now pending, and a search for the
  // victim's old tile misses.
  wire [25:0] lookup_key     = {lookup_surface, lookup_tile};
  wire        same_as_victim = allocate & (lookup_key == {allocate_surface, allocate_tile});
  wire [31:0] match;

  generate
    for (line = 0; line < 32; line = line + 1) begin : g_match
      assign match[line] = valid_q[line] & (tags[line] == lookup_key);
    end
  endgenerate

  // The bypass joins at the end, off the long path of the compares
  wire [31:0] hit_vector = match & ~allocate_onehot;

  reg [4:0] hit_line;
  integer   index;

  always @(*) begin
    hit_line = 5'd0;
    for (index = 0; index < 32; index = index + 1) begin
      hit_line = hit_line | ({5{hit_vector[index]}} & index[4:0]);
    end
  end

  assign lookup_hit     = (|hit_vector) | same_as_victim;
  assign lookup_line    = same_as_victim ? victim_line_q : hit_line;
  assign lookup_pending = (|(hit_vector & pending_q)) | same_as_victim;

  // VICTIM
  // The victim is chosen one cycle ahead from registers only. It is never
  // pending, never held by a quad in S0 to S6, and never the line that S2
  // allocates in the same cycle. Invalid lines go first.
  wire [31:0] eligible = ~pending_q & ~busy_lines & ~allocate_onehot;
  wire [31:0] empty    = eligible & ~valid_q;
  wire [31:0] oldest;

  rop_slice_lru u_lru (
    .clk          (clk),
    .touch_onehot (allocate_onehot | use_onehot),
    .eligible     (eligible),
    .oldest       (oldest)
  );

  wire [31:0] first_empty = empty & (~empty + 32'd1);
  wire [31:0] choice      = (|empty) ? first_empty : oldest;

  reg [4:0]  choice_line;
  reg [25:0] choice_tag;

  always @(*) begin
    choice_line = 5'd0;
    choice_tag  = 26'd0;
    for (index = 0; index < 32; index = index + 1) begin
      choice_line = choice_line | ({5{choice[index]}} & index[4:0]);
      choice_tag  = choice_tag | ({26{choice[index]}} & tags[index]);
    end
  end


  always @(posedge clk) begin
    if (reset) begin
      victim_onehot_q <= 32'd0;
    end else begin
      victim_onehot_q <= choice;
    end
  end

  always @(posedge clk) begin
    victim_line_q      <= choice_line;
    victim_writeback_q <= |(choice & valid_q & dirty_q);
    victim_tag_q       <= choice_tag;
  end

  assign victim_onehot    = victim_onehot_q;
  assign victim_line      = victim_line_q;
  assign victim_writeback = victim_writeback_q;
  assign victim_tile      = victim_tag_q[23:0];
  assign victim_surface   = victim_tag_q[25:24];

  // READ PORTS
  wire [25:0] request_tag = tags[request_line];
  wire [25:0] flush_tag   = tags[flush_line];

  assign request_tile    = request_tag[23:0];
  assign request_surface = request_tag[25:24];
  assign flush_tile      = flush_tag[23:0];
  assign flush_surface   = flush_tag[25:24];
  assign dirty_lines     = dirty_q;
  assign pending_lines   = pending_q;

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) allocate |-> |victim_onehot_q);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) $onehot0(hit_vector) && !(same_as_victim && (|hit_vector)));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) allocate |-> !busy_lines[victim_line]);

endmodule
