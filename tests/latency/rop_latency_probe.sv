`timescale 1ns/1ps

package rop_latency_pkg;

  // quantities in the order printed
  localparam string QUANTITIES [13] = '{
    "hit", "fill_slice0", "fill_slice1", "fill_slice2", "fill_slice3", "forward",
    "dist_path", "dist_spacing", "dist_held", "ready_fall", "ready_quads", "ready_last", "ready_rise"};

  int low [string];
  int high [string];
  int count [string];
  int errors = 0;

  function automatic void record(string name, longint value);
    if (!count.exists(name)) begin
      low[name] = int'(value);
      high[name] = int'(value);
      count[name] = 0;
    end
    if (value < low[name])
      low[name] = int'(value);
    if (value > high[name])
      high[name] = int'(value);
    count[name]++;
  endfunction

  // Only the first errors are printed, and the total at the end
  function automatic void error(longint cycle, string text);
    errors++;
    if (errors <= 10)
      $display("LATENCY ERROR cycle %0d: %s", cycle, text);
  endfunction

  typedef struct {
    longint     taken;
    logic [3:0] pos;
    longint     beat;
    bit         alone;    // nothing older for its slice on the way
    bit         judged;
    bit         free;
  } quad_t;

  typedef struct {
    longint     port;
    bit         replay;
    logic [4:0] line;
    logic [3:0] pos;
  } write_t;

endpackage

module rop_latency_probe;

  import rop_latency_pkg::*;

  // TOP TAPS
  wire         clk           = rop_tb.dut.clk;
  wire         rst_n         = rop_tb.dut.rst_n;
  wire [3:0]   quad_valid    = rop_tb.dut.quad_valid;
  wire         quad_ready    = rop_tb.dut.quad_ready;
  wire [95:0]  quad_tile     = rop_tb.dut.quad_tile;
  wire [15:0]  quad_pos      = rop_tb.dut.quad_pos;
  wire         l2_rd_valid   = rop_tb.dut.l2_rd_valid;
  wire [3:0]   l2_rd_id      = rop_tb.dut.l2_rd_id;
  wire [3:0]   dist_hold     = rop_tb.dut.dist_hold;
  wire         state_hold    = rop_tb.dut.state_hold;
  wire         l2_fill_valid = rop_tb.dut.l2_fill_valid;
  wire [3:0]   l2_fill_id    = rop_tb.dut.l2_fill_id;
  wire         l2_fill_last  = rop_tb.dut.l2_fill_last;

  // The port registers carry no read kind, so it is taken at the grant
  wire         tile_grant    = rop_tb.dut.u_memory_side.u_l2_port.tile_rd_grant;
  wire         meta_grant    = rop_tb.dut.u_memory_side.u_l2_port.meta_rd_grant;
  wire [3:0]   grant_id      = rop_tb.dut.u_memory_side.u_l2_port.rd_next_id;

  // SLICE TAPS
  logic [3:0]  slice_rst_n;
  logic [3:0]  port_valid;
  logic [23:0] port_tile [4];
  logic [3:0]  port_pos [4];
  logic [3:0]  port_ready;
  logic [3:0]  room;
  logic [2:0]  new_quads [4];
  logic [3:0]  s2_read;
  logic [4:0]  s2_line [4];
  logic [3:0]  s2_pos [4];
  logic [3:0]  s2_forward;
  logic [3:0]  quad_write;
  logic [4:0]  write_line [4];
  logic [3:0]  write_pos [4];
  logic [3:0]  fill_write;
  logic [2:0]  fill_row [4];

`define ROP_LATENCY_TAP(s) \
  assign slice_rst_n[s] = rop_tb.dut.u_slice``s.rst_n; \
  assign port_valid[s]  = rop_tb.dut.u_slice``s.quad_valid; \
  assign port_tile[s]   = rop_tb.dut.u_slice``s.quad_tile; \
  assign port_pos[s]    = rop_tb.dut.u_slice``s.quad_pos; \
  assign port_ready[s]  = rop_tb.dut.u_slice``s.quad_ready; \
  assign room[s]        = rop_tb.dut.u_slice``s.u_sequencer.room; \
  assign new_quads[s]   = rop_tb.dut.u_slice``s.new_quads; \
  assign s2_read[s]     = rop_tb.dut.u_slice``s.s2_read; \
  assign s2_line[s]     = rop_tb.dut.u_slice``s.s2_line; \
  assign s2_pos[s]      = rop_tb.dut.u_slice``s.s2_pos; \
  assign s2_forward[s]  = rop_tb.dut.u_slice``s.s2_forward_result | rop_tb.dut.u_slice``s.s2_forward_writeback; \
  assign quad_write[s]  = rop_tb.dut.u_slice``s.u_banks.quad_write; \
  assign write_line[s]  = rop_tb.dut.u_slice``s.u_banks.quad_line; \
  assign write_pos[s]   = rop_tb.dut.u_slice``s.u_banks.quad_pos; \
  assign fill_write[s]  = rop_tb.dut.u_slice``s.u_banks.fill_write; \
  assign fill_row[s]    = rop_tb.dut.u_slice``s.u_banks.fill_row;

  `ROP_LATENCY_TAP(0)
  `ROP_LATENCY_TAP(1)
  `ROP_LATENCY_TAP(2)
  `ROP_LATENCY_TAP(3)

`undef ROP_LATENCY_TAP

  // STATE
  // Every figure counts from the cycle in which a value is on its source
  // port to the first cycle in which it is held at its destination, so a
  // bank write at the closing edge of cycle w counts up to w + 1.
  localparam int HISTORY = 256;

  longint cycle = 0;
  int     settle = 0;
  longint settled = 0;           // first cycle after the last reset

  quad_t  waiting [4][$];        // taken at the south port, not yet on the slice's port
  longint entered [4][$];        // on the slice's port, not yet in S2
  write_t reads [4][$];          // read in S2, not yet written
  int     outstanding [4][512];  // reads of a pixel not yet written, by {line, pos}
  longint last_read [4][512];
  longint last_sent [4][logic [25:0]];
  longint previous_port [4];
  bit     ready_history [4][HISTORY];
  bit     hold_history [4][HISTORY];

  longint beats = 0;
  int     beat_left [longint];   // lanes of a taken beat not yet on their slice's port
  longint beat_taken [longint];
  longint stops [$];             // cycles with the south port stopped by a full buffer
  int     unheld = 0;            // cycles in a row with no blend-state hold

  bit     grant_tile [$];
  logic [3:0] grant_ids [$];
  bit     tile_read [16];
  bit     read_known [16];
  bit     in_read = 1'b0;
  longint tiles [$];             // first beats of tiles, in order

  logic [3:0] room_seen = 4'd0;
  logic [3:0] ready_seen = 4'd0;
  logic [3:0] valid_seen = 4'd0;
  longint room_fall [4] = '{-1, -1, -1, -1};
  bit     window_open [4];
  longint window_fall [4];
  longint window_rise [4];
  int     window_quads [4];
  longint window_last [4];
  longint rise_wait [4] = '{-1, -1, -1, -1};

  task automatic clear();
    for (int s = 0; s < 4; s++) begin
      waiting[s].delete();
      entered[s].delete();
      reads[s].delete();
      last_sent[s].delete();
      previous_port[s] = -100;
      for (int p = 0; p < 512; p++) begin
        outstanding[s][p] = 0;
        last_read[s][p] = -100;
      end
      room_fall[s] = -1;
      window_open[s] = 1'b0;
      rise_wait[s] = -1;
    end
    beat_left.delete();
    beat_taken.delete();
    stops.delete();
    unheld = 0;
    grant_tile.delete();
    grant_ids.delete();
    tiles.delete();
    in_read = 1'b0;
    for (int id = 0; id < 16; id++)
      read_known[id] = 1'b0;
    room_seen = 4'd0;
    ready_seen = 4'd0;
    valid_seen = 4'd0;
    settled = cycle + 1;
  endtask

  // SOUTH PORT
  // A quad is timed as a pipeline figure only if it met a free path: nothing
  // older for its slice on the way, the slice's ready high and no fill hold
  // from a few cycles before it was taken until it should have been sent.
  task automatic south_port();
    bit first [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    if (quad_ready === 1'b1 && |quad_valid) begin
      beats++;
      beat_taken[beats] = cycle;
      beat_left[beats] = $countones(quad_valid);
      for (int lane = 0; lane < 4; lane++)
        if (quad_valid[lane]) begin
          quad_t quad;
          int    s = quad_tile[24*lane +: 2];
          quad.taken = cycle;
          quad.beat = beats;
          quad.pos = quad_pos[4*lane +: 4];
          quad.alone = first[s] && waiting[s].size() == 0;
          quad.judged = 1'b0;
          first[s] = 1'b0;
          waiting[s].push_back(quad);
        end
    end
  endtask

  // A beat stays in the distributor's buffer until its last lane is sent,
  // two cycles before that lane is on its slice's port. The beats held in a
  // cycle x with quad_ready low and no blend-state hold are therefore known
  // once the lanes sent in x have arrived, two cycles later.
  task automatic distributor();
    int held;
    while (stops.size() > 0 && stops[0] + 2 <= cycle) begin
      held = 0;
      foreach (beat_left[beat])
        if (beat_taken[beat] < stops[0])
          held++;
      record("dist_held", held);
      void'(stops.pop_front());
    end
    unheld = (state_hold === 1'b0) ? unheld + 1 : 0;
    if (quad_ready === 1'b0 && unheld >= 4)
      stops.push_back(cycle);
  endtask

  // ready high on the slice's port from ready_from and no fill hold from
  // hold_from, through last
  function automatic bit free(int s, longint ready_from, longint hold_from, longint last);
    longint first = (ready_from < hold_from) ? ready_from : hold_from;
    if (first < settled || cycle - first >= HISTORY)
      return 1'b0;
    for (longint c = ready_from; c <= last; c++)
      if (!ready_history[s][c % HISTORY])
        return 1'b0;
    for (longint c = hold_from; c <= last; c++)
      if (hold_history[s][c % HISTORY])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic quad_t judge(int s, quad_t quad);
    if (!quad.judged) begin
      quad.free = quad.alone && free(s, quad.taken - 4, quad.taken - 4, (quad.taken + 2 < cycle) ? quad.taken + 2 : cycle);
      quad.judged = 1'b1;
    end
    return quad;
  endfunction

  // L2 PORT
  task automatic l2_port();
    if (tile_grant === 1'b1 || meta_grant === 1'b1) begin
      grant_tile.push_back(tile_grant === 1'b1);
      grant_ids.push_back(grant_id);
    end

    if (l2_rd_valid === 1'b1) begin
      if (grant_ids.size() == 0) begin
        error(cycle, "read request with no grant");
      end else begin
        if (grant_ids[0] !== l2_rd_id)
          error(cycle, $sformatf("read id %0d on the port, %0d granted", l2_rd_id, grant_ids[0]));
        tile_read[l2_rd_id] = grant_tile[0];
        read_known[l2_rd_id] = 1'b1;
        void'(grant_ids.pop_front());
        void'(grant_tile.pop_front());
      end
    end

    if (l2_fill_valid === 1'b1) begin
      if (!in_read) begin
        if (!read_known[l2_fill_id])
          error(cycle, $sformatf("fill beat for read id %0d, never requested", l2_fill_id));
        else if (tile_read[l2_fill_id])
          tiles.push_back(cycle);
      end
      in_read = (l2_fill_last !== 1'b1);
    end
  endtask

  // SLICE PORT, DISTRIBUTOR AND READY
  task automatic slice_port(int s);
    logic [25:0] key;
    quad_t       quad;

    ready_history[s][cycle % HISTORY] = (port_ready[s] === 1'b1);
    hold_history[s][cycle % HISTORY] = (dist_hold[s] !== 1'b0);
    foreach (waiting[s][index])
      if (waiting[s][index].taken + 2 == cycle)
        waiting[s][index] = judge(s, waiting[s][index]);

    // The window of a ready fall in cycle r holds the quads from r - 1 to
    // three cycles after ready rises again, since none sent after the rise
    // can arrive sooner.
    if (ready_seen[s] && port_ready[s] === 1'b0) begin
      if (window_open[s])
        close_window(s);
      window_open[s] = 1'b1;
      window_fall[s] = cycle;
      window_rise[s] = -1;
      window_quads[s] = valid_seen[s];
      window_last[s] = valid_seen[s] ? cycle - 1 : cycle;
      if (room_fall[s] >= 0)
        record("ready_fall", cycle - room_fall[s]);
      room_fall[s] = -1;
      rise_wait[s] = -1;
    end

    // the ready condition, while ready is still high
    if (room_seen[s] && room[s] === 1'b0 && port_ready[s] === 1'b1)
      room_fall[s] = cycle;
    if (room_fall[s] >= 0 && cycle - room_fall[s] > 16) begin
      error(cycle, $sformatf("slice %0d: ready high 16 cycles after its condition fell", s));
      room_fall[s] = -1;
    end

    if (port_valid[s] === 1'b1) begin
      key = {port_tile[s][23:2], port_pos[s]};
      if (waiting[s].size() == 0) begin
        error(cycle, $sformatf("slice %0d: quad on the port, none taken", s));
      end else begin
        quad = judge(s, waiting[s].pop_front());
        if (--beat_left[quad.beat] == 0) begin
          beat_left.delete(quad.beat);
          beat_taken.delete(quad.beat);
        end
        if (quad.pos !== port_pos[s] || port_tile[s][1:0] != 2'(s))
          error(cycle, $sformatf("slice %0d: quad on the port out of order", s));
        if (quad.free)
          record("dist_path", cycle - quad.taken);

        // A quad that was waiting when an earlier quad on its pixel was sent,
        // with nothing else ahead of it and its path free, is held back by
        // the spacing rule alone. A shorter gap is recorded whatever it met.
        if (last_sent[s].exists(key)) begin
          if ((quad.taken <= last_sent[s][key] - 3 && previous_port[s] <= last_sent[s][key] + 2
               && free(s, last_sent[s][key] - 4, last_sent[s][key] - 4, cycle)) || cycle - last_sent[s][key] < 3)
            record("dist_spacing", cycle - last_sent[s][key]);
        end
      end
      last_sent[s][key] = cycle;
      previous_port[s] = cycle;
      entered[s].push_back(cycle);

      if (window_open[s]) begin
        window_quads[s]++;
        window_last[s] = cycle;
      end
      if (rise_wait[s] >= 0) begin
        if (free(s, rise_wait[s], rise_wait[s] - 4, cycle))
          record("ready_rise", cycle - rise_wait[s]);
        rise_wait[s] = -1;
      end
    end

    // After a stall of four cycles or more no quad sent before it is still
    // on the way, so the first quad waiting for the slice is sent on the rise.
    if (!ready_seen[s] && port_ready[s] === 1'b1 && window_open[s]) begin
      window_rise[s] = cycle;
      if (cycle - window_fall[s] >= 4 && waiting[s].size() > 0 && waiting[s][0].taken <= cycle - 3)
        rise_wait[s] = cycle;
    end
    if (window_open[s] && window_rise[s] >= 0 && cycle == window_rise[s] + 3)
      close_window(s);

    room_seen[s] = (room[s] === 1'b1);
    ready_seen[s] = (port_ready[s] === 1'b1);
    valid_seen[s] = (port_valid[s] === 1'b1);
  endtask

  task automatic close_window(int s);
    record("ready_quads", window_quads[s]);
    if (window_quads[s] > 0)
      record("ready_last", window_last[s] - window_fall[s]);
    window_open[s] = 1'b0;
  endtask

  // SLICE PIPELINE
  task automatic pipeline(int s);
    write_t     read;
    logic [8:0] pixel;

    // A port quad reaches S2 in port order; there it reads on a hit or is
    // queued. A replay reads too.
    if (new_quads[s][2] === 1'b1) begin
      if (entered[s].size() == 0)
        error(cycle, $sformatf("slice %0d: port quad in S2, none on the port", s));
      else
        read.port = entered[s].pop_front();
    end
    if (s2_read[s] === 1'b1) begin
      read.replay = (new_quads[s][2] !== 1'b1);
      read.line = s2_line[s];
      read.pos = s2_pos[s];
      pixel = {s2_line[s], s2_pos[s]};

      // A write at the closing edge of this cycle is not seen by this read,
      // so the pixel counts are taken before this cycle's writes.
      if (outstanding[s][pixel] > 0) begin
        record("forward", cycle - last_read[s][pixel]);
        if (s2_forward[s] !== 1'b1)
          error(cycle, $sformatf("slice %0d: read of line %0d pos %0d before an older quad's write, with no forward",
                                 s, s2_line[s], s2_pos[s]));
      end else if (s2_forward[s] === 1'b1) begin
        error(cycle, $sformatf("slice %0d: forward with no older quad of line %0d pos %0d in flight", s, s2_line[s], s2_pos[s]));
      end
      reads[s].push_back(read);
    end

    if (quad_write[s] === 1'b1) begin
      if (reads[s].size() == 0) begin
        error(cycle, $sformatf("slice %0d: bank write with no read", s));
      end else begin
        read = reads[s].pop_front();
        if (read.line !== write_line[s] || read.pos !== write_pos[s])
          error(cycle, $sformatf("slice %0d: bank write of line %0d pos %0d, read was line %0d pos %0d",
                                 s, write_line[s], write_pos[s], read.line, read.pos));
        if (!read.replay)
          record("hit", cycle + 1 - read.port);
        pixel = {read.line, read.pos};
        outstanding[s][pixel]--;
      end
    end

    if (s2_read[s] === 1'b1) begin
      pixel = {s2_line[s], s2_pos[s]};
      outstanding[s][pixel]++;
      last_read[s][pixel] = cycle;
    end

    // first row of a fill
    if (fill_write[s] === 1'b1 && fill_row[s] == 3'd0) begin
      if (tiles.size() == 0)
        error(cycle, $sformatf("slice %0d: fill row 0 written, no tile beat", s));
      else
        record($sformatf("fill_slice%0d", s), cycle + 1 - tiles.pop_front());
    end
  endtask

  // MAIN
  // Values are sampled in the middle of each cycle. Everything restarts
  // with a core reset, and waits for the slices' own reset to end. The
  // slices go first, so that a quad that reaches its slice in the cycle in
  // which another is taken is not counted as on the way.
  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1 || slice_rst_n !== 4'hF) begin
      settle = 8;
      clear();
    end else if (settle > 0) begin
      settle--;
      clear();
    end else begin
      distributor();
      for (int s = 0; s < 4; s++) begin
        slice_port(s);
        pipeline(s);
      end
      south_port();
      l2_port();
    end
  end

  // REPORT
  final begin
    for (int s = 0; s < 4; s++) begin
      if (waiting[s].size() + entered[s].size() + reads[s].size() > 0)
        error(cycle, $sformatf("slice %0d: %0d quads still on their way at the end", s,
                               waiting[s].size() + entered[s].size() + reads[s].size()));
    end
    if (tiles.size() > 0)
      error(cycle, $sformatf("%0d tile beats with no fill row written", tiles.size()));
    foreach (QUANTITIES[index]) begin
      if (count.exists(QUANTITIES[index]))
        $display("LATENCY %s %0d %0d %0d", QUANTITIES[index], low[QUANTITIES[index]], high[QUANTITIES[index]], count[QUANTITIES[index]]);
      else
        $display("LATENCY %s none none 0", QUANTITIES[index]);
    end
    if (errors > 0)
      $display("LATENCY ERROR %0d errors in all", errors);
  end

endmodule

bind rop_tb rop_latency_probe u_latency_probe ();
