// Smoke testbench of the blend slice against a reference blend and a behavioural top side.
// Inputs that the initial block drives change on the falling edge, so that no simulator
// sees them race the clock gates of the slice.
module tb_rop_slice;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  // DUT PORTS
  logic         quad_valid = 1'b0;
  logic [127:0] quad_color = '0;
  logic [3:0]   quad_coverage = '0;
  logic [23:0]  quad_tile = '0;
  logic [3:0]   quad_pos = '0;
  logic [2:0]   quad_state = '0;
  wire          quad_ready;
  logic         bs_valid = 1'b0;
  logic [2:0]   bs_index = '0;
  logic [31:0]  bs_ctrl = '0;
  logic [31:0]  bs_const = '0;
  wire          miss_valid;
  wire [4:0]    miss_line;
  wire [23:0]   miss_tile;
  wire [1:0]    miss_surface;
  logic         miss_credit = 1'b0;
  wire          evict_request;
  logic         evict_grant = 1'b0;
  wire          evict_valid;
  wire [255:0]  evict_data;
  wire [23:0]   evict_tile;
  wire [1:0]    evict_surface;
  logic         fill_hold = 1'b0;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_line = '0;
  logic [255:0] fill_data = '0;
  logic         flush_request = 1'b0;
  wire          flush_done;
  wire          busy;
  wire [7:0]    scan_out;

  rop_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .quad_valid    (quad_valid),
    .quad_color    (quad_color),
    .quad_coverage (quad_coverage),
    .quad_tile     (quad_tile),
    .quad_pos      (quad_pos),
    .quad_state    (quad_state),
    .quad_ready    (quad_ready),
    .bs_valid      (bs_valid),
    .bs_index      (bs_index),
    .bs_ctrl       (bs_ctrl),
    .bs_const      (bs_const),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_tile     (miss_tile),
    .miss_surface  (miss_surface),
    .miss_credit   (miss_credit),
    .evict_request (evict_request),
    .evict_grant   (evict_grant),
    .evict_valid   (evict_valid),
    .evict_data    (evict_data),
    .evict_tile    (evict_tile),
    .evict_surface (evict_surface),
    .fill_hold     (fill_hold),
    .fill_valid    (fill_valid),
    .fill_line     (fill_line),
    .fill_data     (fill_data),
    .flush_request (flush_request),
    .flush_done    (flush_done),
    .busy          (busy)
  );

  // REFERENCE BLEND
  function automatic int div255(input int x);
    return (x + 127) / 255;
  endfunction

  function automatic int factor(input int code, input int c, input logic [31:0] s, input logic [31:0] d, input logic [31:0] k);
    int sc = s[8*c +: 8];
    int dc = d[8*c +: 8];
    int kc = k[8*c +: 8];
    int sa = s[31:24];
    int da = d[31:24];
    int ka = k[31:24];
    case (code)
      1: return 255;
      2: return sc;
      3: return 255 - sc;
      4: return dc;
      5: return 255 - dc;
      6: return sa;
      7: return 255 - sa;
      8: return da;
      9: return 255 - da;
      10: return kc;
      11: return 255 - kc;
      12: return ka;
      13: return 255 - ka;
      14: return (c < 3) ? ((sa < 255 - da) ? sa : 255 - da) : 255;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] blend_pixel(input logic [31:0] s, input logic [31:0] d, input logic [31:0] ctrl, input logic [31:0] k, input logic covered);
    logic [31:0] out;
    for (int c = 0; c < 4; c++) begin
      int src_code = (c < 3) ? ctrl[3:0] : ctrl[15:12];
      int dst_code = (c < 3) ? ctrl[7:4] : ctrl[19:16];
      int op = (c < 3) ? ctrl[10:8] : ctrl[22:20];
      int sc = s[8*c +: 8];
      int dc = d[8*c +: 8];
      int ps = sc * factor(src_code, c, s, d, k);
      int pd = dc * factor(dst_code, c, s, d, k);
      int r;
      case (op)
        1: r = div255((ps > pd) ? ps - pd : 0);
        2: r = div255((pd > ps) ? pd - ps : 0);
        3: r = (sc < dc) ? sc : dc;
        4: r = (sc > dc) ? sc : dc;
        default: r = (div255(ps + pd) > 255) ? 255 : div255(ps + pd);
      endcase
      out[8*c +: 8] = (covered && ctrl[24 + c]) ? r[7:0] : dc[7:0];
    end
    return out;
  endfunction

  // MEMORY AND REFERENCE IMAGES
  // Pixels are keyed by {surface, tile, pixel index y*8+x}.
  logic [31:0] memory_image [logic [31:0]];
  logic [31:0] reference_image [logic [31:0]];
  logic [31:0] state_ctrl [8];
  logic [31:0] state_const [8];

  function automatic logic [31:0] pixel_key(input logic [1:0] surface, input logic [23:0] tile, input int index);
    return {surface, tile, index[5:0]};
  endfunction

  function automatic logic [31:0] initial_pixel(input logic [31:0] key);
    logic [31:0] value = key * 32'h9E3779B1;
    return value ^ (value >> 13) ^ 32'h5A5A1234;
  endfunction

  function automatic logic [31:0] read_memory(input logic [31:0] key);
    if (!memory_image.exists(key)) begin
      memory_image[key] = initial_pixel(key);
    end
    return memory_image[key];
  endfunction

  function automatic logic [31:0] read_reference(input logic [31:0] key);
    if (!reference_image.exists(key)) begin
      reference_image[key] = read_memory(key);
    end
    return reference_image[key];
  endfunction

  // STIMULUS
  typedef struct packed {
    logic [127:0] color;
    logic [3:0]   coverage;
    logic [23:0]  tile;
    logic [3:0]   pos;
    logic [2:0]   state;
  } quad_t;

  quad_t pending_quads [$];

  function automatic quad_t random_quad(input logic [23:0] tile, input logic [3:0] pos);
    quad_t quad;
    quad.color    = {$urandom, $urandom, $urandom, $urandom};
    quad.coverage = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF;
    quad.tile     = tile;
    quad.pos      = pos;
    quad.state    = 3'($urandom_range(0, 7));
    return quad;
  endfunction

  // Program order is the order of sending, so the reference is updated then.
  // Each pixel also keeps the values that its bank writes must carry, in order.
  logic [31:0] expected_writes [logic [31:0]][$];

  task automatic apply_reference(input quad_t quad);
    logic [1:0] surface = state_ctrl[quad.state][29:28];
    for (int p = 0; p < 4; p++) begin
      int x = 2 * quad.pos[1:0] + p[0];
      int y = 2 * quad.pos[3:2] + p[1];
      logic [31:0] key = pixel_key(surface, quad.tile, y * 8 + x);
      reference_image[key] = blend_pixel(quad.color[32*p +: 32], read_reference(key), state_ctrl[quad.state], state_const[quad.state], quad.coverage[p]);
      expected_writes[key].push_back(reference_image[key]);
    end
  endtask

  // TOP SIDE
  int unsigned cycle = 0;
  int          errors = 0;
  logic        ready_edge = 1'b0;
  logic        ready_seen = 1'b0;
  logic        out_valid = 1'b0;
  quad_t       out_quad;
  logic        sending_enabled = 1'b0;
  int unsigned quads_sent = 0;

  // Miss requests and fills
  typedef struct {
    int unsigned ready_cycle;
    logic [4:0]  line;
    logic [23:0] tile;
    logic [1:0]  surface;
  } request_t;

  request_t    requests [$];
  logic [25:0] line_tags [32];
  int unsigned credit_returns [$];
  int          credits_held = 2;
  typedef struct {
    int unsigned  row0_cycle;
    logic [4:0]   line;
    logic [255:0] rows [8];
  } fill_t;

  fill_t       fills [$];
  int unsigned last_fill_row0 = 0;
  int          min_latency = 12;
  int          max_latency = 40;

  // Evictions
  int unsigned grant_cycle = 0;
  logic        grant_outstanding = 1'b0;
  int unsigned grant_due = 0;
  int unsigned last_evict_row_cycle = 0;
  logic [23:0] evict_row_tile;
  logic [1:0]  evict_row_surface;
  int unsigned evict_expected [$];
  logic        reset_seen = 1'b0;
  int          flush_done_count = 0;

  function automatic logic quad_blocked_by_fill(input int unsigned port_cycle);
    foreach (fills[i]) begin
      if ((port_cycle + 6 >= fills[i].row0_cycle) && (port_cycle <= fills[i].row0_cycle + 1)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic same_pixels(input quad_t first, input quad_t second);
    return (first.tile == second.tile) && (first.pos == second.pos) && (state_ctrl[first.state][29:28] == state_ctrl[second.state][29:28]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // ready through the edge register and the distributor's register
    ready_edge <= quad_ready;
    ready_seen <= ready_edge;

    // distributor output register to the slice port register
    quad_valid <= out_valid && rst_n;
    if (out_valid) begin
      quad_color    <= out_quad.color;
      quad_coverage <= out_quad.coverage;
      quad_tile     <= out_quad.tile;
      quad_pos      <= out_quad.pos;
      quad_state    <= out_quad.state;
    end

    // issue decision, on the port two cycles later
    out_valid <= 1'b0;
    if (rst_n && sending_enabled && ready_seen && (pending_quads.size() != 0) && !quad_blocked_by_fill(cycle + 2)) begin
      automatic quad_t next = pending_quads[0];
      automatic logic clash = (out_valid && same_pixels(next, out_quad)) || (quad_valid && same_pixels(next, '{color: quad_color, coverage: quad_coverage, tile: quad_tile, pos: quad_pos, state: quad_state}));
      if (!clash) begin
        void'(pending_quads.pop_front());
        apply_reference(next);
        out_valid  <= 1'b1;
        out_quad   <= next;
        quads_sent <= quads_sent + 1;
      end
    end

    // bank writes against the reference, pixel by pixel
    if (rst_n && reset_seen && dut.write_valid) begin
      for (int p = 0; p < 4; p++) begin
        automatic int x = 2 * dut.write_pos[1:0] + p[0];
        automatic int y = 2 * dut.write_pos[3:2] + p[1];
        automatic logic [31:0] key = {line_tags[dut.write_line], 6'(y * 8 + x)};
        if ((!expected_writes.exists(key)) || (expected_writes[key].size() == 0)) begin
          $error("unexpected write of pixel %h at cycle %0d", key, cycle);
          errors++;
        end else begin
          automatic logic [31:0] value = expected_writes[key].pop_front();
          if (dut.write_data[32*p +: 32] !== value) begin
            $error("write of pixel %h at cycle %0d is %h, expected %h", key, cycle, dut.write_data[32*p +: 32], value);
            errors++;
          end
        end
      end
    end

    // miss requests
    miss_credit <= 1'b0;
    if (rst_n && reset_seen && miss_valid) begin
      automatic request_t request;
      if (credits_held == 0) begin
        $error("miss request without a credit at cycle %0d", cycle);
        errors++;
      end
      if ((evict_expected.size() != 0) || (cycle <= last_evict_row_cycle)) begin
        $error("miss request at cycle %0d before the last row of a granted eviction", cycle);
        errors++;
      end
      credits_held--;
      line_tags[miss_line] = {miss_surface, miss_tile};
      request.ready_cycle = cycle + $urandom_range(min_latency, max_latency);
      request.line        = miss_line;
      request.tile        = miss_tile;
      request.surface     = miss_surface;
      requests.push_back(request);
      credit_returns.push_back(cycle + $urandom_range(2, 8));
    end
    if ((credit_returns.size() != 0) && (credit_returns[0] <= cycle)) begin
      void'(credit_returns.pop_front());
      miss_credit <= 1'b1;
      credits_held++;
    end

    // fill scheduling: row 0 on the port ten cycles from now, hold from three
    if (rst_n && (requests.size() != 0) && (requests[0].ready_cycle <= cycle) && (cycle + 10 >= last_fill_row0 + 8 || last_fill_row0 == 0)) begin
      automatic request_t request = requests.pop_front();
      automatic fill_t fill;
      fill.row0_cycle = cycle + 10;
      fill.line = request.line;
      for (int r = 0; r < 8; r++) begin
        for (int x = 0; x < 8; x++) begin
          fill.rows[r][32*x +: 32] = read_memory(pixel_key(request.surface, request.tile, r * 8 + x));
        end
      end
      fills.push_back(fill);
      last_fill_row0 = cycle + 10;
    end

    // fill rows and hold
    fill_valid <= 1'b0;
    fill_hold  <= 1'b0;
    foreach (fills[i]) begin
      automatic int unsigned k = fills[i].row0_cycle;
      if ((cycle + 1 >= k - 7) && (cycle + 1 <= k + 7)) begin
        fill_hold <= rst_n;
      end
      if ((cycle + 1 >= k) && (cycle + 1 <= k + 7)) begin
        fill_valid <= rst_n;
        fill_line  <= fills[i].line;
        fill_data  <= fills[i].rows[cycle + 1 - k];
      end
    end
    while ((fills.size() != 0) && (fills[0].row0_cycle + 8 < cycle)) begin
      void'(fills.pop_front());
    end

    // eviction grants, on the port three or more cycles after the request
    // is, as through the top's edge register and the encoder's grant register
    evict_grant <= 1'b0;
    if (rst_n && evict_request && !grant_outstanding && (cycle > grant_cycle + 1)) begin
      grant_outstanding = 1'b1;
      grant_due = cycle + 2 + $urandom_range(0, 6);
    end
    if (grant_outstanding && (cycle >= grant_due)) begin
      grant_outstanding = 1'b0;
      evict_grant <= 1'b1;
      grant_cycle = cycle + 1;
      evict_expected.push_back(cycle + 4);
    end

    // eviction rows: row r on the port in cycle g + 3 + r
    if (rst_n && (cycle == grant_cycle + 1) && evict_request) begin
      $error("evict_request still high the cycle after the grant, cycle %0d", cycle);
      errors++;
    end
    if (evict_valid && reset_seen) begin
      automatic int row = (evict_expected.size() != 0) ? int'(cycle) - int'(evict_expected[0]) : -1;
      if ((row < 0) || (row > 7)) begin
        $error("eviction row at cycle %0d outside its window", cycle);
        errors++;
      end else begin
        for (int x = 0; x < 8; x++) begin
          memory_image[pixel_key(evict_surface, evict_tile, row * 8 + x)] = evict_data[32*x +: 32];
        end
        if (row == 7) begin
          void'(evict_expected.pop_front());
        end
      end
      last_evict_row_cycle = cycle;
    end else if ((evict_expected.size() != 0) && (cycle >= evict_expected[0]) && rst_n) begin
      $error("eviction row missing at cycle %0d", cycle);
      errors++;
      void'(evict_expected.pop_front());
    end
    if (flush_done) begin
      flush_done_count++;
    end

    // no control output is unknown once the reset has been seen
    reset_seen <= reset_seen || (!rst_n && dut.reset);
    if (reset_seen && rst_n && $isunknown({quad_ready, miss_valid, evict_request, evict_valid, flush_done, busy})) begin
      $error("control output unknown at cycle %0d", cycle);
      errors++;
    end
  end

  // COVERAGE
  // Each event must happen at least once, or the run fails.
  localparam int COVER_COUNT = 12;
  string       cover_name [COVER_COUNT] = '{"dirty victim writeback", "flush readout", "replay", "replay held by fill_hold", "replay held by spacing", "forward from S6", "forward from write-back", "back-to-back fills", "ready held by the queue", "queued behind a pending fill", "search bypass of an allocation", "flush done"};
  int unsigned cover_count [COVER_COUNT];
  logic        fill_complete_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.granted && dut.u_sequencer.job_from_head_q) cover_count[0]++;
      if (dut.u_sequencer.granted && !dut.u_sequencer.job_from_head_q) cover_count[1]++;
      if (dut.replay_issue) cover_count[2]++;
      if ((dut.u_sequencer.state_q == 3'd2) && dut.replay_available && dut.hold) cover_count[3]++;
      if ((dut.u_sequencer.state_q == 3'd2) && dut.replay_available && !dut.hold && (dut.u_sequencer.clash_s0 || dut.u_sequencer.clash_s1)) cover_count[4]++;
      if (dut.s2_read && dut.s2_forward_result) cover_count[5]++;
      if (dut.s2_read && dut.s2_forward_writeback) cover_count[6]++;
      if (fill_complete_seen && dut.fill_write) cover_count[7]++;
      if (!dut.quad_ready && dut.u_sequencer.state_q == 3'd0 && !dut.u_sequencer.room) cover_count[8]++;
      if (dut.enqueue && !dut.allocate) cover_count[9]++;
      if (dut.u_tags.same_as_victim && dut.u_front.s1_valid_q) cover_count[10]++;
      if (flush_done) cover_count[11]++;
    end
    fill_complete_seen <= dut.fill_complete;
  end

  task automatic report_coverage();
    for (int i = 0; i < COVER_COUNT; i++) begin
      $display("COVER %-32s %0d", cover_name[i], cover_count[i]);
      if (cover_count[i] == 0) begin
        $error("event never seen: %s", cover_name[i]);
        errors++;
      end
    end
  endtask

  // SEQUENCES
  task automatic program_states(input int surfaces);
    for (int i = 0; i < 8; i++) begin
      logic [31:0] ctrl;
      if (i == 0) begin
        ctrl = 32'h0F001001;
      end else if (i == 1) begin
        ctrl = 32'h0F011011;         // add, one and one: accumulates
      end else begin
        ctrl = $urandom;
        ctrl[31:30] = 2'd0;
        ctrl[23] = 1'b0;
        ctrl[11] = 1'b0;
      end
      ctrl[29:28] = 2'($urandom_range(0, surfaces - 1));
      state_ctrl[i]  = ctrl;
      state_const[i] = $urandom;
      @(negedge clk);
      bs_valid = 1'b1;
      bs_index = 3'(i);
      bs_ctrl  = ctrl;
      bs_const = state_const[i];
    end
    @(negedge clk);
    bs_valid = 1'b0;
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet = ((pending_quads.size() == 0) && !busy && !out_valid && !quad_valid && (requests.size() == 0) && (fills.size() == 0)) ? quiet + 1 : 0;
    end
  endtask

  task automatic flush_and_wait();
    int start = flush_done_count;
    @(negedge clk);
    flush_request = 1'b1;
    @(negedge clk);
    flush_request = 1'b0;
    while (flush_done_count == start) begin
      @(posedge clk);
    end
  endtask

  task automatic do_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    sending_enabled = 1'b0;
    repeat (length) @(posedge clk);
    pending_quads.delete();
    requests.delete();
    credit_returns.delete();
    fills.delete();
    credits_held = 2;
    grant_outstanding = 1'b0;
    evict_expected.delete();
    last_fill_row0 = 0;
    repeat (4) @(posedge clk);
    // Dirty lines are dropped by the reset, so the reference restarts from memory.
    reference_image.delete();
    expected_writes.delete();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic check_images(input string label);
    int mismatches = 0;
    foreach (reference_image[key]) begin
      if (read_memory(key) !== reference_image[key]) begin
        if (mismatches < 10) begin
          $error("%s: pixel %h holds %h, expected %h", label, key, read_memory(key), reference_image[key]);
        end
        mismatches++;
      end
    end
    $display("%s: %0d pixels compared, %0d mismatches", label, reference_image.num(), mismatches);
    errors += mismatches;
  endtask

  // Hit throughput over a window of resident tiles and rotating positions
  int unsigned window_start_cycle;
  int unsigned window_start_quads;
  real         hit_rate;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    program_states(2);
    sending_enabled = 1'b1;

    // Phase 1: warm eight tiles, then stream hits with rotating positions
    for (int t = 0; t < 8; t++) begin
      for (int p = 0; p < 16; p++) begin
        automatic quad_t quad = random_quad(24'(4 * t), 4'(p));
        quad.state = 3'(p % 8);
        pending_quads.push_back(quad);
      end
    end
    wait_idle();
    window_start_cycle = cycle;
    window_start_quads = quads_sent;
    for (int i = 0; i < 2000; i++) begin
      pending_quads.push_back(random_quad(24'(4 * (i % 8)), 4'((i / 8) % 16)));
    end
    while (pending_quads.size() != 0) @(posedge clk);
    hit_rate = real'(quads_sent - window_start_quads) / real'(cycle - window_start_cycle);
    $display("FIGURE hit_quads_per_clock %0.3f", hit_rate);
    if (hit_rate < 0.99) begin
      $error("hits below one quad per clock");
      errors++;
    end
    wait_idle();
    flush_and_wait();
    wait_idle();
    check_images("hits");

    // Phase 2: same pixel at the forward distances, three and four cycles apart
    for (int i = 0; i < 600; i++) begin
      pending_quads.push_back(random_quad(24'(4 * ($urandom_range(0, 1))), 4'($urandom_range(0, 1))));
    end
    wait_idle();
    flush_and_wait();
    wait_idle();
    check_images("same pixel");

    // Phase 3: misses over many tiles and two surfaces, with dirty victims
    for (int i = 0; i < 3000; i++) begin
      pending_quads.push_back(random_quad(24'(4 * $urandom_range(0, 79)), 4'($urandom)));
    end
    wait_idle();
    flush_and_wait();
    wait_idle();
    check_images("misses");

    // Phase 4: bursts to one pixel of new tiles, replayed in order
    for (int i = 0; i < 60; i++) begin
      logic [23:0] tile = 24'(4 * (100 + i));
      logic [3:0] pos = 4'($urandom);
      repeat ($urandom_range(3, 9)) pending_quads.push_back(random_quad(tile, pos));
      if ($urandom_range(0, 1) == 1) pending_quads.push_back(random_quad(tile, 4'($urandom)));
    end
    wait_idle();
    flush_and_wait();
    wait_idle();
    check_images("replays");

    // Phase 5: back-to-back fills at the shortest latency, flush in traffic
    min_latency = 2;
    max_latency = 6;
    for (int i = 0; i < 2000; i++) begin
      pending_quads.push_back(random_quad(24'(4 * $urandom_range(0, 60)), 4'($urandom)));
      if (i == 1000) begin
        while (pending_quads.size() > 500) @(posedge clk);
        @(negedge clk);
        flush_request = 1'b1;
        @(negedge clk);
        flush_request = 1'b0;
      end
    end
    wait_idle();
    flush_and_wait();
    wait_idle();
    check_images("fills and flush");

    // Phase 6: core reset in mid-traffic, then traffic from the first cycle
    for (int i = 0; i < 800; i++) begin
      pending_quads.push_back(random_quad(24'(4 * $urandom_range(0, 50)), 4'($urandom)));
    end
    repeat (900) @(posedge clk);
    do_reset(5);
    if (quad_ready) begin
      $error("quad_ready high right after reset");
      errors++;
    end
    sending_enabled = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      pending_quads.push_back(random_quad(24'(4 * $urandom_range(0, 50)), 4'($urandom)));
    end
    wait_idle();
    flush_and_wait();
    wait_idle();
    check_images("after reset");

    if (busy) begin
      $error("busy still high when idle");
      errors++;
    end
    report_coverage();
    $display("quads sent %0d, cycles %0d", quads_sent, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "slice smoke test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1000 * 400000);
    $fatal(1, "timeout at cycle %0d", cycle);
  end

endmodule
