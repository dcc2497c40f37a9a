// Integration smoke test of the top with its real units and a small L2 slice model.
`timescale 1ns/1ps

module tb_rop_top_integration;

  // CLOCK
  reg clk = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  reg          rst_n         = 1'b0;
  reg          ctl_rst_n     = 1'b0;
  wire         ctl_phase;
  wire [7:0]   scan_out;
  reg  [3:0]   quad_valid    = 4'd0;
  reg  [511:0] quad_color    = 512'd0;
  reg  [15:0]  quad_coverage = 16'd0;
  reg  [95:0]  quad_tile     = 96'd0;
  reg  [15:0]  quad_pos      = 16'd0;
  reg  [11:0]  quad_state    = 12'd0;
  wire         quad_ready;
  wire         l2_rd_valid;
  wire [31:0]  l2_rd_addr;
  wire [2:0]   l2_rd_len;
  wire [3:0]   l2_rd_id;
  reg          l2_rd_credit  = 1'b0;
  wire         l2_wr_valid;
  wire [31:0]  l2_wr_addr;
  wire [255:0] l2_wr_data;
  wire [31:0]  l2_wr_mask;
  wire         l2_wr_last;
  reg          l2_wr_credit  = 1'b0;
  reg          l2_fill_valid = 1'b0;
  reg  [3:0]   l2_fill_id    = 4'd0;
  reg  [255:0] l2_fill_data  = 256'd0;
  reg          l2_fill_last  = 1'b0;
  wire         l2_fill_credit;
  reg          ctl_awvalid   = 1'b0;
  wire         ctl_awready;
  reg  [11:0]  ctl_awaddr    = 12'd0;
  reg          ctl_wvalid    = 1'b0;
  wire         ctl_wready;
  reg  [31:0]  ctl_wdata     = 32'd0;
  reg  [3:0]   ctl_wstrb     = 4'd0;
  wire         ctl_bvalid;
  reg          ctl_bready    = 1'b0;
  wire [1:0]   ctl_bresp;
  reg          ctl_arvalid   = 1'b0;
  wire         ctl_arready;
  reg  [11:0]  ctl_araddr    = 12'd0;
  wire         ctl_rvalid;
  reg          ctl_rready    = 1'b0;
  wire [31:0]  ctl_rdata;
  wire [1:0]   ctl_rresp;

  rop_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_phase      (ctl_phase),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .quad_valid     (quad_valid),
    .quad_color     (quad_color),
    .quad_coverage  (quad_coverage),
    .quad_tile      (quad_tile),
    .quad_pos       (quad_pos),
    .quad_state     (quad_state),
    .quad_ready     (quad_ready),
    .l2_rd_valid    (l2_rd_valid),
    .l2_rd_addr     (l2_rd_addr),
    .l2_rd_len      (l2_rd_len),
    .l2_rd_id       (l2_rd_id),
    .l2_rd_credit   (l2_rd_credit),
    .l2_wr_valid    (l2_wr_valid),
    .l2_wr_addr     (l2_wr_addr),
    .l2_wr_data     (l2_wr_data),
    .l2_wr_mask     (l2_wr_mask),
    .l2_wr_last     (l2_wr_last),
    .l2_wr_credit   (l2_wr_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_last   (l2_fill_last),
    .l2_fill_credit (l2_fill_credit),
    .ctl_awvalid    (ctl_awvalid),
    .ctl_awready    (ctl_awready),
    .ctl_awaddr     (ctl_awaddr),
    .ctl_wvalid     (ctl_wvalid),
    .ctl_wready     (ctl_wready),
    .ctl_wdata      (ctl_wdata),
    .ctl_wstrb      (ctl_wstrb),
    .ctl_bvalid     (ctl_bvalid),
    .ctl_bready     (ctl_bready),
    .ctl_bresp      (ctl_bresp),
    .ctl_arvalid    (ctl_arvalid),
    .ctl_arready    (ctl_arready),
    .ctl_araddr     (ctl_araddr),
    .ctl_rvalid     (ctl_rvalid),
    .ctl_rready     (ctl_rready),
    .ctl_rdata      (ctl_rdata),
    .ctl_rresp      (ctl_rresp)
  );

  // REPORTING
  integer errors = 0;
  integer cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // L2 SLICE MODEL
  // Credits go out while the block holds fewer than 16, reads are answered in
  // order from a sector memory that reads 0 where nothing was written, and a
  // fill beat uses a fill credit that arrived at least two cycles before.
  reg [255:0] sectors [longint];

  typedef struct {
    logic [31:0] addr;
    int          count;
    logic [3:0]  id;
  } read_t;

  read_t  reads [$];
  int     rd_unspent    = 0;
  int     wr_unspent    = 0;
  int     fill_credits  = 0;
  int     fill_arriving [0:1];
  int     beat_index    = 0;
  longint writes_seen   = 0;

  initial begin
    fill_arriving[0] = 0;
    fill_arriving[1] = 0;
  end

  always @(negedge clk) begin
    read_t request;
    if (!rst_n) begin
      reads.delete();
      rd_unspent       = 0;
      wr_unspent       = 0;
      fill_credits     = 0;
      fill_arriving[0] = 0;
      fill_arriving[1] = 0;
      beat_index       = 0;
      l2_rd_credit     = 1'b0;
      l2_wr_credit     = 1'b0;
      l2_fill_valid    = 1'b0;
    end else begin
      // what the block did in this cycle
      if (l2_rd_valid === 1'b1) begin
        request.addr  = l2_rd_addr;
        request.count = l2_rd_len + 1;
        request.id    = l2_rd_id;
        reads.push_back(request);
        rd_unspent--;
      end
      if (l2_wr_valid === 1'b1) begin
        reg [255:0] old;
        old = sectors.exists(l2_wr_addr >> 5) ? sectors[l2_wr_addr >> 5] : 256'd0;
        for (int b = 0; b < 32; b++)
          if (l2_wr_mask[b])
            old[8*b +: 8] = l2_wr_data[8*b +: 8];
        sectors[l2_wr_addr >> 5] = old;
        wr_unspent--;
        writes_seen++;
      end
      if (l2_rd_credit)
        rd_unspent++;
      if (l2_wr_credit)
        wr_unspent++;
      if (rd_unspent < 0 || wr_unspent < 0)
        fail("the block sent without a credit");
      if (l2_fill_valid)
        fill_credits--;
      fill_credits     = fill_credits + fill_arriving[1];
      fill_arriving[1] = fill_arriving[0];
      fill_arriving[0] = (l2_fill_credit === 1'b1) ? 1 : 0;

      // what the model does in the next cycle
      l2_rd_credit  = (rd_unspent + (l2_rd_credit ? 1 : 0)) < 16;
      l2_wr_credit  = (wr_unspent + (l2_wr_credit ? 1 : 0)) < 16;
      l2_fill_valid = 1'b0;
      l2_fill_last  = 1'b0;
      if (reads.size() != 0 && fill_credits > 0) begin
        longint sector;
        sector        = (reads[0].addr >> 5) + beat_index;
        l2_fill_valid = 1'b1;
        l2_fill_id    = reads[0].id;
        l2_fill_data  = sectors.exists(sector) ? sectors[sector] : 256'd0;
        beat_index++;
        if (beat_index == reads[0].count) begin
          l2_fill_last = 1'b1;
          beat_index   = 0;
          void'(reads.pop_front());
        end
      end
    end
  end

  // CONTROL MASTER
  task automatic ctl_sync;
    @(negedge clk);
    while (ctl_phase !== 1'b1)
      @(negedge clk);
  endtask

  task automatic axi_write(input [11:0] addr, input [31:0] data);
    bit aw_now;
    bit w_now;
    bit b_now;
    int guard;
    ctl_sync;
    ctl_awvalid = 1'b1;
    ctl_awaddr  = addr;
    ctl_wvalid  = 1'b1;
    ctl_wdata   = data;
    ctl_wstrb   = 4'hF;
    guard       = 0;
    while (ctl_awvalid || ctl_wvalid) begin
      aw_now = ctl_awvalid && ctl_awready;
      w_now  = ctl_wvalid && ctl_wready;
      ctl_sync;
      if (aw_now)
        ctl_awvalid = 1'b0;
      if (w_now)
        ctl_wvalid = 1'b0;
      guard++;
      if (guard > 500) begin
        fail("write never accepted");
        ctl_awvalid = 1'b0;
        ctl_wvalid  = 1'b0;
      end
    end
    ctl_bready = 1'b1;
    do begin
      b_now = ctl_bvalid;
      ctl_sync;
    end while (!b_now);
    ctl_bready = 1'b0;
  endtask

  task automatic axi_read(input [11:0] addr, output [31:0] data);
    bit ar_now;
    bit r_now;
    ctl_sync;
    ctl_arvalid = 1'b1;
    ctl_araddr  = addr;
    do begin
      ar_now = ctl_arready;
      ctl_sync;
    end while (!ar_now);
    ctl_arvalid = 1'b0;
    ctl_rready  = 1'b1;
    do begin
      r_now = ctl_rvalid;
      data  = ctl_rdata;
      ctl_sync;
    end while (!r_now);
    ctl_rready = 1'b0;
  endtask

  // QUADS
  // Beats change at falling edges and are taken at the rising edge after a
  // cycle with quad_ready high.
  longint quads_taken       = 0;
  bit     quad_ready_before = 1'b0;

  always @(negedge clk) quad_ready_before <= quad_ready;

  task automatic send_beat(input [3:0] valid, input [23:0] tile_base, input [3:0] pos, input [31:0] color);
    quad_valid = valid;
    for (int lane = 0; lane < 4; lane++) begin
      quad_color[128*lane +: 128] = {4{color + 32'(lane)}};
      quad_coverage[4*lane +: 4]  = 4'hF;
      quad_tile[24*lane +: 24]    = tile_base + 24'(lane);
      quad_pos[4*lane +: 4]       = pos;
      quad_state[3*lane +: 3]     = 3'd0;
    end
    do
      @(negedge clk);
    while (!quad_ready_before);
    quads_taken += $countones(valid);
    quad_valid = 4'd0;
  endtask

  task automatic wait_idle(input int limit);
    reg [31:0] status;
    int        guard;
    guard = 0;
    do begin
      axi_read(12'h064, status);
      guard++;
      if (guard > limit) begin
        fail("BUSY never fell");
        break;
      end
    end while (status[0]);
  endtask

  // SEQUENCE
  reg [31:0] value;

  initial begin
    repeat (12) @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;

    // surfaces and a blend state that writes the source
    axi_write(12'h040, 32'h0010_0000);
    axi_write(12'h044, 32'h0800_0000);
    axi_write(12'h000, 32'h0F00_1001);
    repeat (20) @(negedge clk);
    // state 0 as written, state 7 at its reset value, in the first and last slice
    if (dut.u_slice0.u_state_table.g_state[0].entry !== {2'd0, 26'h3C00801, 32'd0} ||
        dut.u_slice3.u_state_table.g_state[0].entry !== {2'd0, 26'h3C00801, 32'd0} ||
        dut.u_slice0.u_state_table.g_state[7].entry !== {2'd0, 26'h3C00801, 32'd0} ||
        dut.u_slice3.u_state_table.g_state[7].entry !== {2'd0, 26'h3C00801, 32'd0})
      fail("a slice's blend-state copy differs from the register");

    // misses in every slice, each tile filled from memory and then hit
    for (int t = 0; t < 8; t++)
      send_beat(4'hF, 24'(16 * t), 4'(t), 32'h1000_0000 * t);
    for (int t = 0; t < 8; t++)
      send_beat(4'hF, 24'(16 * t), 4'(t + 1), 32'h0100_0000 * t);
    wait_idle(400);
    axi_read(12'h068, value);
    if (value != 32'(quads_taken))
      fail($sformatf("QUAD_COUNT %0d, %0d quads taken", value, quads_taken));
    axi_read(12'h06C, value);
    $display("misses %0d", value);
    if (value != 32'd32)
      fail("expected one miss per tile");
    axi_read(12'h070, value);
    if (value != 32'd32)
      fail("expected one fill per tile");

    // a core reset in mid-traffic, then traffic again
    fork
      for (int t = 0; t < 8; t++)
        send_beat(4'hF, 24'(16 * t + 512), 4'(t), 32'h2000_0000);
      begin
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_idle(400);
    for (int t = 0; t < 4; t++)
      send_beat(4'hF, 24'(16 * t + 1024), 4'(t), 32'h3000_0000);
    wait_idle(400);

    if (errors == 0)
      $display("PASS tb_rop_top_integration");
    else
      $display("FAIL tb_rop_top_integration: %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    fail("timeout");
    $finish;
  end

endmodule
