// Sixteen-entry miss queue of quads waiting for their line, replayed oldest first for one line at a time.
module rop_slice_miss_queue #(
  parameter PAYLOAD = 139
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               scan_en,

  // enqueue, S2
  input  wire               enqueue,
  input  wire [4:0]         enqueue_line,
  input  wire [PAYLOAD-1:0] enqueue_payload,

  // replay of one line
  input  wire [4:0]         replay_line,
  output wire               replay_available,
  output wire [PAYLOAD-1:0] replay_payload,
  input  wire               replay_take,

  output wire [4:0]         occupancy
);

  // ENTRY STATE
  reg  [15:0] valid_q;
  reg  [4:0]  count_q;
  wire [15:0] free        = ~valid_q;
  wire [15:0] free_first  = free & (~free + 16'd1);
  wire [15:0] write_onehot = enqueue ? free_first : 16'd0;
  wire [15:0] oldest;
  wire [15:0] take_onehot = replay_take ? oldest : 16'd0;

  always @(posedge clk) begin
    if (reset) begin
      valid_q <= 16'd0;
      count_q <= 5'd0;
    end else begin
      valid_q <= (valid_q & ~take_onehot) | write_onehot;
      count_q <= count_q + {4'd0, enqueue} - {4'd0, replay_take};
    end
  end

  // ENTRIES
  wire [4:0]         lines    [0:15];
  wire [PAYLOAD-1:0] payloads [0:15];

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire               entry_clk;
      reg  [4:0]         line_q;
      reg  [PAYLOAD-1:0] payload_q;

      rop_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (write_onehot[entry]),
        .test_enable (scan_en),
        .clk_out     (entry_clk)
      );

      always @(posedge entry_clk) begin
        line_q    <= enqueue_line;
        payload_q <= enqueue_payload;
      end

      assign lines[entry]    = line_q;
      assign payloads[entry] = payload_q;
    end
  endgenerate

  // AGE ORDER
  // Bit pair(i, j) of older_q, for i < j, is set when entry i was written
  // before entry j. Only valid entries are compared, so no reset is needed.
  function automatic integer pair(input integer first, input integer second);
    pair = first * 15 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  reg [119:0] older_q;
  integer     first;
  integer     second;

  always @(posedge clk) begin
    for (first = 0; first < 16; first = first + 1) begin
      for (second = first + 1; second < 16; second = second + 1) begin
        if (write_onehot[first]) begin
          older_q[pair(first, second)] <= 1'b0;
        end else if (write_onehot[second]) begin
          older_q[pair(first, second)] <= 1'b1;
        end
      end
    end
  end

  // OLDEST ENTRY OF THE REPLAY LINE
  wire [15:0] match;

  genvar other;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_match
      wire [15:0] beats;

      assign match[entry] = valid_q[entry] & (lines[entry] == replay_line);

      for (other = 0; other < 16; other = other + 1) begin : g_other
        if (other == entry) begin : g_self
          assign beats[other] = 1'b1;
        end else if (other > entry) begin : g_higher
          assign beats[other] = ~match[other] | older_q[pair(entry, other)];
        end else begin : g_lower
          assign beats[other] = ~match[other] | ~older_q[pair(other, entry)];
        end
      end

      assign oldest[entry] = match[entry] & (&beats);
    end
  endgenerate

  reg [PAYLOAD-1:0] selected;
  integer           index;

  always @(*) begin
    selected = {PAYLOAD{1'b0}};
    for (index = 0; index < 16; index = index + 1) begin
      selected = selected | ({PAYLOAD{oldest[index]}} & payloads[index]);
    end
  end

  assign replay_available = |match;
  assign replay_payload   = selected;
  assign occupancy        = count_q;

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

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) enqueue |-> (count_q < 5'd16));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) replay_take |-> replay_available);
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) $onehot0(oldest));
  assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_cycles != 3'd5) count_q == $countones(valid_q));

endmodule
