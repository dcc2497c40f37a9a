// Smoke testbench of the top's own units: control port, broadcast, distributor and resets.
`timescale 1ns/1ps

module tb_rop_top_smoke;

  // CLOCK
  reg clk = 1'b0;

  always #0.5 clk = ~clk;

  // DUT PORTS
  reg          rst_n       = 1'b0;
  reg          ctl_rst_n   = 1'b0;
  wire         ctl_phase;
  reg          scan_en     = 1'b0;
  reg          scan_mode   = 1'b0;
  reg  [7:0]   scan_in     = 8'd0;
  wire [7:0]   scan_out;
  reg  [3:0]   quad_valid  = 4'd0;
  reg  [511:0] quad_color  = 512'd0;
  reg  [15:0]  quad_coverage = 16'd0;
  reg  [95:0]  quad_tile   = 96'd0;
  reg  [15:0]  quad_pos    = 16'd0;
  reg  [11:0]  quad_state  = 12'd0;
  wire         quad_ready;
  wire         l2_rd_valid;
  wire [31:0]  l2_rd_addr;
  wire [2:0]   l2_rd_len;
  wire [3:0]   l2_rd_id;
  wire         l2_wr_valid;
  wire [31:0]  l2_wr_addr;
  wire [255:0] l2_wr_data;
  wire [31:0]  l2_wr_mask;
  wire         l2_wr_last;
  wire         l2_fill_credit;
  reg          ctl_awvalid = 1'b0;
  wire         ctl_awready;
  reg  [11:0]  ctl_awaddr  = 12'd0;
  reg          ctl_wvalid  = 1'b0;
  wire         ctl_wready;
  reg  [31:0]  ctl_wdata   = 32'd0;
  reg  [3:0]   ctl_wstrb   = 4'd0;
  wire         ctl_bvalid;
  reg          ctl_bready  = 1'b0;
  wire [1:0]   ctl_bresp;
  reg          ctl_arvalid = 1'b0;
  wire         ctl_arready;
  reg  [11:0]  ctl_araddr  = 12'd0;
  wire         ctl_rvalid;
  reg          ctl_rready  = 1'b0;
  wire [31:0]  ctl_rdata;
  wire [1:0]   ctl_rresp;

  rop_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_phase      (ctl_phase),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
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
    .l2_rd_credit   (1'b0),
    .l2_wr_valid    (l2_wr_valid),
    .l2_wr_addr     (l2_wr_addr),
    .l2_wr_data     (l2_wr_data),
    .l2_wr_mask     (l2_wr_mask),
    .l2_wr_last     (l2_wr_last),
    .l2_wr_credit   (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (4'd0),
    .l2_fill_data   (256'd0),
    .l2_fill_last   (1'b0),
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

  // REGISTER MODEL
  localparam [31:0] BLEND_CTRL_RESET  = 32'h0F00_1001;
  localparam [31:0] BLEND_CTRL_STORED = 32'h3F7F_F7FF;

  reg [31:0] model_ctrl  [0:7];
  reg [31:0] model_const [0:7];
  reg [31:0] model_surf  [0:3];
  reg [31:0] model_meta  [0:3];

  task automatic model_reset;
    for (int i = 0; i < 8; i++) begin
      model_ctrl[i]  = BLEND_CTRL_RESET;
      model_const[i] = 32'd0;
    end
    for (int i = 0; i < 4; i++) begin
      model_surf[i] = 32'd0;
      model_meta[i] = 32'd0;
    end
  endtask

  function automatic [31:0] merge(input [31:0] old, input [31:0] data, input [3:0] strobe, input [31:0] stored);
    reg [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old & ~bytes) | (data & bytes)) & stored;
  endfunction

  task automatic model_write(input [11:0] addr, input [31:0] data, input [3:0] strobe);
    if (addr < 12'h040) begin
      if (addr[2])
        model_const[addr[5:3]] = merge(model_const[addr[5:3]], data, strobe, 32'hFFFF_FFFF);
      else
        model_ctrl[addr[5:3]] = merge(model_ctrl[addr[5:3]], data, strobe, BLEND_CTRL_STORED);
    end else if (addr < 12'h060) begin
      if (addr[2])
        model_meta[addr[4:3]] = merge(model_meta[addr[4:3]], data, strobe, 32'hFFFF_FFE0);
      else
        model_surf[addr[4:3]] = merge(model_surf[addr[4:3]], data, strobe, 32'hFFFF_FF00);
    end
  endtask

  function automatic [31:0] model_read(input [11:0] addr);
    if (addr < 12'h040)
      return addr[2] ? model_const[addr[5:3]] : model_ctrl[addr[5:3]];
    if (addr < 12'h060)
      return addr[2] ? model_meta[addr[4:3]] : model_surf[addr[4:3]];
    return 32'd0;
  endfunction

  // CONTROL MASTER
  // The master works on control clock edges only: it looks at the port in
  // the second half of a cycle with ctl_phase high, and the edge that closes
  // that cycle takes whatever handshake it saw.
  task automatic ctl_sync;
    @(negedge clk);
    while (ctl_phase !== 1'b1)
      @(negedge clk);
  endtask

  task automatic axi_write(input [11:0] addr, input [31:0] data, input [3:0] strobe);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    int guard;
    ctl_sync;
    ctl_awvalid = 1'b1;
    ctl_awaddr  = addr;
    ctl_wvalid  = 1'b1;
    ctl_wdata   = data;
    ctl_wstrb   = strobe;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    guard       = 0;
    while (!(aw_done && w_done)) begin
      aw_now = ctl_awvalid && ctl_awready;
      w_now  = ctl_wvalid && ctl_wready;
      ctl_sync;
      if (aw_now) begin
        ctl_awvalid = 1'b0;
        aw_done     = 1'b1;
      end
      if (w_now) begin
        ctl_wvalid = 1'b0;
        w_done     = 1'b1;
      end
      guard++;
      if (guard > 200) begin
        fail($sformatf("write to 0x%03h never accepted", addr));
        ctl_awvalid = 1'b0;
        ctl_wvalid  = 1'b0;
        return;
      end
    end
    ctl_bready = 1'b1;
    guard      = 0;
    do begin
      b_now = ctl_bvalid;
      if (b_now && ctl_bresp !== 2'b00)
        fail("write response is not OKAY");
      ctl_sync;
      guard++;
      if (guard > 200) begin
        fail("no write response");
        break;
      end
    end while (!b_now);
    ctl_bready = 1'b0;
    model_write(addr, data, strobe);
  endtask

  task automatic axi_read(input [11:0] addr, output [31:0] data);
    bit ar_now;
    bit r_now;
    int guard;
    ctl_sync;
    ctl_arvalid = 1'b1;
    ctl_araddr  = addr;
    guard       = 0;
    do begin
      ar_now = ctl_arready;
      ctl_sync;
      guard++;
      if (guard > 200) begin
        fail($sformatf("read of 0x%03h never accepted", addr));
        break;
      end
    end while (!ar_now);
    ctl_arvalid = 1'b0;
    ctl_rready  = 1'b1;
    guard       = 0;
    do begin
      r_now = ctl_rvalid;
      data  = ctl_rdata;
      if (r_now && ctl_rresp !== 2'b00)
        fail("read response is not OKAY");
      ctl_sync;
      guard++;
      if (guard > 200) begin
        fail("no read data");
        break;
      end
    end while (!r_now);
    ctl_rready = 1'b0;
  endtask

  task automatic check_read(input [11:0] addr, input [31:0] expected);
    reg [31:0] value;
    axi_read(addr, value);
    if (value !== expected)
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, value, expected));
  endtask

  // The slices' copies must equal the registers once the top is idle
  task automatic check_copies;
    for (int i = 0; i < 8; i++) begin
      if (dut.u_slice0.copy_ctrl[i] !== model_ctrl[i] || dut.u_slice0.copy_const[i] !== model_const[i] ||
          dut.u_slice1.copy_ctrl[i] !== model_ctrl[i] || dut.u_slice1.copy_const[i] !== model_const[i] ||
          dut.u_slice2.copy_ctrl[i] !== model_ctrl[i] || dut.u_slice2.copy_const[i] !== model_const[i] ||
          dut.u_slice3.copy_ctrl[i] !== model_ctrl[i] || dut.u_slice3.copy_const[i] !== model_const[i])
        fail($sformatf("slice copy of blend state %0d differs from the register", i));
    end
  endtask

  // QUAD SOURCE
  // Beats change only at falling edges. A beat shown with quad_ready high in
  // the cycle before a rising edge is taken at that edge.
  typedef struct packed {
    logic [127:0] color;
    logic [3:0]   coverage;
    logic [23:0]  tile;
    logic [3:0]   pos;
    logic [2:0]   state;
  } quad_t;

  quad_t expected [4][$];

  bit     source_on     = 1'b0;
  int     source_mode   = 0;      // 0 random clashing, 1 one quad per slice, no clash
  int     tile_counter  = 0;
  bit     ready_before  = 1'b0;
  longint quads_taken   = 0;
  longint quads_seen    = 0;
  longint beats_taken   = 0;

  function automatic quad_t random_quad(input int lane);
    quad_t q;
    q.color    = {$urandom, $urandom, $urandom, $urandom};
    q.coverage = $urandom;
    q.state    = $urandom;
    if (source_mode == 1) begin
      q.tile = {tile_counter[21:0], lane[1:0]};
      q.pos  = 4'd0;
    end else begin
      q.tile = {20'd0, 2'($urandom_range(0, 3)), 2'($urandom_range(0, 3))};
      q.pos  = 4'($urandom_range(0, 3));
    end
    return q;
  endfunction

  task automatic new_beat;
    quad_t q;
    quad_valid = 4'd0;
    if (!source_on)
      return;
    if (source_mode == 1)
      quad_valid = 4'hF;
    else if ($urandom_range(0, 3) != 0)
      quad_valid = 4'($urandom_range(1, 15));
    for (int lane = 0; lane < 4; lane++) begin
      q = random_quad(lane);
      quad_color[128*lane +: 128]  = q.color;
      quad_coverage[4*lane +: 4]   = q.coverage;
      quad_tile[24*lane +: 24]     = q.tile;
      quad_pos[4*lane +: 4]        = q.pos;
      quad_state[3*lane +: 3]      = q.state;
    end
    tile_counter++;
  endtask

  always @(negedge clk) begin
    if (ready_before && quad_valid != 4'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (quad_valid[lane]) begin
          quad_t q;
          q.color    = quad_color[128*lane +: 128];
          q.coverage = quad_coverage[4*lane +: 4];
          q.tile     = quad_tile[24*lane +: 24];
          q.pos      = quad_pos[4*lane +: 4];
          q.state    = quad_state[3*lane +: 3];
          expected[q.tile[1:0]].push_back(q);
          quads_taken++;
        end
      end
      beats_taken++;
      new_beat();
    end else if (quad_valid == 4'd0) begin
      new_beat();
    end
    ready_before = quad_ready;
  end

  // SLICE PORT MONITOR
  // Histories of the slices' ready registers, the hold input and the keys
  // on each slice's quad port, indexed by cycle.
  bit        ready_history [4][0:15];
  bit        hold_history  [4][0:15];
  bit        sent_history  [4][0:15];
  reg [25:0] key_history   [4][0:15];

  function automatic [25:0] port_key(input int s);
    return {dut.slice_quad_tile[24*s+2 +: 22], dut.slice_quad_pos[4*s +: 4]};
  endfunction

  always @(negedge clk) begin
    int now;
    now = cycle % 16;
    for (int s = 0; s < 4; s++) begin
      ready_history[s][now] = dut.slice_quad_ready[s];
      hold_history[s][now]  = dut.dist_hold[s];
      sent_history[s][now]  = dut.slice_quad_valid[s] === 1'b1;
      key_history[s][now]   = port_key(s);
      if (sent_history[s][now]) begin
        quad_t got;
        quad_t want;
        got.color    = dut.slice_quad_color[128*s +: 128];
        got.coverage = dut.slice_quad_coverage[4*s +: 4];
        got.tile     = dut.slice_quad_tile[24*s +: 24];
        got.pos      = dut.slice_quad_pos[4*s +: 4];
        got.state    = dut.slice_quad_state[3*s +: 3];
        quads_seen++;
        if (expected[s].size() == 0) begin
          fail($sformatf("slice %0d got a quad that was never taken", s));
        end else begin
          want = expected[s].pop_front();
          if (got !== want)
            fail($sformatf("slice %0d got a quad out of order or changed", s));
        end
        if (cycle > 8 && !ready_history[s][(cycle - 4) % 16])
          fail($sformatf("slice %0d got a quad beyond the in-flight window", s));
        if (cycle > 8 && hold_history[s][(cycle - 3) % 16])
          fail($sformatf("slice %0d got a quad inside its dist_hold window", s));
        if (cycle > 8 && sent_history[s][(cycle - 1) % 16] && key_history[s][(cycle - 1) % 16] == key_history[s][now])
          fail($sformatf("slice %0d got two quads of one pixel in consecutive cycles", s));
        if (cycle > 8 && sent_history[s][(cycle - 2) % 16] && key_history[s][(cycle - 2) % 16] == key_history[s][now])
          fail($sformatf("slice %0d got two quads of one pixel two cycles apart", s));
      end
    end
  end

  // RESET MONITORS
  // No write is accepted while any core unit is in reset, and no quad while
  // the distributor is.
  bit resend_before = 1'b1;

  always @(negedge clk) begin
    if (dut.core_rst_n !== 13'h1FFF && (ctl_awready === 1'b1 || ctl_wready === 1'b1))
      fail("control port ready for a write while the core is in reset");
    if (dut.core_rst_n[0] === 1'b0 && quad_ready !== 1'b0)
      fail("quad_ready high while the distributor is in reset");
    if (resend_before && quad_ready === 1'b1)
      fail("quad_ready high while blend states are being sent again");
    resend_before = (dut.u_bs_broadcast.resend_busy !== 1'b0);
  end

  // BLEND-STATE MONITOR
  // quad_ready falls in the cycle after a state write, and no state reaches a
  // slice while a quad taken before is still on its way there.
  bit state_write_before = 1'b0;
  int last_port_quad     = -100;

  always @(negedge clk) begin
    if (state_write_before && quad_ready !== 1'b0)
      fail("quad_ready high in the cycle after a blend-state write");
    state_write_before = (dut.bs_write === 1'b1);
    if (dut.slice_quad_valid !== 4'd0)
      last_port_quad = cycle;
    if (dut.slice_bs_valid !== 4'd0 && rst_n === 1'b1) begin
      if (expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() != 0)
        fail("blend state sent while quads taken before it wait in the top");
      if (cycle - last_port_quad <= 3)
        fail("blend state sent within three cycles of a quad on a slice port");
    end
  end

  // Control handshake outputs stay low through a control reset
  bit ctl_reset_seen = 1'b0;

  always @(negedge clk) begin
    if (ctl_phase === 1'b1) begin
      if (ctl_reset_seen && (ctl_awready || ctl_wready || ctl_bvalid || ctl_arready || ctl_rvalid))
        fail("control handshake output high in a control reset");
      ctl_reset_seen = (dut.ctl_branch_n[0] === 1'b0);
    end
  end

  // STUB CONTROLS
  bit random_ready = 1'b0;
  bit random_hold  = 1'b0;

  always @(negedge clk) begin
    if (random_ready) begin
      dut.u_slice0.ready_level = ($urandom_range(0, 7) != 0);
      dut.u_slice1.ready_level = ($urandom_range(0, 7) != 0);
      dut.u_slice2.ready_level = ($urandom_range(0, 3) != 0);
      dut.u_slice3.ready_level = ($urandom_range(0, 1) != 0);
    end
    if (random_hold)
      dut.u_memory_side.hold_level = 4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15));
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain;
    int guard;
    source_on = 1'b0;
    guard     = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("quads never reached their slices");
        break;
      end
    end
    wait_cycles(10);
  endtask

  task automatic wait_ready;
    int guard;
    guard = 0;
    while (quad_ready !== 1'b1) begin
      @(negedge clk);
      guard++;
      if (guard > 200) begin
        fail("quad_ready never rose");
        break;
      end
    end
  endtask

  longint quads_dropped = 0;

  task automatic drop_expected;
    for (int s = 0; s < 4; s++) begin
      quads_dropped += expected[s].size();
      expected[s].delete();
    end
  endtask

  // SEQUENCE
  reg [31:0] value;
  int        release_cycle;
  int        writes_before;
  int        beats_before;
  longint    quads_at_release;

  initial begin
    model_reset();

    // Both resets, then an access in the first cycle after they end
    $display("cycle %0d: both resets, then an access in the first cycle after they end", cycle);
    wait_cycles(12);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    release_cycle = cycle;
    fork
      axi_write(12'h008, 32'hFFFF_FFFF, 4'hF);
      begin
        while (quad_ready !== 1'b1)
          @(negedge clk);
        if (cycle - release_cycle < 16)
          fail("quad_ready rose before the blend states were sent again");
      end
    join
    wait_cycles(10);
    check_copies();
    // The write restarts the resend, so the slices see state 0 to 7 at least once after it
    if (dut.u_slice0.bs_writes < 8 || dut.u_slice3.bs_writes < 8)
      fail("slices 0 and 3 did not get all eight blend states");
    check_read(12'h008, 32'h3F7F_F7FF);

    // Registers, masks, strobes and unmapped addresses
    $display("cycle %0d: registers, masks, strobes and unmapped addresses", cycle);
    for (int i = 0; i < 8; i++) begin
      axi_write(12'(8 * i), $urandom, 4'hF);
      axi_write(12'(8 * i + 4), $urandom, 4'($urandom_range(0, 15)));
    end
    for (int i = 0; i < 4; i++) begin
      axi_write(12'h040 + 12'(8 * i), $urandom, 4'hF);
      axi_write(12'h044 + 12'(8 * i), $urandom, 4'($urandom_range(1, 15)));
    end
    axi_write(12'h07C, 32'hFFFF_FFFF, 4'hF);
    axi_write(12'h800, 32'hFFFF_FFFF, 4'hF);
    for (int a = 0; a < 12'h060; a += 4)
      check_read(12'(a), model_read(12'(a)));
    check_read(12'h060, 32'd0);
    check_read(12'h07C, 32'd0);
    check_read(12'h800, 32'd0);
    check_read(12'hFFC, 32'd0);
    axi_write(12'h00C, 32'h1234_5678, 4'b0101);
    check_read(12'h00C, model_read(12'h00C));
    wait_cycles(10);
    check_copies();

    // Distributor: full rate with no clash, one beat a cycle
    $display("cycle %0d: distributor: full rate with no clash, one beat a cycle", cycle);
    axi_write(12'h060, 32'h2, 4'h1);
    source_mode = 1;
    source_on   = 1'b1;
    wait_ready();
    beats_before = beats_taken;
    wait_cycles(200);
    if (beats_taken - beats_before < 199)
      fail($sformatf("only %0d beats in 200 cycles at full rate", beats_taken - beats_before));
    $display("full rate: %0d beats in 200 cycles", beats_taken - beats_before);
    drain();
    check_read(12'h068, 32'(quads_taken));

    // Distributor: clashing pixels, random ready and hold
    $display("cycle %0d: distributor: clashing pixels, random ready and hold", cycle);
    source_mode  = 0;
    source_on    = 1'b1;
    random_ready = 1'b1;
    random_hold  = 1'b1;
    wait_cycles(3000);
    random_ready = 1'b0;
    random_hold  = 1'b0;
    dut.u_slice0.ready_level = 1'b1;
    dut.u_slice1.ready_level = 1'b1;
    dut.u_slice2.ready_level = 1'b1;
    dut.u_slice3.ready_level = 1'b1;
    dut.u_memory_side.hold_level = 4'd0;
    drain();
    if (quads_seen != quads_taken)
      fail($sformatf("%0d quads taken, %0d delivered", quads_taken, quads_seen));
    check_read(12'h068, 32'(quads_taken));

    // Counters and their clear
    $display("cycle %0d: counters and their clear", cycle);
    dut.u_memory_side.miss_pulse = 1'b1;
    wait_cycles(5);
    dut.u_memory_side.miss_pulse = 1'b0;
    dut.u_memory_side.fill_pulse = 1'b1;
    wait_cycles(3);
    dut.u_memory_side.fill_pulse = 1'b0;
    dut.u_encoder.evict_pulse = 1'b1;
    wait_cycles(2);
    dut.u_encoder.evict_pulse = 1'b0;
    wait_cycles(5);
    check_read(12'h06C, 32'd5);
    check_read(12'h070, 32'd3);
    check_read(12'h074, 32'd2);
    axi_write(12'h060, 32'h2, 4'h1);
    check_read(12'h068, 32'd0);
    check_read(12'h06C, 32'd0);
    check_read(12'h074, 32'd0);

    // Busy and flush
    $display("cycle %0d: busy and flush", cycle);
    check_read(12'h064, 32'd0);
    dut.u_slice2.busy_level = 1'b1;
    wait_cycles(4);
    check_read(12'h064, 32'd1);
    dut.u_slice2.busy_level = 1'b0;
    dut.u_encoder.busy_level = 1'b1;
    wait_cycles(4);
    check_read(12'h064, 32'd1);
    dut.u_encoder.busy_level = 1'b0;
    wait_cycles(4);
    check_read(12'h064, 32'd0);
    // slice 3 reports last, and the encoder holds the flush after that
    dut.u_slice3.flush_delay = 8'd60;
    axi_write(12'h060, 32'h1, 4'h1);
    check_read(12'h064, 32'h4);
    wait_cycles(20);
    check_read(12'h064, 32'h4);
    dut.u_encoder.busy_level = 1'b1;
    wait_cycles(60);
    check_read(12'h064, 32'h5);
    dut.u_encoder.busy_level = 1'b0;
    wait_cycles(30);
    check_read(12'h064, 32'h2);
    axi_write(12'h064, 32'h0, 4'hF);
    check_read(12'h064, 32'h2);
    axi_write(12'h064, 32'h2, 4'hF);
    check_read(12'h064, 32'h0);
    axi_write(12'h060, 32'h1, 4'h0);
    check_read(12'h064, 32'h0);

    // A state write waits until every quad taken before it has left the top
    // and the slices are idle
    $display("cycle %0d: a state write waits for quads in flight and busy slices", cycle);
    dut.u_slice1.ready_level = 1'b0;
    source_mode = 1;
    source_on   = 1'b1;
    wait_cycles(20);
    source_on = 1'b0;
    writes_before = dut.u_slice1.bs_writes;
    dut.u_slice2.busy_level = 1'b1;
    axi_write(12'h028, 32'h0123_4567, 4'hF);
    wait_cycles(40);
    if (quad_ready !== 1'b0)
      fail("quad_ready high while a state write waits for quads in flight");
    dut.u_slice1.ready_level = 1'b1;
    drain();
    wait_cycles(30);
    if (dut.u_slice1.bs_writes != writes_before)
      fail("blend state sent while a slice is busy");
    dut.u_slice2.busy_level = 1'b0;
    wait_ready();
    // the last state is still in the port register when quad_ready rises
    wait_cycles(2);
    if (dut.u_slice1.bs_writes != writes_before + 8)
      fail($sformatf("a state write sent %0d states, not the eight once", dut.u_slice1.bs_writes - writes_before));
    check_copies();
    drain();

    // Core reset alone in mid-traffic, then an access in its first cycle
    $display("cycle %0d: core reset alone in mid-traffic, then an access in its first cycle", cycle);
    source_mode  = 0;
    source_on    = 1'b1;
    random_ready = 1'b1;
    wait_cycles(300);
    @(negedge clk);
    rst_n     = 1'b0;
    source_on = 1'b0;
    while (dut.core_rst_n[0] !== 1'b0)
      @(negedge clk);
    // the port registers still show the quads of the cycle before
    @(negedge clk);
    drop_expected();
    wait_cycles(8);
    rst_n = 1'b1;
    release_cycle = cycle;
    quads_at_release = quads_taken;
    source_on = 1'b1;
    fork
      axi_write(12'h014, 32'hCAFE_F00D, 4'hF);
      begin
        while (quad_ready !== 1'b1)
          @(negedge clk);
        if (cycle - release_cycle < 16)
          fail("quad_ready rose too early after the core reset");
      end
    join
    wait_cycles(300);
    random_ready = 1'b0;
    dut.u_slice0.ready_level = 1'b1;
    dut.u_slice1.ready_level = 1'b1;
    dut.u_slice2.ready_level = 1'b1;
    dut.u_slice3.ready_level = 1'b1;
    drain();
    check_copies();
    for (int a = 0; a < 12'h060; a += 4)
      check_read(12'(a), model_read(12'(a)));
    check_read(12'h068, 32'(quads_taken - quads_at_release));

    // Control reset alone in mid-traffic: no quad is lost
    $display("cycle %0d: control reset alone in mid-traffic: no quad is lost", cycle);
    source_on    = 1'b1;
    random_ready = 1'b1;
    wait_cycles(200);
    @(negedge clk);
    ctl_rst_n = 1'b0;
    wait_cycles(12);
    ctl_rst_n = 1'b1;
    model_reset();
    axi_write(12'h01C, 32'h0000_00FF, 4'h1);
    check_read(12'h01C, model_read(12'h01C));
    wait_cycles(300);
    random_ready = 1'b0;
    dut.u_slice0.ready_level = 1'b1;
    dut.u_slice1.ready_level = 1'b1;
    dut.u_slice2.ready_level = 1'b1;
    dut.u_slice3.ready_level = 1'b1;
    drain();
    check_copies();
    for (int a = 0; a < 12'h060; a += 4)
      check_read(12'(a), model_read(12'(a)));

    // Scan chains pass through the slices in order
    $display("cycle %0d: scan chains pass through the slices in order", cycle);
    scan_in = 8'hA5;
    wait_cycles(1);
    if (scan_out !== 8'hA5)
      fail("scan chain order through the slices is broken");

    $display("quads taken %0d, delivered %0d, dropped by the core reset %0d", quads_taken, quads_seen, quads_dropped);
    if (quads_taken != quads_seen + quads_dropped)
      fail("quads lost");
    if (errors == 0)
      $display("PASS tb_rop_top_smoke");
    else
      $display("FAIL tb_rop_top_smoke: %0d errors", errors);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #200000;
    fail("timeout");
    $finish;
  end

endmodule
