`timescale 1ns/1ps

module slice_netlist_tb;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 300;    // cycles watched after the reset
  localparam int KNOWN_FROM   = 1;      // first cycle after the reset in which every control output must be known

  // CLOCK
  // Shift runs at 10 ns and function at 1 ns. No delay is modelled, so only
  // the order of events counts.
  realtime half_period = 0.5;
  logic    clk = 1'b0;

  always #(half_period) clk = ~clk;

  // IDLE INPUTS
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  wire          quad_ready;
  wire          miss_valid;
  wire  [4:0]   miss_line;
  wire  [23:0]  miss_tile;
  wire  [1:0]   miss_surface;
  wire          evict_request;
  wire          evict_valid;
  wire  [255:0] evict_data;
  wire  [23:0]  evict_tile;
  wire  [1:0]   evict_surface;
  wire          flush_done;
  wire          busy;

  rop_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .quad_valid    (1'b0),
    .quad_color    (128'd0),
    .quad_coverage (4'd0),
    .quad_tile     (24'd0),
    .quad_pos      (4'd0),
    .quad_state    (3'd0),
    .quad_ready    (quad_ready),
    .bs_valid      (1'b0),
    .bs_index      (3'd0),
    .bs_ctrl       (32'd0),
    .bs_const      (32'd0),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_tile     (miss_tile),
    .miss_surface  (miss_surface),
    .miss_credit   (1'b0),
    .evict_request (evict_request),
    .evict_grant   (1'b0),
    .evict_valid   (evict_valid),
    .evict_data    (evict_data),
    .evict_tile    (evict_tile),
    .evict_surface (evict_surface),
    .fill_hold     (1'b0),
    .fill_valid    (1'b0),
    .fill_line     (5'd0),
    .fill_data     (256'd0),
    .flush_request (1'b0),
    .flush_done    (flush_done),
    .busy          (busy)
  );

  scan_shift_check u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"quad_ready", "miss_valid", "evict_request", "evict_valid",
                                                  "flush_done", "busy"};
  wire [CONTROLS-1:0] controls = {busy, flush_done, evict_valid, evict_request, miss_valid, quad_ready};

  known_check #(
    .WIDTH (CONTROLS),
    .NAMES (CONTROL_NAMES)
  ) u_known (
    .clk   (clk),
    .value (controls)
  );

  // X CHECK
  // Every register starts unknown. rst_n is low for RESET_CYCLES edges and
  // rises after a falling edge. Cycle n is sampled after the nth rising edge
  // with rst_n high.
  task automatic xcheck(output int failures);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    u_known.watch(KNOWN_FROM, CHECK_CYCLES, failures);
  endtask

  // RUN
  initial begin
    string test;
    int failures;

    if (!$value$plusargs("test=%s", test))
      test = "";
    case (test)
      "scan_shift": begin
        half_period = 5.0;
        rst_n = 1'b1;
        scan_en = 1'b1;
        u_shift.run(failures);
      end
      "xcheck": begin
        u_shift.idle();
        xcheck(failures);
      end
      default: begin
        $error("no test named '%s'", test);
        failures = 1;
      end
    endcase

    if (failures == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d)", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $fatal(1, "watchdog: the test did not end");
  end

endmodule
