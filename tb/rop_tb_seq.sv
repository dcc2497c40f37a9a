`timescale 1ns/1ps

package rop_tb_seq;

  import rop_tb_pkg::*;
  import rop_tb_env::*;

  // Test sequences, the control port master and the steps they share. Every action on a pin goes
  // through the interface, in the middle of a cycle to sample and just after an edge to drive.
  class rop_tb_sequence;
    virtual rop_tb_if  vif;
    rop_tb_report      report;
    rop_tb_random      rng;
    rop_tb_scoreboard  sb;
    rop_tb_registers   regs;
    rop_tb_stimulus    stim;
    rop_tb_l2_state    l2;
    real               period_ns;
    real               drive_delay;        // bench outputs change this long after the clock edge
    bit                started = 1'b0;     // port rules apply from here
    longint            watchdog_cycles = 200000;

    function new(virtual rop_tb_if vif, rop_tb_report report, rop_tb_random rng, rop_tb_scoreboard sb,
                 rop_tb_registers regs, rop_tb_stimulus stim, rop_tb_l2_state l2, real period_ns);
      this.vif = vif;
      this.report = report;
      this.rng = rng;
      this.sb = sb;
      this.regs = regs;
      this.stim = stim;
      this.l2 = l2;
      this.period_ns = period_ns;
      this.drive_delay = period_ns / 10.0;
    endfunction

    // QUADS
    function lane_t make_lane(int state, logic [23:0] tile, int pos, logic [127:0] color, logic [3:0] coverage);
      lane_t lane;
      lane.color = color;
      lane.coverage = coverage;
      lane.tile = tile;
      lane.pos = 4'(pos);
      lane.state = 3'(state);
      return lane;
    endfunction

    task wait_drained();
      longint start;
      stim.push_pending();
      start = vif.cycle;
      while (!stim.idle()) begin
        @(negedge vif.clk);
        if (vif.cycle - start > 100000) begin
          report.fail("quads not taken: the south port stays stalled");
          break;
        end
      end
    endtask

    // CONTROL PORT MASTER
    // The master acts on ctl_clk edges only: it samples in the middle of the core cycle that a
    // ctl_clk edge closes, and drives just after that edge.
    bit axi_jitter = 1'b0;
    int axi_timeout = 4000;             // ctl_clk cycles

    task ctl_sample_point();
      do
        @(negedge vif.clk);
      while (vif.ctl_phase !== 1'b1);
    endtask

    task ctl_drive_point();
      @(posedge vif.clk);
      #(drive_delay);
    endtask

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      bit address_done;
      bit data_done;
      bit response_done;
      int address_delay;
      int data_delay;
      int waited;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      address_delay = axi_jitter ? rng.below(3) : 0;
      data_delay = axi_jitter ? rng.below(3) : 0;
      waited = 0;
      ctl_sample_point();
      ctl_drive_point();
      while (!response_done) begin
        vif.ctl_awvalid = !address_done && waited >= address_delay;
        vif.ctl_awaddr = address;
        vif.ctl_wvalid = !data_done && waited >= data_delay;
        vif.ctl_wdata = data;
        vif.ctl_wstrb = strobe;
        vif.ctl_bready = address_done && data_done && (!axi_jitter || rng.chance(70));
        ctl_sample_point();
        if (vif.ctl_bvalid === 1'b1 && !(address_done && data_done))
          report.fail($sformatf("control write %h: bvalid before address and data were taken", address));
        if (vif.ctl_awvalid && vif.ctl_awready === 1'b1)
          address_done = 1'b1;
        if (vif.ctl_wvalid && vif.ctl_wready === 1'b1)
          data_done = 1'b1;
        if (vif.ctl_bready && vif.ctl_bvalid === 1'b1) begin
          response_done = 1'b1;
          if (vif.ctl_bresp !== 2'b00)
            report.fail($sformatf("control write %h: response %b, expected OKAY", address, vif.ctl_bresp));
        end
        ctl_drive_point();
        waited++;
        if (waited > axi_timeout) begin
          report.fail($sformatf("control write %h: no response after %0d control cycles", address, waited));
          break;
        end
      end
      vif.ctl_awvalid = 1'b0;
      vif.ctl_wvalid = 1'b0;
      vif.ctl_bready = 1'b0;
      regs.write(address, data, strobe);
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data);
      bit address_done;
      bit data_done;
      int waited;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      data = '0;
      ctl_sample_point();
      ctl_drive_point();
      while (!data_done) begin
        vif.ctl_arvalid = !address_done;
        vif.ctl_araddr = address;
        vif.ctl_rready = address_done && (!axi_jitter || rng.chance(70));
        ctl_sample_point();
        if (vif.ctl_rvalid === 1'b1 && !address_done)
          report.fail($sformatf("control read %h: rvalid before the address was taken", address));
        if (vif.ctl_arvalid && vif.ctl_arready === 1'b1) begin
          address_done = 1'b1;
        end else if (vif.ctl_rready && vif.ctl_rvalid === 1'b1) begin
          data_done = 1'b1;
          data = vif.ctl_rdata;
          if (vif.ctl_rresp !== 2'b00)
            report.fail($sformatf("control read %h: response %b, expected OKAY", address, vif.ctl_rresp));
          if ($isunknown(vif.ctl_rdata))
            report.fail($sformatf("control read %h: data %h has unknown bits", address, vif.ctl_rdata));
        end
        ctl_drive_point();
        waited++;
        if (waited > axi_timeout) begin
          report.fail($sformatf("control read %h: no data after %0d control cycles", address, waited));
          break;
        end
      end
      vif.ctl_arvalid = 1'b0;
      vif.ctl_rready = 1'b0;
    endtask

    task axi_check(logic [11:0] address, logic [31:0] expected);
      logic [31:0] data;
      axi_read(address, data);
      if (data !== expected)
        report.fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endtask

    task check_all_registers();
      for (int a = 0; a < 'h60; a += 4)
        axi_check(12'(a), regs.expected(12'(a)));
      axi_check(ADDR_CONTROL, 32'h0);
    endtask

    task write_state(int index, logic [31:0] ctrl, logic [31:0] constant);
      axi_write(12'(ADDR_BLEND_CTRL + 8 * index), ctrl);
      axi_write(12'(ADDR_BLEND_CONST + 8 * index), constant);
    endtask

    // A state is rewritten only while the block is idle, and the bench waits before its next quad
    // because no latency is given from the write response to the slices' copies.
    task settle_states();
      repeat (16)
        @(negedge vif.clk);
    endtask

    task program_layout();
      for (int s = 0; s < 4; s++) begin
        axi_write(12'(ADDR_SURF_BASE + 8 * s), sb.surf_base(s));
        axi_write(12'(ADDR_META_BASE + 8 * s), sb.meta_base(s));
      end
    endtask

    // SEQUENCE HELPERS
    task cycles(int count);
      repeat (count)
        @(negedge vif.clk);
    endtask

    task read_status(output logic [31:0] status);
      axi_read(ADDR_STATUS, status);
    endtask

    task wait_idle(int limit = 60000);
      logic [31:0] status;
      longint start;
      int quiet;
      wait_drained();
      start = vif.cycle;
      quiet = 0;
      while (quiet < 2) begin
        read_status(status);
        if (status[STATUS_BUSY] === 1'b0 && l2.outstanding == 0 && !sb.in_burst)
          quiet++;
        else
          quiet = 0;
        if (vif.cycle - start > limit) begin
          report.fail($sformatf("BUSY still set %0d cycles after the last quad", vif.cycle - start));
          break;
        end
      end
    endtask

    task flush();
      logic [31:0] status;
      longint start;
      axi_write(ADDR_CONTROL, 32'h1);
      start = vif.cycle;
      status = '0;
      while (status[STATUS_FLUSH_DONE] !== 1'b1) begin
        read_status(status);
        if (vif.cycle - start > 60000) begin
          report.fail("FLUSH_DONE not set");
          break;
        end
      end
      axi_write(ADDR_STATUS, 32'h2);
      read_status(status);
      if (status[STATUS_FLUSH_DONE] !== 1'b0)
        report.fail("FLUSH_DONE not cleared by writing 1");
    endtask

    task check_counters();
      axi_check(ADDR_QUAD_COUNT, 32'(sb.quads_taken));
      axi_check(ADDR_MISS_COUNT, 32'(sb.tile_reads));
      axi_check(ADDR_FILL_COUNT, 32'(sb.tile_reads));
      axi_check(ADDR_EVICT_COUNT, 32'(sb.tile_writes));
    endtask

    // Flush, then compare every touched tile and the event counters
    task finish_checks();
      logic [31:0] status;
      report.phase = "final flush";
      wait_idle();
      flush();
      sb.check_memory();
      if (l2.outstanding != 0)
        report.fail("reads outstanding at rest");
      wait_idle();
      read_status(status);
      if (status !== 32'h0)
        report.fail($sformatf("STATUS reads %h at rest after a flush, expected 0", status));
      check_counters();
    endtask

    task start_run();
      regs.reset();
      vif.rst_n = 1'b0;
      vif.ctl_rst_n = 1'b0;
      cycles(12);
      @(posedge vif.clk);
      #(drive_delay);
      vif.rst_n = 1'b1;
      vif.ctl_rst_n = 1'b1;
      sb.clear_event_counts();
      cycles(4);
      started = 1'b1;
      cycles(40);
    endtask

    // STANDARD STATES
    function logic [31:0] state_replace(int surface);
      return blend_ctrl(4'd1, 4'd0, 3'd0, 4'd1, 4'd0, 3'd0, 4'hF, 2'(surface));
    endfunction

    function logic [31:0] state_over(int surface);
      return blend_ctrl(4'd6, 4'd7, 3'd0, 4'd1, 4'd7, 3'd0, 4'hF, 2'(surface));
    endfunction

    function logic [31:0] state_additive(int surface);
      return blend_ctrl(4'd1, 4'd1, 3'd0, 4'd1, 4'd1, 3'd0, 4'hF, 2'(surface));
    endfunction

    function logic [31:0] random_blend_state(int surface);
      logic [31:0] ctrl;
      ctrl = rng.next32() & BLEND_CTRL_BITS;
      ctrl[29:28] = 2'(surface);
      if (rng.chance(60))
        ctrl[27:24] = 4'hF;
      return ctrl;
    endfunction

    function logic [23:0] slice_tile(int slice, int index);
      return 24'(4 * index + slice);
    endfunction

    // Random quads over a pool of tiles, avoiding tiles left unchecked
    function void push_random_quads(int count, int pool, int states);
      int state;
      int surface;
      logic [23:0] tile;
      for (int n = 0; n < count; n++) begin
        state = rng.below(states);
        surface = regs.surface_of(state);
        tile = slice_tile(rng.below(4), rng.below(pool));
        sb.prepare(surface, tile, KIND_MIXED);
        if (sb.tainted.exists(sb.key_of(surface, tile)))
          continue;
        stim.push_lane(make_lane(state, tile, rng.below(16), rng.color4(), rng.chance(85) ? 4'hF : 4'(rng.next32())));
      end
      stim.push_pending();
    endfunction

    // TESTS
    localparam int HIT_BEATS = 1024;

    // Sustained hits over all four slices, then misses of incompressible tiles with dirty victims
    task test_workload();
      longint hit_cycles;
      longint miss_cycles;
      real    hit_rate;
      real    l2_rate;
      longint hit_start_ns;
      longint hit_end_ns;
      longint miss_start_ns;
      int     miss_tiles;
      int     writes_before;
      miss_tiles = 64;
      watchdog_cycles = 40000;
      l2.latency = 24;
      if ($value$plusargs("l2_latency=%d", l2.latency))
        report.note($sformatf("L2 latency %0d", l2.latency));
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      settle_states();

      report.phase = "warm";
      for (int index = 0; index < 32; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
          stim.push_lane(make_lane(0, slice_tile(s, index), 0, rng.color4(), 4'hF));
        end
      wait_idle();

      report.phase = "hits";
      stim.measure_start();
      hit_start_ns = longint'($realtime);
      for (int b = 0; b < HIT_BEATS; b++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(make_lane(1, slice_tile(s, b % 32), (b / 32) % 16, rng.color4(), 4'hF));
      wait_drained();
      hit_end_ns = longint'($realtime);
      hit_cycles = stim.accept_last - stim.accept_first + 1;
      hit_rate = real'(stim.accept_quads) / real'(hit_cycles);
      report.note($sformatf("hit window: %0d quads in %0d cycles", stim.accept_quads, hit_cycles));
      wait_idle();

      report.phase = "misses";
      if ($value$plusargs("miss_tiles=%d", miss_tiles))
        report.note($sformatf("%0d miss tiles per slice", miss_tiles));
      for (int index = 32; index < 32 + miss_tiles; index++)
        for (int s = 0; s < 4; s++)
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
      writes_before = sb.tile_writes;
      l2.clear_counts();
      l2.measure = 1'b1;
      miss_start_ns = longint'($realtime);
      for (int index = 32; index < 32 + miss_tiles; index++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(make_lane(1, slice_tile(s, index), rng.below(16), rng.color4(), 4'hF));
      // bytes in each block of 256 cycles, to tell the steady rate from the ramps
      fork
        begin
          longint bytes_before;
          string blocks;
          blocks = "";
          bytes_before = 0;
          while (l2.measure) begin
            cycles(256);
            blocks = {blocks, $sformatf(" %0.1f", real'(l2.fill_bytes + l2.write_bytes - bytes_before) / 256.0)};
            bytes_before = l2.fill_bytes + l2.write_bytes;
          end
          report.note($sformatf("L2 bytes per clock in blocks of 256 cycles:%s", blocks));
        end
      join_none
      wait_idle();
      l2.measure = 1'b0;
      miss_cycles = l2.last_beat - l2.first_beat + 1;
      l2_rate = real'(l2.fill_bytes + l2.write_bytes) / real'(miss_cycles);
      report.note($sformatf("miss window: %0d bytes in and %0d bytes out in %0d cycles", l2.fill_bytes,
                            l2.write_bytes, miss_cycles));
      if (sb.tile_writes - writes_before < 4 * miss_tiles)
        report.fail($sformatf("%0d tiles written back in the miss window, expected a dirty victim for each of %0d misses",
                              sb.tile_writes - writes_before, 4 * miss_tiles));
      cycles(260);

      finish_checks();
      $display("FIGURE blend_lanes %0d", BLEND_LANES);
      $display("FIGURE hit_pixels_per_clock %0.3f", hit_rate);
      $display("FIGURE l2_bytes_per_clock %0.2f", l2_rate);
      $display("FIGURE hit_start_ns %0d", hit_start_ns);
      $display("FIGURE hit_end_ns %0d", hit_end_ns);
      $display("FIGURE miss_start_ns %0d", miss_start_ns);
    endtask

    // Back-to-back misses to new tiles of one slice; no accepted quad may be lost
    task test_miss_storm();
      watchdog_cycles = 40000;
      l2.latency = 48;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_additive(0), 32'h0);
      write_state(2, state_over(0), 32'h0);
      settle_states();

      // additive sources are small, so that every quad shows in the sum
      report.phase = "storm slice 0";
      for (int index = 0; index < 160; index++) begin
        sb.prepare(0, slice_tile(0, index), KIND_MIXED);
        stim.push_lane(make_lane(1, slice_tile(0, index), rng.below(16), rng.color4() & {4{32'h1F1F_1F1F}},
                            4'hF));
      end
      wait_drained();

      report.phase = "re-miss pairs";
      for (int index = 0; index < 64; index++) begin
        stim.push_lane(make_lane(2, slice_tile(0, index), 5, rng.color4(), 4'hF));
        stim.push_lane(make_lane(1, slice_tile(0, index), 10, rng.color4() & {4{32'h0F0F_0F0F}}, 4'hF));
        if (index % 4 == 0)
          stim.push_lane(make_lane(1, slice_tile(0, 159 - index / 4), 3, rng.color4() & {4{32'h0F0F_0F0F}},
                              4'hF));
      end
      wait_drained();

      report.phase = "storm slice 3, writes held";
      for (int index = 0; index < 96; index++)
        sb.prepare(0, slice_tile(3, index), KIND_RAW);
      for (int index = 0; index < 32; index++)
        stim.push_lane(make_lane(1, slice_tile(3, index), rng.below(16), rng.color4() & {4{32'h1F1F_1F1F}},
                            4'hF));
      wait_idle();
      l2.hold_writes = 1'b1;
      for (int index = 32; index < 96; index++)
        stim.push_lane(make_lane(1, slice_tile(3, index), rng.below(16), rng.color4() & {4{32'h1F1F_1F1F}},
                            4'hF));
      cycles(400);
      l2.hold_writes = 1'b0;
      finish_checks();
    endtask

    // QUEUE ENTRY REUSE
    // In each slice, count quads to a new tile take the miss queue's first count entries, and one quad
    // to a second new tile takes the next. The second tile's read is held long in the L2 slice, so the
    // first tile fills and replays and frees its entries, and further quads to the second tile, all on
    // one pixel under a replace state, then take the low entries. The pixel ends with the last quad's
    // color only if the second tile's quads replay in program order, whatever entries they hold.
    task queue_reuse(int state);
      int reads_before;
      longint start;
      int index;
      int pos;
      report.phase = "queue reuse";
      index = 300;
      l2.slow_extra = 200;
      for (int count = 1; count <= 10; count++) begin
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          sb.prepare(0, slice_tile(s, index + 1), KIND_MIXED);
          l2.slow_reads[sb.key_tile_address(sb.key_of(0, slice_tile(s, index + 1)))] = 1'b1;
        end
        reads_before = sb.tile_reads;
        for (int k = 0; k < count; k++)
          for (int s = 0; s < 4; s++)
            stim.push_lane(make_lane(state, slice_tile(s, index), rng.below(16), rng.color4(), 4'hF));
        stim.push_pending();
        start = vif.cycle;
        while (sb.tile_reads < reads_before + 4 && vif.cycle - start < 2000)
          @(negedge vif.clk);
        pos = rng.below(16);
        for (int s = 0; s < 4; s++)
          stim.push_lane(make_lane(state, slice_tile(s, index + 1), pos, rng.color4(), 4'hF));
        stim.push_pending();
        cycles(l2.latency + 80);
        for (int k = 0; k < count; k++)
          for (int s = 0; s < 4; s++)
            stim.push_lane(make_lane(state, slice_tile(s, index + 1), pos, rng.color4(), 4'hF));
        wait_idle();
        index += 2;
      end
      l2.slow_reads.delete();
    endtask

    // Same-pixel quads to missing tiles, fills back to back to one slice against a stream of hits,
    // and plane tiles back to back at the shortest L2 latency
    task test_fills();
      int order [4];
      int slice;
      watchdog_cycles = 40000;
      l2.latency = 16;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      write_state(2, blend_ctrl(4'd10, 4'd1, 3'd2, 4'd6, 4'd9, 3'd1, 4'hF, 2'd0), 32'h4080_C020);
      write_state(3, state_additive(0), 32'h0);
      settle_states();

      report.phase = "same pixel";
      for (int index = 0; index < 12; index++)
        for (int s = 0; s < 2; s++) begin
          int pos;
          pos = rng.below(16);
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(1, slice_tile(s, index), pos, rng.color4(), 4'hF));
          stim.push_lane(make_lane(2, slice_tile(s, index), pos, rng.color4(), 4'hF));
          stim.push_lane(make_lane(1, slice_tile(s, index), pos, rng.color4(), 4'b0110));
          stim.push_lane(make_lane(1, slice_tile(s, index), pos ^ 1, rng.color4(), 4'hF));
          stim.push_lane(make_lane(3, slice_tile(s, index), pos, rng.color4() & {4{32'h1F1F_1F1F}}, 4'hF));
          stim.push_lane(make_lane(2, slice_tile(s, index), pos, rng.color4(), 4'hF));
        end
      wait_idle();

      queue_reuse(0);

      report.phase = "fill stop";
      l2.latency = 1;
      for (int index = 12; index < 28; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(0, slice_tile(s, index), 0, rng.color4(), 4'hF));
        end
      wait_idle();
      order[0] = 1;
      order[1] = 0;
      order[2] = 3;
      order[3] = 2;
      for (int burst = 0; burst < 4; burst++) begin
        slice = order[burst];
        for (int j = 0; j < 24; j++) begin
          sb.prepare(0, slice_tile(slice, 100 + 24 * burst + j), KIND_MIXED);
          stim.push_lane(make_lane(1, slice_tile(slice, 100 + 24 * burst + j), rng.below(16), rng.color4(),
                              4'hF));
          stim.push_lane(make_lane(1, slice_tile(slice, 12 + rng.below(16)), rng.below(16), rng.color4(),
                              4'hF));
          stim.push_lane(make_lane(1, slice_tile((slice + 1) % 4, 12 + rng.below(16)), rng.below(16),
                              rng.color4(), 4'hF));
          stim.push_lane(make_lane(1, slice_tile((slice + 2) % 4, 12 + rng.below(16)), rng.below(16),
                              rng.color4(), 4'hF));
        end
      end
      wait_idle();

      report.phase = "plane tiles";
      for (int index = 224; index < 240; index++)
        for (int s = 0; s < 4; s++)
          sb.plan(0, slice_tile(s, index), (index % 5 == 0) ? KIND_FLAT
                                           : (index % 5 == 1) ? KIND_PLANE_ODD_COUNT : KIND_PLANE);
      for (int index = 224; index < 240; index++)
        for (int s = 0; s < 4; s++) begin
          int pos;
          pos = rng.below(16);
          sb.prepare(0, slice_tile(s, index), KIND_PLANE);
          stim.push_lane(make_lane(0, slice_tile(s, index), pos, sb.preserve_color(0, slice_tile(s, index), pos), 4'hF));
        end
      wait_idle();
      report.note($sformatf("closest tile fills %0d cycles apart", sb.tile_fill_gap_min));
      finish_checks();
    endtask

    // Tiles whose metadata words all fall in one set of the metadata cache, with tags (tile bits
    // 23:10) that differ from the first one in each single bit, and one that differs in all of them.
    // The first tag keeps tag bits 8 and 9 clear, so that surfaces 0 and 3 never share a tile block.
    localparam logic [13:0] CONFLICT_TAG = 14'h2C5B;

    function logic [23:0] conflict_tile(int j, int slice);
      logic [13:0] tag;
      if (j == 0)
        tag = CONFLICT_TAG;
      else if (j <= 14)
        tag = CONFLICT_TAG ^ (14'd1 << (j - 1));
      else
        tag = ~CONFLICT_TAG;
      return {tag, 10'(slice)};
    endfunction

    // VICTIM CHOICE
    // From an empty cache, misses take the lines in order, so the bench knows which tile each line
    // holds. Each round touches line first, then line second, then every other line, so that first
    // is the least recently used line and second the next. A hit on first then goes just ahead of a
    // miss, so first is held by that hit when the victim is chosen and second must be taken. Every
    // line is dirty, so the victim shows as the one tile written back in the round. Over the rounds
    // each line of each slice is second once.
    task victim_order();
      logic [23:0] resident [4][32];
      int next_index;
      int first [4];
      int second [4];
      int order [4][$];
      int unsigned expected [$];
      bit found;
      report.phase = "victim order";
      for (int line = 0; line < 32; line++)
        for (int s = 0; s < 4; s++) begin
          resident[s][line] = slice_tile(s, 100 + line);
          sb.prepare(0, resident[s][line], KIND_MIXED);
          stim.push_lane(make_lane(1, resident[s][line], rng.below(16), rng.color4(), 4'hF));
        end
      wait_idle();
      next_index = 132;
      for (int round = 0; round < 8; round++) begin
        expected.delete();
        for (int s = 0; s < 4; s++) begin
          second[s] = (16 + 4 * round + s) % 32;
          first[s] = (round == 0) ? 24 : (second[s] + 1 + rng.below(31)) % 32;
          order[s].delete();
          order[s].push_back(first[s]);
          order[s].push_back(second[s]);
          for (int line = 0; line < 32; line++)
            if (line != first[s] && line != second[s])
              order[s].insert(rng.below(order[s].size() - 1) + 2, line);
          expected.push_back(sb.key_of(0, resident[s][second[s]]));
        end
        for (int k = 0; k < 32; k++)
          for (int s = 0; s < 4; s++)
            stim.push_lane(make_lane(1, resident[s][order[s][k]], rng.below(16), rng.color4(), 4'hF));
        for (int s = 0; s < 4; s++)
          stim.push_lane(make_lane(1, resident[s][first[s]], rng.below(16), rng.color4(), 4'hF));
        for (int s = 0; s < 4; s++) begin
          resident[s][second[s]] = slice_tile(s, next_index);
          sb.prepare(0, resident[s][second[s]], KIND_MIXED);
          stim.push_lane(make_lane(1, resident[s][second[s]], rng.below(16), rng.color4(), 4'hF));
        end
        next_index++;
        sb.written_back.delete();
        wait_idle();
        foreach (expected[i]) begin
          found = 1'b0;
          foreach (sb.written_back[j])
            if (sb.written_back[j] == expected[i])
              found = 1'b1;
          if (!found)
            report.fail($sformatf("victim choice: %s was the least recently used line that no quad held, but was not written back",
                                  sb.name_of(expected[i])));
        end
        if (sb.written_back.size() != expected.size())
          report.fail($sformatf("victim choice: %0d tiles written back for %0d misses", sb.written_back.size(),
                                expected.size()));
      end
    endtask

    // Dirty misses in every slice while write credits are withheld, an eviction missed again
    // before its write-back can leave, and metadata words that contend for one set
    task test_evict();
      int unsigned writes_before;
      watchdog_cycles = 60000;
      l2.latency = 8;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      write_state(2, state_additive(0), 32'h0);
      write_state(3, state_over(3), 32'h0);
      settle_states();

      victim_order();

      report.phase = "warm";
      for (int index = 0; index < 32; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(1, slice_tile(s, index), rng.below(16), rng.color4(), 4'hF));
        end
      wait_idle();

      report.phase = "dirty misses, writes held";
      l2.hold_writes = 1'b1;
      writes_before = l2.writes_total;
      for (int index = 32; index < 40; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(1, slice_tile(s, index), rng.below(16), rng.color4(), 4'hF));
        end
      cycles(400);
      if (l2.writes_total - writes_before > 16)
        report.fail("more write beats than write credits while credits were withheld");
      l2.hold_writes = 1'b0;
      wait_idle();

      // Touch the residents in a known order so that index 8 is each slice's oldest line
      report.phase = "evict then miss again";
      for (int index = 8; index < 40; index++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(make_lane(1, slice_tile(s, index), rng.below(16), rng.color4(), 4'hF));
      wait_idle();
      for (int s = 0; s < 4; s++)
        sb.plan(0, slice_tile(s, 40), KIND_RAW);
      l2.hold_writes = 1'b1;
      for (int s = 0; s < 4; s++) begin
        sb.prepare(0, slice_tile(s, 40), KIND_RAW);
        stim.push_lane(make_lane(1, slice_tile(s, 40), rng.below(16), rng.color4(), 4'hF));
      end
      for (int s = 0; s < 4; s++) begin
        stim.push_lane(make_lane(2, slice_tile(s, 8), 0, rng.color4() & {4{32'h1F1F_1F1F}}, 4'hF));
        stim.push_lane(make_lane(1, slice_tile(s, 8), 0, rng.color4(), 4'hF));
      end
      cycles(300);
      l2.hold_writes = 1'b0;
      wait_idle();

      report.phase = "evict then miss again, writes trickled";
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, 41 + round), KIND_MIXED);
          stim.push_lane(make_lane(1, slice_tile(s, 41 + round), rng.below(16), rng.color4(), 4'hF));
          stim.push_lane(make_lane(2, slice_tile(s, 9 + round), rng.below(16), rng.color4() & {4{32'h1F1F_1F1F}},
                              4'hF));
        end
        for (int k = 0; k < 20; k++) begin
          l2.hold_writes = (k % 2 == 0);
          cycles(15);
        end
        l2.hold_writes = 1'b0;
      end
      wait_idle();

      report.phase = "metadata set conflicts";
      for (int j = 0; j < 16; j++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, conflict_tile(j, s), KIND_MIXED);
          sb.prepare(3, conflict_tile(j, s), KIND_MIXED);
        end
      for (int n = 0; n < 480; n++) begin
        stim.push_lane(make_lane(rng.chance(50) ? 3 : 1, conflict_tile(rng.below(16), rng.below(4)), rng.below(16),
                            rng.color4(), 4'hF));
        if (n % 120 == 60)
          l2.hold_writes = 1'b1;
        if (n % 120 == 100)
          l2.hold_writes = 1'b0;
      end
      wait_drained();
      l2.hold_writes = 1'b0;
      finish_checks();
    endtask

    // One tile index on four surfaces at once, then evictions across them
    task test_surfaces();
      watchdog_cycles = 40000;
      l2.latency = 12;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(1), 32'h0);
      write_state(2, state_additive(2), 32'h0);
      write_state(3, blend_ctrl(4'd1, 4'd1, 3'd2, 4'd2, 4'd8, 3'd4, 4'hB, 2'd3), 32'h0);
      for (int i = 4; i < 8; i++)
        write_state(i, random_blend_state(i - 4), rng.next32());
      settle_states();

      report.phase = "same index";
      for (int index = 0; index < 20; index++)
        for (int s = 0; s < 4; s++)
          for (int surface = 0; surface < 4; surface++)
            sb.prepare(surface, slice_tile(s, index), KIND_MIXED);
      for (int round = 0; round < 2; round++)
        for (int index = 0; index < 20; index++)
          for (int s = 0; s < 4; s++) begin
            int pos;
            pos = rng.below(16);
            for (int state = 0; state < 4; state++)
              stim.push_lane(make_lane(state, slice_tile(s, index), pos, rng.color4(), 4'hF));
          end
      wait_drained();

      report.phase = "mixed surfaces";
      for (int n = 0; n < 400; n++)
        stim.push_lane(make_lane(rng.below(8), slice_tile(rng.below(4), rng.below(20)), rng.below(16),
                            rng.color4(), rng.chance(80) ? 4'hF : 4'(rng.next32())));
      finish_checks();
    endtask

    // quad_ready rises 22 cycles after rst_n rises alone, and two cycles sooner in test mode, where
    // the two synchronizer stages are passed by
    task ready_after_reset(longint release_cycle, int expected, string mode);
      while (vif.quad_ready !== 1'b1 && vif.cycle - release_cycle < 200)
        @(negedge vif.clk);
      if (vif.cycle - release_cycle != expected)
        report.fail($sformatf("quad_ready rose %0d cycles after rst_n %s, expected %0d", vif.cycle - release_cycle,
                              mode, expected));
    endtask

    // Core reset alone in mid-traffic, with quads, a control write and credits in its first cycles
    task test_core_reset();
      int unsigned writes_before;
      longint start;
      longint release_cycle;
      longint read_done_cycle;
      longint write_done_cycle;
      watchdog_cycles = 60000;
      l2.latency = 12;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      write_state(2, state_additive(1), 32'h0);
      write_state(3, random_blend_state(1), rng.next32());
      settle_states();

      report.phase = "before reset";
      push_random_quads(300, 24, 4);
      finish_checks();

      report.phase = "traffic at reset";
      writes_before = l2.writes_total;
      push_random_quads(800, 44, 4);
      start = vif.cycle;
      while (!(l2.writes_total - writes_before >= 24 && l2.outstanding > 0) && vif.cycle - start < 4000)
        @(negedge vif.clk);
      report.note($sformatf("core reset with %0d reads outstanding and %0d beats queued", l2.outstanding,
                     stim.queue.size()));
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      report.phase = "in core reset";
      read_done_cycle = -1;
      write_done_cycle = -1;
      fork
        begin
          cycles(10);
          axi_check(12'(ADDR_SURF_BASE + 8), sb.surf_base(1));
          read_done_cycle = vif.cycle;
        end
        begin
          cycles(12);
          axi_write(12'(ADDR_BLEND_CONST + 8 * 7), 32'hA5C3_0F96);
          write_done_cycle = vif.cycle;
        end
      join_none
      cycles(20);
      stim.flush_request = 1'b1;
      cycles(2);
      sb.core_reset_snapshot();
      push_random_quads(400, 60, 4);
      cycles(20);
      if (read_done_cycle < 0)
        report.fail("control read not answered during core reset");
      @(posedge vif.clk);
      #(drive_delay);
      vif.rst_n = 1'b1;
      release_cycle = vif.cycle;
      report.phase = "after core reset";
      axi_check(12'(ADDR_BLEND_CTRL + 8), state_over(0));
      while (write_done_cycle < 0 && vif.cycle - release_cycle < 2000)
        @(negedge vif.clk);
      if (write_done_cycle >= 0 && write_done_cycle <= release_cycle)
        report.fail("control write completed during core reset");
      check_all_registers();
      finish_checks();

      // At rest the block holds every read and write credit unspent. The L2 slice, reset with it,
      // then grants only three of each, and the first reads after the reset must keep to them.
      // The reset is taken in test mode, where the synchronizers pass rst_n straight through.
      report.phase = "core reset at rest, test mode";
      @(posedge vif.clk);
      #(drive_delay);
      vif.scan_mode = 1'b1;
      cycles(2);
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      l2.credit_limit = 3;
      cycles(12);
      sb.core_reset_snapshot();
      @(posedge vif.clk);
      #(drive_delay);
      vif.rst_n = 1'b1;
      release_cycle = vif.cycle;
      ready_after_reset(release_cycle, 20, "in test mode");
      cycles(8);
      @(posedge vif.clk);
      #(drive_delay);
      vif.scan_mode = 1'b0;
      report.phase = "after core reset at rest";
      push_random_quads(300, 60, 4);
      finish_checks();
    endtask

    // Control reset alone in mid-traffic: quads in flight may take the old or the default states
    task test_ctl_reset();
      longint release_cycle;
      bit     window_done;
      watchdog_cycles = 40000;
      l2.latency = 8;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_over(0), 32'h0);
      write_state(1, state_additive(0), 32'h0);
      write_state(2, blend_ctrl(4'd1, 4'd1, 3'd3, 4'd1, 4'd1, 3'd4, 4'h7, 2'd0), 32'h0);
      write_state(3, blend_ctrl(4'd12, 4'd4, 3'd2, 4'd1, 4'd1, 3'd0, 4'hF, 2'd0), 32'h6080_40FF);
      settle_states();

      report.phase = "warm";
      for (int index = 0; index < 16; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(0, slice_tile(s, index), 0, rng.color4(), 4'hF));
        end
      wait_idle();

      report.phase = "hits";
      stim.measure_start();
      for (int b = 0; b < 500; b++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(make_lane(rng.below(4), slice_tile(s, rng.below(16)), (b + s) % 16,
                              rng.color4() & {4{32'h3F3F_3F3F}}, 4'hF));
      while (stim.accept_quads < 400)
        @(negedge vif.clk);
      regs.open_reset_window();
      cycles(32);
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.ctl_rst_n = 1'b0;
      regs.reset();
      report.phase = "in control reset";
      cycles(16);
      ctl_sample_point();
      ctl_drive_point();
      vif.ctl_rst_n = 1'b1;
      release_cycle = vif.cycle;
      report.phase = "after control reset";
      window_done = 1'b0;
      fork
        begin
          while (vif.quad_ready !== 1'b0 && vif.cycle - release_cycle < 64)
            @(negedge vif.clk);
          if (vif.quad_ready !== 1'b0)
            report.fail("quad_ready not held low for the blend-state resend after the control reset");
          while (vif.quad_ready !== 1'b1 && vif.cycle - release_cycle < 2000)
            @(negedge vif.clk);
          regs.states_ambiguous = 1'b0;
          window_done = 1'b1;
        end
      join_none
      axi_check(12'(ADDR_BLEND_CTRL + 8), BLEND_CTRL_RESET);
      wait_drained();
      while (!window_done)
        @(negedge vif.clk);
      wait_idle();
      check_all_registers();

      report.phase = "after control reset, new states";
      program_layout();
      write_state(0, state_replace(1), 32'h0);
      write_state(1, state_over(0), 32'h0);
      write_state(2, random_blend_state(1), rng.next32());
      write_state(3, random_blend_state(0), rng.next32());
      settle_states();
      push_random_quads(300, 48, 4);
      finish_checks();
    endtask

    // Reserved metadata mode, and the encoder's choice on tiles of every structure
    task test_codec();
      kind_t kinds [12];
      watchdog_cycles = 40000;
      l2.latency = 4;
      l2.whole_read_credits = 1'b1;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_additive(0), 32'h0);
      write_state(2, state_over(0), 32'h0);
      write_state(3, blend_ctrl(4'd1, 4'd9, 3'd0, 4'd14, 4'd1, 3'd0, 4'hF, 2'd0), 32'h0);
      settle_states();

      report.phase = "reserved mode";
      for (int index = 0; index < 8; index++)
        for (int s = 0; s < 4; s++)
          sb.plan(0, slice_tile(s, index), (index % 2 == 0) ? KIND_RESERVED : KIND_MIXED);
      for (int index = 0; index < 8; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          for (int k = 0; k < 3; k++)
            stim.push_lane(make_lane(1 + rng.below(3), slice_tile(s, index), rng.below(16),
                                rng.color4() & {4{32'h7F7F_7F7F}}, 4'hF));
        end
      for (int k = 0; k < 24; k++)
        stim.push_lane(make_lane(1 + rng.below(3), slice_tile(2, 0), rng.below(16),
                            rng.color4() & {4{32'h0F0F_0F0F}}, 4'hF));
      wait_idle();

      report.phase = "encoder choice";
      kinds[0] = KIND_PLANE;
      kinds[1] = KIND_PLANE_AS_RAW;
      kinds[2] = KIND_FLAT;
      kinds[3] = KIND_DELTA;
      kinds[4] = KIND_DELTA_27;
      kinds[5] = KIND_DELTA_28;
      kinds[6] = KIND_DELTA_WIDE;
      kinds[7] = KIND_RAW;
      kinds[8] = KIND_RAW_ZERO_BYTE;
      kinds[9] = KIND_PLANE_ODD_COUNT;
      kinds[10] = KIND_ZERO;
      kinds[11] = KIND_DELTA;
      for (int index = 32; index < 56; index++)
        for (int s = 0; s < 4; s++)
          sb.plan(0, slice_tile(s, index), kinds[(index + s) % 12]);
      for (int index = 32; index < 56; index++)
        for (int s = 0; s < 4; s++) begin
          int pos;
          pos = rng.below(16);
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(0, slice_tile(s, index), pos, sb.preserve_color(0, slice_tile(s, index), pos), 4'hF));
        end
      finish_checks();
    endtask

    // BUSY WHILE QUADS FOLLOW EACH OTHER
    // Three hits to resident tiles, spaced so that each is taken while the one before it is still in
    // flight (a quad taken in cycle a reaches its slice no earlier than a + 3 and is written no
    // earlier than seven cycles later). The second goes alone to its slice, and the third is taken
    // nine cycles after it. BUSY must read 1 from the first read that shows them until all three are
    // done, so a read of 0 between two reads of 1 fails. The start is swept over 16 cycles against a
    // stream of STATUS reads, so that some read samples every cycle of the second quad's passage.
    task busy_handover();
      logic [31:0] status;
      bit saved_jitter;
      int seen_busy;
      int fell;
      report.phase = "busy handover";
      saved_jitter = axi_jitter;
      axi_jitter = 1'b0;
      for (int s = 0; s < 4; s++) begin
        stim.push_lane(make_lane(0, slice_tile(s, 0), 0, rng.color4(), 4'hF));
        stim.push_lane(make_lane(0, slice_tile((s + 1) % 4, 0), 0, rng.color4(), 4'hF));
        wait_idle();
        for (int offset = 0; offset < 16; offset++) begin
          seen_busy = 0;
          fell = 0;
          fork
            begin
              for (int k = 0; k < 10; k++) begin
                read_status(status);
                if (status[STATUS_BUSY] === 1'b1) begin
                  if (fell != 0)
                    report.fail($sformatf("BUSY read 0 between two reads of 1 with quads to slice %0d in flight throughout",
                                          s));
                  seen_busy++;
                end else if (seen_busy > 0) begin
                  fell++;
                end
              end
            end
            begin
              cycles(offset);
              stim.push_lane(make_lane(0, slice_tile((s + 1) % 4, 0), rng.below(16), rng.color4(), 4'hF));
              stim.push_pending();
              stim.push_idle(3);
              stim.push_lane(make_lane(0, slice_tile(s, 0), 5, rng.color4(), 4'hF));
              stim.push_pending();
              stim.push_idle(8);
              stim.push_lane(make_lane(0, slice_tile(s, 0), 10, rng.color4(), 4'hF));
              stim.push_pending();
            end
          join
          if (seen_busy == 0)
            report.fail($sformatf("BUSY never read 1 around three quads to slice %0d", s));
        end
      end
      axi_jitter = saved_jitter;
    endtask

    // Register map, strobes, unmapped addresses, flush, counters and a sweep of blend arithmetic
    task test_regs();
      logic [31:0] status;
      logic [31:0] value;
      int busy_seen;
      int flushing_seen;
      logic [11:0] unmapped [8];
      watchdog_cycles = 60000;
      l2.latency = 6;
      axi_jitter = 1'b1;
      start_run();

      report.phase = "defaults";
      check_all_registers();
      for (int a = 'h64; a <= 'h74; a += 4)
        axi_check(12'(a), 32'h0);
      unmapped[0] = 12'h078;
      unmapped[1] = 12'h07C;
      unmapped[2] = 12'h080;
      unmapped[3] = 12'h0FC;
      unmapped[4] = 12'h100;
      unmapped[5] = 12'h400;
      unmapped[6] = 12'h7FC;
      unmapped[7] = 12'hFFC;
      foreach (unmapped[i])
        axi_check(unmapped[i], 32'h0);

      report.phase = "read and write";
      for (int round = 0; round < 3; round++) begin
        for (int a = 0; a < 'h60; a += 4)
          axi_write(12'(a), rng.next32(), (round == 0) ? 4'hF : 4'(rng.next32()));
        check_all_registers();
      end
      axi_write(12'h053, 32'h1234_5678);
      axi_check(12'h051, 32'h1234_5600);
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], rng.next32());
        axi_check(unmapped[i], 32'h0);
      end
      axi_write(ADDR_QUAD_COUNT, 32'hFFFF_FFFF);
      axi_write(ADDR_STATUS, 32'hFFFF_FFFD);
      axi_check(ADDR_QUAD_COUNT, 32'h0);
      axi_check(ADDR_STATUS, 32'h0);
      fork
        axi_write(12'(ADDR_BLEND_CONST + 24), 32'hC0FF_EE11);
        axi_check(12'(ADDR_SURF_BASE + 8), regs.surf_base[1]);
      join
      axi_check(12'(ADDR_BLEND_CONST + 24), 32'hC0FF_EE11);

      report.phase = "flush at rest";
      flush();

      report.phase = "blend sweep";
      program_layout();
      for (int surface = 0; surface < 4; surface++)
        for (int index = 0; index < 8; index++)
          for (int s = 0; s < 4; s++)
            sb.prepare(surface, slice_tile(s, index), KIND_MIXED);
      busy_seen = 0;
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 8; i++) begin
          int n;
          n = 8 * round + i;
          value = blend_ctrl(4'(n), 4'(3 * n + 1), 3'(round + i), 4'(n + 7), 4'(5 * round + i), 3'(3 * round + i),
                             (n == 13) ? 4'h0 : ((n % 3 == 0) ? 4'(rng.next32()) : 4'hF), 2'(i % 4));
          write_state(i, value, rng.next32());
        end
        settle_states();
        for (int k = 0; k < 96; k++) begin
          int state;
          state = rng.below(8);
          stim.push_lane(make_lane(state, slice_tile(rng.below(4), rng.below(8)), rng.below(16),
                              rng.color4(), rng.chance(70) ? 4'hF : 4'(rng.next32())));
        end
        stim.push_pending();
        for (int k = 0; k < 3; k++) begin
          read_status(status);
          if (status[STATUS_BUSY] === 1'b1)
            busy_seen++;
        end
        wait_idle();
      end
      if (busy_seen == 0)
        report.fail("BUSY never read as 1 while quads were in flight");

      busy_handover();

      report.phase = "flush in traffic";
      flushing_seen = 0;
      push_random_quads(300, 8, 8);
      cycles(40);
      axi_write(ADDR_CONTROL, 32'h1);
      status = '0;
      while (status[STATUS_FLUSH_DONE] !== 1'b1) begin
        read_status(status);
        if (status[STATUS_FLUSHING] === 1'b1)
          flushing_seen++;
        if (status[STATUS_BUSY] === 1'b1)
          busy_seen++;
      end
      axi_write(ADDR_STATUS, 32'h2);
      report.note($sformatf("FLUSHING read as 1 %0d times", flushing_seen));
      wait_idle();

      report.phase = "counters";
      check_counters();
      axi_write(ADDR_CONTROL, 32'h3, 4'b1110);
      cycles(8);
      check_counters();
      axi_check(ADDR_STATUS, 32'h0);
      axi_write(ADDR_CONTROL, 32'h2);
      sb.clear_event_counts();
      cycles(8);
      check_counters();
      push_random_quads(200, 12, 8);
      finish_checks();
    endtask

    // Random traffic: states, coverage, sparse beats, same-pixel runs, stalls and a flush in traffic
    task test_random();
      int pool;
      bit holding_done;
      watchdog_cycles = 80000;
      l2.latency = 1 + rng.below(40);
      l2.whole_read_credits = rng.chance(50);
      axi_jitter = rng.chance(50);
      start_run();
      report.phase = "setup";
      report.note($sformatf("L2 latency %0d, whole-read fill credits %0d", l2.latency, l2.whole_read_credits));
      program_layout();
      pool = 36 + rng.below(24);

      for (int epoch = 0; epoch < 3; epoch++) begin
        report.phase = $sformatf("epoch %0d", epoch);
        for (int i = 0; i < 8; i++) begin
          case (rng.below(4))
            0:       write_state(i, state_replace(rng.below(4)), 32'h0);
            1:       write_state(i, state_over(rng.below(4)), 32'h0);
            default: write_state(i, random_blend_state(rng.below(4)), rng.next32());
          endcase
        end
        settle_states();
        holding_done = 1'b0;
        fork
          begin
            while (!holding_done) begin
              cycles(50 + rng.below(250));
              l2.hold_writes = 1'b1;
              cycles(20 + rng.below(150));
              l2.hold_writes = 1'b0;
            end
          end
        join_none
        for (int n = 0; n < 160; n++) begin
          lane_t lanes [$];
          int state;
          int surface;
          logic [23:0] tile;
          int pos;
          int count;
          state = rng.below(8);
          surface = int'(regs.blend_ctrl[state][29:28]);
          tile = slice_tile(rng.below(4), rng.below(pool));
          if (rng.chance(10))
            tile = tile + 24'h48_0000;
          if (rng.chance(5))
            sb.plan(surface, tile, KIND_RESERVED);
          sb.prepare(surface, tile, KIND_MIXED);
          pos = rng.below(16);
          count = 1 + rng.below(4);
          for (int k = 0; k < count; k++) begin
            lanes.push_back(make_lane(rng.chance(70) ? state : rng.below(8), tile,
                                      rng.chance(50) ? pos : rng.below(16), rng.color4(),
                                      rng.chance(80) ? 4'hF : 4'(rng.next32())));
            // a lane with another state may name another surface
            sb.prepare(int'(regs.blend_ctrl[lanes[k].state][29:28]), tile, KIND_MIXED);
          end
          stim.push_sparse(lanes);
          if (rng.chance(10))
            stim.push_idle(rng.below(6));
        end
        if (epoch == 1) begin
          cycles(100);
          flush();
        end
        wait_drained();
        holding_done = 1'b1;
        wait_idle();
        l2.hold_writes = 1'b0;
      end
      finish_checks();
    endtask

    task run(string test_name);
      case (test_name)
        "workload":   test_workload();
        "miss_storm": test_miss_storm();
        "fills":      test_fills();
        "evict":      test_evict();
        "surfaces":   test_surfaces();
        "core_reset": test_core_reset();
        "ctl_reset":  test_ctl_reset();
        "codec":      test_codec();
        "regs":       test_regs();
        "random":     test_random();
        default:      report.fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
