// Random test of one blend channel against the blend rules, over every factor code and operation.
module tb_rop_slice_blend_channel;

  logic clk = 1'b0;

  always #500 clk = ~clk;

  // STIMULUS, applied on the falling edge and checked two cycles later
  logic [7:0]  source;
  logic [7:0]  dest;
  logic [7:0]  source_alpha;
  logic [7:0]  dest_alpha;
  logic [7:0]  constant;
  logic [7:0]  constant_alpha;
  logic [3:0]  source_code;
  logic [3:0]  dest_code;
  logic [2:0]  op;
  logic        write_enable;
  wire  [15:0] source_onehot = 16'd1 << source_code;
  wire  [15:0] dest_onehot = 16'd1 << dest_code;
  wire  [7:0]  result_color;
  wire  [7:0]  result_alpha;

  rop_slice_blend_channel #(.ALPHA(0)) u_color (
    .clk            (clk),
    .source         (source),
    .dest           (dest),
    .source_alpha   (source_alpha),
    .dest_alpha     (dest_alpha),
    .constant       (constant),
    .constant_alpha (constant_alpha),
    .source_select  (source_onehot[14:1]),
    .dest_select    (dest_onehot[14:1]),
    .swap           (op == 3'd2),
    .subtract       ((op == 3'd1) || (op == 3'd2)),
    .use_min        (op == 3'd3),
    .use_max        (op == 3'd4),
    .write_enable   (write_enable),
    .result         (result_color)
  );

  rop_slice_blend_channel #(.ALPHA(1)) u_alpha (
    .clk            (clk),
    .source         (source_alpha),
    .dest           (dest_alpha),
    .source_alpha   (source_alpha),
    .dest_alpha     (dest_alpha),
    .constant       (constant_alpha),
    .constant_alpha (constant_alpha),
    .source_select  (source_onehot[14:1]),
    .dest_select    (dest_onehot[14:1]),
    .swap           (op == 3'd2),
    .subtract       ((op == 3'd1) || (op == 3'd2)),
    .use_min        (op == 3'd3),
    .use_max        (op == 3'd4),
    .write_enable   (write_enable),
    .result         (result_alpha)
  );

  // REFERENCE
  function automatic int factor(input int code, input bit alpha, input int s, input int d, input int sa, input int da, input int k, input int ka);
    case (code)
      1: return 255;
      2: return s;
      3: return 255 - s;
      4: return d;
      5: return 255 - d;
      6: return sa;
      7: return 255 - sa;
      8: return da;
      9: return 255 - da;
      10: return k;
      11: return 255 - k;
      12: return ka;
      13: return 255 - ka;
      14: return alpha ? 255 : ((sa < 255 - da) ? sa : 255 - da);
      default: return 0;
    endcase
  endfunction

  function automatic int expected(input bit alpha, input int s, input int d, input int sa, input int da, input int k, input int ka, input int src, input int dst, input int operation, input bit enable);
    int ps = s * factor(src, alpha, s, d, sa, da, k, ka);
    int pd = d * factor(dst, alpha, s, d, sa, da, k, ka);
    int r;
    if (!enable) begin
      return d;
    end
    case (operation)
      1: r = (ps > pd) ? (ps - pd + 127) / 255 : 0;
      2: r = (pd > ps) ? (pd - ps + 127) / 255 : 0;
      3: r = (s < d) ? s : d;
      4: r = (s > d) ? s : d;
      default: r = ((ps + pd + 127) / 255 > 255) ? 255 : (ps + pd + 127) / 255;
    endcase
    return r;
  endfunction

  int expected_color [$];
  int expected_alpha [$];
  int errors = 0;
  int checks = 0;

  // The result of a set of inputs shows two falling edges after them, so
  // each step checks the oldest set before it applies the next.
  task automatic check_oldest();
    int want_color = expected_color.pop_front();
    int want_alpha = expected_alpha.pop_front();
    checks++;
    if ((result_color !== 8'(want_color)) || (result_alpha !== 8'(want_alpha))) begin
      errors++;
      if (errors < 10) begin
        $error("check %0d: color %0d expected %0d, alpha %0d expected %0d", checks, result_color, want_color, result_alpha, want_alpha);
      end
    end
  endtask

  task automatic apply(input int s, input int d, input int sa, input int da, input int k, input int ka, input int src, input int dst, input int operation, input bit enable);
    @(negedge clk);
    if (expected_color.size() == 2) begin
      check_oldest();
    end
    source         = 8'(s);
    dest           = 8'(d);
    source_alpha   = 8'(sa);
    dest_alpha     = 8'(da);
    constant       = 8'(k);
    constant_alpha = 8'(ka);
    source_code    = 4'(src);
    dest_code      = 4'(dst);
    op             = 3'(operation);
    write_enable   = enable;
    expected_color.push_back(expected(1'b0, s, d, sa, da, k, ka, src, dst, operation, enable));
    expected_alpha.push_back(expected(1'b1, sa, da, sa, da, ka, ka, src, dst, operation, enable));
  endtask

  initial begin
    // every code pair and operation at the corner values
    for (int src = 0; src < 16; src++) begin
      for (int dst = 0; dst < 16; dst++) begin
        for (int operation = 0; operation < 8; operation++) begin
          apply(255, 255, 255, 0, 255, 255, src, dst, operation, 1'b1);
          apply(0, 255, 0, 255, 0, 0, src, dst, operation, 1'b1);
          apply(128, 127, 1, 254, 3, 252, src, dst, operation, 1'b1);
          repeat (8) apply($urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), src, dst, operation, $urandom_range(0, 7) != 0);
        end
      end
    end
    // random
    repeat (100000) begin
      apply($urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 15), $urandom_range(0, 15), $urandom_range(0, 7), $urandom_range(0, 7) != 0);
    end
    repeat (2) begin
      @(negedge clk);
      check_oldest();
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "blend channel test failed");
    end
    $finish;
  end

endmodule
