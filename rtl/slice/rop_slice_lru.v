// Age matrix over the 32 lines, giving the least recently used line among those eligible.
module rop_slice_lru (
  input  wire        clk,
  input  wire [31:0] touch_onehot,    // line used in this cycle, or none
  input  wire [31:0] eligible,
  output wire [31:0] oldest        // one-hot, zero when nothing is eligible
);

  // Bit pair(i, j) of older_q, for i < j, is set when line i was used less
  // recently than line j. A touch makes its line newer than every other, so
  // the lines used since reset are always in a total order. Lines never used
  // are invalid and are taken ahead of this order, so the matrix needs no
  // reset.
  function automatic integer pair(input integer first, input integer second);
    pair = first * 31 - (first * (first - 1)) / 2 + (second - first - 1);
  endfunction

  reg  [495:0] older_q;
  integer      first;
  integer      second;

  always @(posedge clk) begin
    for (first = 0; first < 32; first = first + 1) begin
      for (second = first + 1; second < 32; second = second + 1) begin
        if (touch_onehot[first]) begin
          older_q[pair(first, second)] <= 1'b0;
        end else if (touch_onehot[second]) begin
          older_q[pair(first, second)] <= 1'b1;
        end
      end
    end
  end

  // OLDEST ELIGIBLE LINE
  genvar line;
  genvar other;
  generate
    for (line = 0; line < 32; line = line + 1) begin : g_line
      wire [31:0] beats;

      for (other = 0; other < 32; other = other + 1) begin : g_other
        if (other == line) begin : g_self
          assign beats[other] = 1'b1;
        end else if (other > line) begin : g_higher
          assign beats[other] = ~eligible[other] | older_q[pair(line, other)];
        end else begin : g_lower
          assign beats[other] = ~eligible[other] | ~older_q[pair(other, line)];
        end
      end

      assign oldest[line] = eligible[line] & (&beats);
    end
  endgenerate

endmodule
