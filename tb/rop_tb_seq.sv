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
      write_jitter = rng.split();
      read_jitter = rng.split();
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

    // Position, color and coverage are drawn in this order, and full_percent of the quads cover all pixels
    function lane_t random_lane(int state, logic [23:0] tile, logic [31:0] color_mask = 32'hFFFF_FFFF,
                                int full_percent = 100);
      int pos;
      logic [127:0] color;
      logic [3:0] coverage;
      pos = rng.below(16);
      color = rng.color4() & {4{color_mask}};
      coverage = 4'hF;
      if (full_percent < 100)
        if (!rng.chance(full_percent))
          coverage = 4'(rng.next32());
      return make_lane(state, tile, pos, color, coverage);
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
    rop_tb_random write_jitter;         // a write and a read can run side by side
    rop_tb_random read_jitter;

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
      bit ready;
      int address_delay;
      int data_delay;
      int waited;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      address_delay = 0;
      data_delay = 0;
      if (axi_jitter) begin
        address_delay = write_jitter.below(3);
        data_delay = write_jitter.below(3);
      end
      waited = 0;
      ctl_sample_point();
      ctl_drive_point();
      while (!response_done) begin
        vif.ctl_awvalid = !address_done && waited >= address_delay;
        vif.ctl_awaddr = address;
        vif.ctl_wvalid = !data_done && waited >= data_delay;
        vif.ctl_wdata = data;
        vif.ctl_wstrb = strobe;
        ready = address_done && data_done;
        if (ready && axi_jitter)
          ready = write_jitter.chance(70);
        vif.ctl_bready = ready;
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

    // steady reads take the data in the first cycle that it is offered, whatever axi_jitter says
    task axi_read(logic [11:0] address, output logic [31:0] data, input bit steady = 1'b0);
      bit address_done;
      bit data_done;
      bit ready;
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
        ready = address_done;
        if (ready && axi_jitter && !steady)
          ready = read_jitter.chance(70);
        vif.ctl_rready = ready;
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

    task read_status(output logic [31:0] status, input bit steady = 1'b0);
      axi_read(ADDR_STATUS, status, steady);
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
      axi_write(ADDR_CONTROL, 32'h1);
      wait_flush_done();
    endtask

    task wait_flush_done();
      logic [31:0] status;
      longint start;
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
      int slice;
      logic [23:0] tile;
      for (int n = 0; n < count; n++) begin
        state = rng.below(states);
        surface = regs.surface_of(state);
        slice = rng.below(4);
        tile = slice_tile(slice, rng.below(pool));
        sb.prepare(surface, tile, KIND_MIXED);
        if (sb.tainted.exists(sb.key_of(surface, tile)))
          continue;
        stim.push_lane(random_lane(state, tile, 32'hFFFF_FFFF, 85));
      end
      stim.push_pending();
    endfunction

    // TESTS
    localparam int HIT_BEATS = 1024;

    // Sustained hits over all four slices, then misses of incompressible tiles with dirty victims
    // MISS WINDOW
    // Misses of incompressible tiles with dirty victims, miss_tiles per slice from tile index base, at
    // the given L2 latency. Returns the bytes per clock at the north port, both directions together,
    // from the window's first beat to its last.
    task miss_window(int latency, int base, int miss_tiles, output real l2_rate);
      longint miss_cycles;
      int     writes_before;
      report.phase = $sformatf("misses at L2 latency %0d", latency);
      l2.latency = latency;
      for (int index = base; index < base + miss_tiles; index++)
        for (int s = 0; s < 4; s++)
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
      writes_before = sb.tile_writes;
      l2.clear_counts();
      sb.after_metadata = 1'b0;
      sb.idle_after_metadata = 0;
      l2.measure = 1'b1;
      for (int index = base; index < base + miss_tiles; index++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(random_lane(1, slice_tile(s, index)));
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
      report.note($sformatf("%0.2f bytes per clock: %0d bytes in and %0d bytes out in %0d cycles", l2_rate,
                            l2.fill_bytes, l2.write_bytes, miss_cycles));
      report.note($sformatf("%s, and %0d fill idle cycles follow a metadata sector before the next tile", l2.stall_report(),
                            sb.idle_after_metadata));
      if (sb.tile_writes - writes_before < 4 * miss_tiles)
        report.fail($sformatf("%0d tiles written back in the miss window, expected a dirty victim for each of %0d misses",
                              sb.tile_writes - writes_before, 4 * miss_tiles));
      cycles(260);
    endtask

    // Sustained hits over all four slices, then a miss window at each L2 latency that the
    // specification allows, from 8 cycles to its longest, and the lowest rate is the figure. The
    // first window runs at 24 cycles straight after the hits, and the eviction rate follows it.
    task test_workload();
      longint hit_cycles;
      real    hit_rate;
      real    l2_rate;
      real    lowest_rate;
      int     lowest_latency;
      longint hit_start_ns;
      longint hit_end_ns;
      longint miss_start_ns;
      int     miss_tiles;
      int     latencies [$];
      int     latency;
      int     base;
      string  rates;
      miss_tiles = 64;
      watchdog_cycles = 60000;
      latencies = '{24, 8, 16, 29};
      if ($value$plusargs("l2_latency=%d", latency)) begin
        latencies = '{latency};
        report.note($sformatf("L2 latency %0d alone", latency));
      end
      l2.latency = 24;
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

      if ($value$plusargs("miss_tiles=%d", miss_tiles))
        report.note($sformatf("%0d miss tiles per slice", miss_tiles));
      miss_start_ns = longint'($realtime);
      lowest_rate = 0.0;
      lowest_latency = 0;
      rates = "";
      foreach (latencies[i]) begin
        // the eviction rate is measured from the state that the first window leaves
        base = (i == 0) ? 32 : 300 + (i - 1) * miss_tiles;
        miss_window(latencies[i], base, miss_tiles, l2_rate);
        rates = {rates, $sformatf(" %0d: %0.2f", latencies[i], l2_rate)};
        if (i == 0 || l2_rate < lowest_rate) begin
          lowest_rate = l2_rate;
          lowest_latency = latencies[i];
        end
        if (i == 0)
          evict_rate(200);
      end
      report.note($sformatf("L2 bytes per clock by L2 latency:%s", rates));
      finish_checks();
      $display("FIGURE blend_lanes %0d", BLEND_LANES);
      $display("FIGURE hit_pixels_per_clock %0.3f", hit_rate);
      $display("FIGURE l2_bytes_per_clock %0.2f", lowest_rate);
      $display("FIGURE l2_lowest_at_latency %0d", lowest_latency);
      $display("FIGURE hit_start_ns %0d", hit_start_ns);
      $display("FIGURE hit_end_ns %0d", hit_end_ns);
      $display("FIGURE miss_start_ns %0d", miss_start_ns);
    endtask

    // Misses with every line dirty, then back-to-back misses to new tiles of one slice; no accepted
    // quad may be lost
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

      // the storms below start from clean lines
      dirty_storm(400);
      flush();
      l2.latency = 48;

      // additive sources are small, so that every quad shows in the sum
      report.phase = "storm slice 0";
      for (int index = 0; index < 160; index++) begin
        sb.prepare(0, slice_tile(0, index), KIND_MIXED);
        stim.push_lane(random_lane(1, slice_tile(0, index), 32'h1F1F_1F1F));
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
        stim.push_lane(random_lane(1, slice_tile(3, index), 32'h1F1F_1F1F));
      wait_idle();
      l2.hold_writes = 1'b1;
      for (int index = 32; index < 96; index++)
        stim.push_lane(random_lane(1, slice_tile(3, index), 32'h1F1F_1F1F));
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
            stim.push_lane(random_lane(state, slice_tile(s, index)));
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
      int hit_index;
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
          stim.push_lane(random_lane(1, slice_tile(slice, 100 + 24 * burst + j)));
          for (int k = 0; k < 3; k++) begin
            hit_index = 12 + rng.below(16);
            stim.push_lane(random_lane(1, slice_tile((slice + k) % 4, hit_index)));
          end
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
      fill_collide(500);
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
          stim.push_lane(random_lane(1, resident[s][line]));
        end
      wait_idle();
      next_index = 132;
      for (int round = 0; round < 8; round++) begin
        expected.delete();
        for (int s = 0; s < 4; s++) begin
          second[s] = (16 + 4 * round + s) % 32;
          first[s] = 24;
          if (round != 0)
            first[s] = (second[s] + 1 + rng.below(31)) % 32;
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
            stim.push_lane(random_lane(1, resident[s][order[s][k]]));
        for (int s = 0; s < 4; s++)
          stim.push_lane(random_lane(1, resident[s][first[s]]));
        for (int s = 0; s < 4; s++) begin
          resident[s][second[s]] = slice_tile(s, next_index);
          sb.prepare(0, resident[s][second[s]], KIND_MIXED);
          stim.push_lane(random_lane(1, resident[s][second[s]]));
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
      int state;
      int conflict;
      int slice;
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
          stim.push_lane(random_lane(1, slice_tile(s, index)));
        end
      wait_idle();

      report.phase = "dirty misses, writes held";
      l2.hold_writes = 1'b1;
      writes_before = l2.writes_total;
      for (int index = 32; index < 40; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(random_lane(1, slice_tile(s, index)));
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
          stim.push_lane(random_lane(1, slice_tile(s, index)));
      wait_idle();
      for (int s = 0; s < 4; s++)
        sb.plan(0, slice_tile(s, 40), KIND_RAW);
      l2.hold_writes = 1'b1;
      for (int s = 0; s < 4; s++) begin
        sb.prepare(0, slice_tile(s, 40), KIND_RAW);
        stim.push_lane(random_lane(1, slice_tile(s, 40)));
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
          stim.push_lane(random_lane(1, slice_tile(s, 41 + round)));
          stim.push_lane(random_lane(2, slice_tile(s, 9 + round), 32'h1F1F_1F1F));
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
        state = rng.chance(50) ? 3 : 1;
        conflict = rng.below(16);
        slice = rng.below(4);
        stim.push_lane(random_lane(state, conflict_tile(conflict, slice)));
        if (n % 120 == 60)
          l2.hold_writes = 1'b1;
        if (n % 120 == 100)
          l2.hold_writes = 1'b0;
      end
      wait_drained();
      l2.hold_writes = 1'b0;
      evict_overtake(200);
      finish_checks();
    endtask

    // One tile index on four surfaces at once, then evictions across them
    task test_surfaces();
      logic [31:0] ctrl;
      int state;
      int slice;
      int index;
      watchdog_cycles = 40000;
      l2.latency = 12;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(1), 32'h0);
      write_state(2, state_additive(2), 32'h0);
      write_state(3, blend_ctrl(4'd1, 4'd1, 3'd2, 4'd2, 4'd8, 3'd4, 4'hB, 2'd3), 32'h0);
      for (int i = 4; i < 8; i++) begin
        ctrl = random_blend_state(i - 4);
        write_state(i, ctrl, rng.next32());
      end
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
      for (int n = 0; n < 400; n++) begin
        state = rng.below(8);
        slice = rng.below(4);
        index = rng.below(20);
        stim.push_lane(random_lane(state, slice_tile(slice, index), 32'hFFFF_FFFF, 80));
      end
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
      logic [31:0] ctrl;
      watchdog_cycles = 60000;
      l2.latency = 12;
      if ($value$plusargs("l2_release=%d", l2.release_cycles))
        report.note($sformatf("L2 credits from %0d cycles after rst_n rises", l2.release_cycles));
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      write_state(2, state_additive(1), 32'h0);
      ctrl = random_blend_state(1);
      write_state(3, ctrl, rng.next32());
      settle_states();

      l2_start();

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
      longint      release_cycle;
      bit          window_done;
      int          state;
      int          index;
      logic [31:0] ctrl;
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
        for (int s = 0; s < 4; s++) begin
          state = rng.below(4);
          index = rng.below(16);
          stim.push_lane(make_lane(state, slice_tile(s, index), (b + s) % 16, rng.color4() & {4{32'h3F3F_3F3F}},
                                   4'hF));
        end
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
      ctrl = random_blend_state(1);
      write_state(2, ctrl, rng.next32());
      ctrl = random_blend_state(0);
      write_state(3, ctrl, rng.next32());
      settle_states();
      push_random_quads(300, 48, 4);
      state_change(100);
      finish_checks();
    endtask

    // Reserved metadata mode, and the encoder's choice on tiles of every structure
    task test_codec();
      kind_t kinds [12];
      int    state;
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
          for (int k = 0; k < 3; k++) begin
            state = 1 + rng.below(3);
            stim.push_lane(random_lane(state, slice_tile(s, index), 32'h7F7F_7F7F));
          end
        end
      for (int k = 0; k < 24; k++) begin
        state = 1 + rng.below(3);
        stim.push_lane(random_lane(state, slice_tile(2, 0), 32'h0F0F_0F0F));
      end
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
      int seen_busy;
      int fell;
      report.phase = "busy handover";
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
                read_status(status, 1'b1);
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
              stim.push_lane(random_lane(0, slice_tile((s + 1) % 4, 0)));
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
    endtask

    // Register map, strobes, unmapped addresses, flush, counters and a sweep of blend arithmetic
    task test_regs();
      logic [31:0] status;
      logic [31:0] value;
      logic [3:0] strobe;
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
        for (int a = 0; a < 'h60; a += 4) begin
          value = rng.next32();
          strobe = 4'hF;
          if (round != 0)
            strobe = 4'(rng.next32());
          axi_write(12'(a), value, strobe);
        end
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
          logic [3:0] mask;
          n = 8 * round + i;
          mask = 4'hF;
          if (n == 13)
            mask = 4'h0;
          else if (n % 3 == 0)
            mask = 4'(rng.next32());
          value = blend_ctrl(4'(n), 4'(3 * n + 1), 3'(round + i), 4'(n + 7), 4'(5 * round + i), 3'(3 * round + i),
                             mask, 2'(i % 4));
          write_state(i, value, rng.next32());
        end
        settle_states();
        for (int k = 0; k < 96; k++) begin
          int state;
          int slice;
          int index;
          state = rng.below(8);
          slice = rng.below(4);
          index = rng.below(8);
          stim.push_lane(random_lane(state, slice_tile(slice, index), 32'hFFFF_FFFF, 70));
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

    // Write credits withheld for random spans until hold_epoch moves on. The thread ends in the
    // cycle that it sees the change, so that the next epoch's thread never runs beside it.
    // The epoch is only ever incremented: Verilator 5.046 can drop a plain store to a flag that a
    // later store overwrites when a loop with task calls lies between them.
    int hold_epoch = 0;

    task hold_writes_at_random(rop_tb_random generator, int epoch);
      int remaining;
      while (hold_epoch == epoch) begin
        remaining = 50 + generator.below(250);
        while (remaining > 0 && hold_epoch == epoch) begin
          @(negedge vif.clk);
          remaining--;
        end
        if (hold_epoch != epoch)
          break;
        l2.hold_writes = 1'b1;
        remaining = 20 + generator.below(150);
        while (remaining > 0 && hold_epoch == epoch) begin
          @(negedge vif.clk);
          remaining--;
        end
        l2.hold_writes = 1'b0;
      end
    endtask

    // Random traffic: states, coverage, sparse beats, same-pixel runs, stalls and a flush in traffic
    task test_random();
      int           pool;
      logic [31:0]  ctrl;
      int           lane_state;
      int           lane_pos;
      logic [127:0] color;
      logic [3:0]   coverage;
      int           slice;
      int           state_surface;
      rop_tb_random hold_rng;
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
            default: begin
              state_surface = rng.below(4);
              ctrl = random_blend_state(state_surface);
              write_state(i, ctrl, rng.next32());
            end
          endcase
        end
        settle_states();
        hold_rng = rng.split();
        fork
          hold_writes_at_random(hold_rng, hold_epoch);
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
          slice = rng.below(4);
          tile = slice_tile(slice, rng.below(pool));
          if (rng.chance(10))
            tile = tile + 24'h48_0000;
          if (rng.chance(5))
            sb.plan(surface, tile, KIND_RESERVED);
          sb.prepare(surface, tile, KIND_MIXED);
          pos = rng.below(16);
          count = 1 + rng.below(4);
          for (int k = 0; k < count; k++) begin
            lane_state = state;
            if (!rng.chance(70))
              lane_state = rng.below(8);
            lane_pos = pos;
            if (!rng.chance(50))
              lane_pos = rng.below(16);
            color = rng.color4();
            coverage = 4'hF;
            if (!rng.chance(80))
              coverage = 4'(rng.next32());
            lanes.push_back(make_lane(lane_state, tile, lane_pos, color, coverage));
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
        hold_epoch++;
        wait_idle();
      end
      finish_checks();
    endtask

    // METADATA CACHE UNDER WRITE TRAFFIC
    // Metadata sectors are first read one at a time, so that each is probed and installed in full.
    // The sectors of surface 0's tile indices 0 to 63 fill sets 0 to 63. Slice 0's tile B lies
    // 1,024 tiles further on, so its sector's words fill sets 72 to 79 with a tag of their own.
    // No word is ever evicted.
    localparam logic [23:0] PROBE_TILE_A = 24'd0;
    localparam logic [23:0] PROBE_TILE_B = 24'd1312;

    task warm_sectors();
      report.phase = "metadata warm";
      for (int sector = 0; sector < 8; sector++) begin
        for (int index = 8 * sector; index < 8 * sector + 8; index++)
          for (int s = 1; s < 4; s++) begin
            sb.prepare(0, slice_tile(s, index), KIND_MIXED);
            stim.push_lane(random_lane(0, slice_tile(s, index)));
          end
        if (sector == 0) begin
          sb.prepare(0, PROBE_TILE_A, KIND_MIXED);
          stim.push_lane(random_lane(0, PROBE_TILE_A));
        end
        wait_idle();
      end
      sb.prepare(0, PROBE_TILE_B, KIND_MIXED);
      stim.push_lane(random_lane(0, PROBE_TILE_B));
      wait_idle();
    endtask

    // PROBES BESIDE UPDATES
    // Slice 0 hits tiles A and B in turn, so that each of its quads names a hint and a probe
    // follows nearly every cycle. Slices 1 to 3 miss on indices 0 to 31 again, and their dirty
    // victims, indices 32 to 63, bring metadata updates. Every word is cached, so every probe,
    // lookup and update hits, and no metadata sector may be read.
    task probes_beside_updates();
      int  meta_reads;
      int  writes_before;
      bit  watching;
      report.phase = "probes beside updates";
      meta_reads = 0;
      writes_before = sb.tile_writes;
      watching = 1'b1;
      fork
        while (watching) begin
          @(negedge vif.clk);
          if (vif.l2_rd_valid === 1'b1 && sb.meta_owner.exists(vif.l2_rd_addr[31:5])) begin
            meta_reads++;
            if (meta_reads <= 3)
              report.fail($sformatf("metadata sector %h read again, though all its words are cached", vif.l2_rd_addr));
          end
        end
      join_none
      for (int index = 0; index < 32; index++) begin
        for (int s = 1; s < 4; s++)
          stim.push_lane(random_lane(0, slice_tile(s, index), 32'hFFFF_FFFF, 85));
        stim.push_pending();
        for (int k = 0; k < 12; k++)
          stim.push_lane(random_lane(0, k % 2 == 0 ? PROBE_TILE_A : PROBE_TILE_B, 32'hFFFF_FFFF, 85));
      end
      wait_idle();
      watching = 1'b0;
      report.note($sformatf("%0d tiles written back beside the probes, %0d metadata reads", sb.tile_writes - writes_before,
                            meta_reads));
      if (sb.tile_writes - writes_before < 64)
        report.fail("fewer than 64 dirty victims written back beside the probes, so few updates met them");
    endtask

    // METADATA WRITE-BACKS HELD
    // A flush with every metadata word dirty. Once the first metadata write-back has been sent,
    // write credits are withheld and then granted one every 12 cycles, so that both write-back
    // entries wait most of the time, in either order. Each word must reach its own sector.
    task held_write_backs();
      int  meta_writes;
      int  trickled;
      bit  watching;
      report.phase = "metadata write-backs held";
      meta_writes = 0;
      trickled = 0;
      watching = 1'b1;
      axi_write(ADDR_CONTROL, 32'h1);
      fork
        begin
          while (watching && meta_writes == 0) begin
            @(negedge vif.clk);
            if (vif.l2_wr_valid === 1'b1 && sb.meta_owner.exists(vif.l2_wr_addr[31:5]))
              meta_writes++;
          end
          l2.hold_writes = 1'b1;
          while (watching) begin
            repeat (12)
              @(negedge vif.clk);
            if (!watching)
              break;
            l2.release_writes++;
            trickled++;
          end
        end
      join_none
      wait_flush_done();
      watching = 1'b0;
      l2.hold_writes = 1'b0;
      l2.release_writes = 0;
      report.note($sformatf("%0d write credits granted one at a time during the metadata flush", trickled));
      if (trickled < 32)
        report.fail("the metadata flush ended before the write credits ran short, so the case was not reached");
      sb.check_memory();
    endtask

    task test_metadata();
      watchdog_cycles = 40000;
      l2.latency = 8;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      settle_states();
      warm_sectors();
      probes_beside_updates();
      held_write_backs();
      finish_checks();
    endtask

    // FILL ROWS AGAINST STEADY HITS
    // Hits stream to every slice while fills arrive at the earliest beat the L2 rules allow, to one
    // slice at a time and then to all four. A quad write that a fill row displaces on a bank's write
    // port shows in the memory image at the final flush.
    task push_hits_around(int slice, logic [23:0] miss_tile, int base);
      int index;
      stim.push_lane(random_lane(1, miss_tile));
      for (int k = 1; k < 4; k++) begin
        index = base + rng.below(16);
        stim.push_lane(random_lane(1, slice_tile((slice + k) % 4, index)));
      end
      for (int k = 0; k < 4; k++) begin
        index = base + rng.below(16);
        stim.push_lane(random_lane(1, slice_tile(k, index)));
      end
    endtask

    task fill_collide(int base);
      int order [4];
      report.phase = "fill collide setup";
      wait_idle();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      settle_states();
      l2.latency = 1;

      report.phase = "fill collide warm";
      for (int index = base; index < base + 16; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_MIXED);
          stim.push_lane(make_lane(0, slice_tile(s, index), 0, rng.color4(), 4'hF));
        end
      wait_idle();

      // slice 3 is nearest the decoder and slice 0 farthest, so their holds differ most
      order[0] = 3;
      order[1] = 0;
      order[2] = 2;
      order[3] = 1;
      for (int burst = 0; burst < 4; burst++) begin
        report.phase = $sformatf("fills to slice %0d in hits", order[burst]);
        for (int j = 0; j < 12; j++) begin
          sb.prepare(0, slice_tile(order[burst], base + 40 + 12 * burst + j), KIND_MIXED);
          push_hits_around(order[burst], slice_tile(order[burst], base + 40 + 12 * burst + j), base);
        end
        wait_drained();
      end

      report.phase = "fills to every slice in hits";
      for (int j = 0; j < 24; j++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(order[s], base + 100 + j), KIND_RAW);
          push_hits_around(order[s], slice_tile(order[s], base + 100 + j), base);
        end
      wait_idle();
    endtask

    // EVICTION OVERTAKEN BY A FILL OF THE SAME TILE
    // Every line is dirty and tile index base is each slice's least recently used. Write credits are
    // withheld and slices 0, 2 and 3 evict until the encoder stalls. A miss in slice 1 then takes W
    // (index base) as its victim, whose eviction cannot leave, and the next quad goes to W itself and
    // misses. W must not be read from the L2 slice before its write-back has ended, and the memory
    // must end as the reference blends it.
    task evict_overtake(int base);
      logic [31:0] w_address;
      longint      w_read = -1;
      longint      w_written = -1;
      longint      release_cycle;
      bit          watching;
      int          writes_before;
      report.phase = "overtake setup";
      wait_idle();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_additive(0), 32'h0);
      settle_states();
      l2.latency = 8;

      report.phase = "overtake warm";
      for (int index = base; index < base + 32; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
          stim.push_lane(random_lane(0, slice_tile(s, index)));
        end
      wait_idle();

      // hits in index order leave index base the oldest line of each slice, whatever the misses did
      for (int index = base; index < base + 32; index++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(random_lane(0, slice_tile(s, index)));
      wait_idle();
      for (int s = 0; s < 4; s++)
        for (int index = base + 32; index < base + 48; index++)
          sb.prepare(0, slice_tile(s, index), KIND_RAW);

      w_address = sb.key_tile_address(sb.key_of(0, slice_tile(1, base)));
      watching = 1'b1;
      fork
        begin
          while (watching) begin
            @(negedge vif.clk);
            if (vif.l2_rd_valid === 1'b1 && vif.l2_rd_addr == w_address && w_read < 0)
              w_read = vif.cycle;
            if (vif.l2_wr_valid === 1'b1 && vif.l2_wr_addr[31:8] == w_address[31:8] && vif.l2_wr_last === 1'b1
                && w_written < 0)
              w_written = vif.cycle;
          end
        end
      join_none

      report.phase = "encoder stalled";
      l2.hold_writes = 1'b1;
      writes_before = l2.writes_total;
      for (int index = base + 32; index < base + 36; index++) begin
        stim.push_lane(random_lane(1, slice_tile(0, index), 32'h1F1F_1F1F));
        stim.push_lane(random_lane(1, slice_tile(2, index), 32'h1F1F_1F1F));
        stim.push_lane(random_lane(1, slice_tile(3, index), 32'h1F1F_1F1F));
      end
      wait_drained();
      cycles(200);
      report.note($sformatf("%0d write beats sent before the encoder stalled", l2.writes_total - writes_before));

      report.phase = "miss to W behind its own eviction";
      stim.push_lane(make_lane(1, slice_tile(1, base + 40), 3, rng.color4() & {4{32'h1F1F_1F1F}}, 4'hF));
      stim.push_lane(make_lane(1, slice_tile(1, base), 5, rng.color4() & {4{32'h1F1F_1F1F}}, 4'hF));
      stim.push_pending();
      wait_drained();
      cycles(300);
      if (w_read >= 0)
        report.fail($sformatf("W read from the L2 slice in cycle %0d while its eviction waits", w_read));
      release_cycle = vif.cycle;
      l2.hold_writes = 1'b0;
      wait_idle();
      watching = 1'b0;
      report.note($sformatf("write credits released in cycle %0d, W's write-back ended in cycle %0d and its read was sent in cycle %0d",
                            release_cycle, w_written, w_read));
      if (w_written < release_cycle)
        report.fail("W's write-back did not wait for the withheld write credits, so the case was not reached");
      if (w_read < 0 || w_read <= w_written)
        report.fail("W was not read back after its write-back ended");
    endtask

    // EVERY LINE DIRTY, NEW TILES AT FULL RATE
    // Each miss needs its dirty victim written back before its fill. Quads to new tiles arrive at the
    // full rate, also several to one tile so that the miss queue fills up, and with write credits
    // withheld for a while. The phase fails if no quad is taken for 3,000 cycles while some wait.
    task dirty_storm(int base);
      bit      storm_done;
      longint  last_taken_cycle;
      longint  last_taken;
      report.phase = "dirty storm setup";
      wait_idle();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_additive(0), 32'h0);
      settle_states();
      l2.latency = 24;

      report.phase = "dirty storm warm";
      for (int index = base; index < base + 32; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
          stim.push_lane(random_lane(0, slice_tile(s, index)));
        end
      wait_idle();

      storm_done = 1'b0;
      fork
        begin
          last_taken = stim.taken_quads;
          last_taken_cycle = vif.cycle;
          while (!storm_done) begin
            @(negedge vif.clk);
            if (stim.taken_quads != last_taken || stim.idle()) begin
              last_taken = stim.taken_quads;
              last_taken_cycle = vif.cycle;
            end else if (vif.cycle - last_taken_cycle > 3000) begin
              report.fail($sformatf("no progress: no quad taken for 3000 cycles, %0d beats waiting, quad_ready %b",
                                    stim.queue.size(), vif.quad_ready));
              last_taken_cycle = vif.cycle;
            end
          end
        end
      join_none

      report.phase = "new tiles, one quad each";
      for (int index = base + 32; index < base + 80; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
          stim.push_lane(random_lane(1, slice_tile(s, index), 32'h1F1F_1F1F));
        end
      wait_drained();

      report.phase = "new tiles, four quads each, writes held";
      l2.hold_writes = 1'b1;
      for (int index = base + 80; index < base + 104; index++)
        for (int k = 0; k < 4; k++)
          for (int s = 0; s < 4; s++) begin
            sb.prepare(0, slice_tile(s, index), KIND_RAW);
            stim.push_lane(random_lane(1, slice_tile(s, index), 32'h1F1F_1F1F));
          end
      stim.push_pending();
      cycles(600);
      l2.hold_writes = 1'b0;
      wait_drained();
      storm_done = 1'b1;
      wait_idle();
    endtask

    // EVICTION RATE
    // Flushing 128 dirty raw lines gives evictions back to back from every slice, and misses of raw
    // tiles with dirty victims load both directions. Both are measured over the steady middle of their
    // window, from the 16th tile written back to the 16th before the last.
    longint tile_write_cycles [$];
    bit     rate_watch = 1'b0;

    task watch_tile_writes();
      tile_write_cycles.delete();
      rate_watch = 1'b1;
      fork
        begin
          while (rate_watch) begin
            @(negedge vif.clk);
            if (vif.l2_wr_valid === 1'b1 && vif.l2_wr_last === 1'b1 && sb.block_owner.exists(vif.l2_wr_addr[31:8]))
              tile_write_cycles.push_back(vif.cycle);
          end
        end
      join_none
    endtask

    function real steady_tile_cycles();
      int first;
      int last;
      first = 16;
      last = tile_write_cycles.size() - 17;
      if (last <= first)
        return 0.0;
      return real'(tile_write_cycles[last] - tile_write_cycles[first]) / real'(last - first);
    endfunction

    task evict_rate(int base);
      real flush_cycles_per_tile;
      real miss_cycles_per_tile;
      real evict_bytes;
      real miss_bytes;
      report.phase = "eviction rate setup";
      wait_idle();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      settle_states();
      l2.latency = 24;

      report.phase = "eviction rate warm";
      for (int index = base; index < base + 32; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
          stim.push_lane(random_lane(0, slice_tile(s, index)));
        end
      wait_idle();

      report.phase = "flush of 128 dirty raw lines";
      watch_tile_writes();
      flush();
      rate_watch = 1'b0;
      flush_cycles_per_tile = steady_tile_cycles();
      evict_bytes = 256.0 / flush_cycles_per_tile;
      report.note($sformatf("%0d tiles written back, %0.2f cycles each in the steady part", tile_write_cycles.size(),
                            flush_cycles_per_tile));
      if (tile_write_cycles.size() != 128)
        report.fail($sformatf("flush wrote back %0d tiles, expected 128", tile_write_cycles.size()));
      if (evict_bytes < 30.4)
        report.fail($sformatf("evictions alone reach %0.2f bytes per clock, half of 60.8 is 30.4", evict_bytes));

      report.phase = "misses with dirty victims";
      for (int s = 0; s < 4; s++)
        for (int index = base; index < base + 32; index++)
          stim.push_lane(random_lane(1, slice_tile(s, index)));
      wait_idle();
      for (int index = base + 32; index < base + 80; index++)
        for (int s = 0; s < 4; s++)
          sb.prepare(0, slice_tile(s, index), KIND_RAW);
      watch_tile_writes();
      for (int index = base + 32; index < base + 80; index++)
        for (int s = 0; s < 4; s++)
          stim.push_lane(random_lane(1, slice_tile(s, index)));
      wait_idle();
      rate_watch = 1'b0;
      miss_cycles_per_tile = steady_tile_cycles();
      miss_bytes = 2.0 * 256.0 / miss_cycles_per_tile;
      report.note($sformatf("%0d tiles written back, %0.2f cycles each in the steady part", tile_write_cycles.size(),
                            miss_cycles_per_tile));
      if (tile_write_cycles.size() != 192)
        report.fail($sformatf("%0d tiles written back for 192 dirty misses", tile_write_cycles.size()));
      if (miss_bytes < 60.8)
        report.fail($sformatf("fills and evictions together reach %0.2f bytes per clock, below 60.8", miss_bytes));
      $display("FIGURE evict_bytes_per_clock %0.2f", evict_bytes);
      $display("FIGURE miss_bytes_per_clock %0.2f", miss_bytes);
    endtask

    // CREDITS HELD BY THE BLOCK
    // The port shows only the L2 slice's count of the credits it granted. The L2 slice withholds
    // further credits while more misses, and then more write-backs, wait than the credits cover, so
    // the block must spend every credit that the L2 slice counts as granted and unspent.
    int credit_probe_index = 300;

    task wait_port_quiet(bit writes);
      longint start;
      int quiet;
      start = vif.cycle;
      quiet = 0;
      while (quiet < 200 && vif.cycle - start < 20000) begin
        @(negedge vif.clk);
        if ((writes ? vif.l2_wr_valid : vif.l2_rd_valid) === 1'b1 || l2.outstanding != 0)
          quiet = 0;
        else
          quiet++;
      end
    endtask

    task spend_credits(int state);
      logic [31:0] status;
      int surface;
      longint sent_before;
      surface = regs.surface_of(state);
      wait_idle();

      l2.hold_reads = 1'b1;
      sent_before = l2.reads_total;
      for (int index = credit_probe_index; index < credit_probe_index + 16; index++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(surface, slice_tile(s, index), KIND_RAW);
          stim.push_lane(random_lane(state, slice_tile(s, index)));
        end
      credit_probe_index += 16;
      stim.push_pending();
      wait_port_quiet(1'b0);
      read_status(status);
      report.note($sformatf("%0d reads sent with read credits withheld", l2.reads_total - sent_before));
      if (l2.read_credits_held != 0)
        report.fail($sformatf("the L2 slice counts %0d read credits granted and unspent while misses wait, so the block lost them",
                              l2.read_credits_held));
      if (status[STATUS_BUSY] !== 1'b1)
        report.fail("no miss left waiting for a read credit, so the read credits were not counted");
      l2.hold_reads = 1'b0;
      wait_idle();

      l2.hold_writes = 1'b1;
      sent_before = l2.writes_total;
      axi_write(ADDR_CONTROL, 32'h1);
      wait_port_quiet(1'b1);
      read_status(status);
      report.note($sformatf("%0d write beats sent with write credits withheld", l2.writes_total - sent_before));
      if (l2.write_credits_held != 0)
        report.fail($sformatf("the L2 slice counts %0d write credits granted and unspent while write-backs wait, so the block lost them",
                              l2.write_credits_held));
      if (status[STATUS_FLUSHING] !== 1'b1)
        report.fail("the flush ended before the write credits ran out, so they were not counted");
      l2.hold_writes = 1'b0;
      wait_flush_done();
    endtask

    // L2 CREDITS JUST AFTER RESET
    // The L2 slice starts its credits +l2_release cycles after rst_n rises. The block must hold all of
    // them after the first reset and after a core reset alone at rest.
    task l2_start();
      report.phase = "credits after the first reset";
      spend_credits(0);

      report.phase = "traffic before a core reset at rest";
      push_random_quads(200, 40, 2);
      wait_idle();
      spend_credits(0);
      finish_checks();

      report.phase = "core reset at rest";
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      cycles(12);
      sb.core_reset_snapshot();
      @(posedge vif.clk);
      #(drive_delay);
      vif.rst_n = 1'b1;
      cycles(40);
      report.phase = "credits after a core reset at rest";
      spend_credits(0);
      push_random_quads(200, 40, 2);
      finish_checks();
    endtask

    // BLEND STATES CHANGED UNDER QUADS IN FLIGHT
    // State 3 names surface 1. Quads using it are taken together: hits in slices 0, 2 and 3, and
    // misses in slice 1 whose tile read is held long at the L2 slice. While the misses wait, state 3
    // is rewritten to name surface 2, or the control domain alone is reset, which restores the
    // default state on surface 0. Every such quad was taken before the change, so it must use the old
    // state whole. Each quad has a pixel of its own, so the memory shows which state it used.
    function void classify_quads(logic [31:0] old_ctrl, logic [31:0] new_ctrl, string change);
      int unsigned old_key;
      int unsigned new_key;
      tile_t       old_tile;
      tile_t       new_tile;
      tile_t       old_memory;
      tile_t       new_memory;
      int          index;
      logic [31:0] source;
      logic [31:0] before_old;
      logic [31:0] before_new;
      logic [31:0] after_old;
      logic [31:0] after_new;
      string       pixel_used;
      string       used;
      int          counts [string];
      foreach (stim.classified[i]) begin
        old_key = sb.key_of(int'(old_ctrl[29:28]), stim.classified[i].tile);
        new_key = sb.key_of(int'(new_ctrl[29:28]), stim.classified[i].tile);
        old_tile = sb.expected_tile[old_key];
        new_tile = sb.expected_tile[new_key];
        old_memory = decode_tile(sb.memory.peek_byte(sb.key_meta_address(old_key)), sb.stored_sectors(old_key));
        new_memory = decode_tile(sb.memory.peek_byte(sb.key_meta_address(new_key)), sb.stored_sectors(new_key));
        used = "";
        for (int p = 0; p < 4; p++) begin
          index = 8 * (2 * int'(stim.classified[i].pos[3:2]) + p / 2) + 2 * int'(stim.classified[i].pos[1:0]) + p % 2;
          source = stim.classified[i].color[32*p +: 32];
          before_old = old_tile[32*index +: 32];
          before_new = new_tile[32*index +: 32];
          after_old = old_memory[32*index +: 32];
          after_new = new_memory[32*index +: 32];
          if (after_old === blend_pixel(old_ctrl, 32'h0, source, before_old, 1'b1) && after_new === before_new)
            pixel_used = "old";
          else if (after_old === before_old && after_new === blend_pixel(new_ctrl, 32'h0, source, before_new, 1'b1))
            pixel_used = "new";
          else if (after_old === blend_pixel(new_ctrl, 32'h0, source, before_old, 1'b1) && after_new === before_new)
            pixel_used = "the old surface with the new factors";
          else
            pixel_used = "none of them";
          if (used == "")
            used = pixel_used;
          else if (used != pixel_used)
            used = "different states on its pixels";
          // the final check starts from what the memory holds, which is judged here
          old_tile[32*index +: 32] = after_old;
          new_tile[32*index +: 32] = after_new;
        end
        sb.expected_tile[old_key] = old_tile;
        sb.expected_tile[new_key] = new_tile;
        sb.touched[old_key] = 1'b1;
        sb.touched[new_key] = 1'b1;
        counts[used] = counts.exists(used) ? counts[used] + 1 : 1;
        if (used != "old")
          report.fail($sformatf("%s: the quad to tile %h position %0d in slice %0d was taken before the change and used %s, not the old state",
                                change, stim.classified[i].tile, int'(stim.classified[i].pos),
                                int'(stim.classified[i].tile[1:0]), used));
      end
      foreach (counts[used])
        report.note($sformatf("%s: %0d quads used %s", change, counts[used], used));
      stim.classified.delete();
    endfunction

    // Hits on resident tiles of slices 0, 2 and 3 and misses to a slow tile of slice 1, one pixel each
    task push_classified(int base, int round, int old_surface, int new_surface);
      logic [23:0] tile;
      logic [31:0] miss_address;
      stim.classify = 1'b1;
      tile = slice_tile(1, base + 20 + round);
      sb.prepare(old_surface, tile, KIND_RAW);
      sb.prepare(new_surface, tile, KIND_RAW);
      miss_address = sb.key_tile_address(sb.key_of(old_surface, tile));
      l2.slow_reads[miss_address] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        stim.push_lane(make_lane(3, slice_tile(0, base + round), 4 * k, rng.color4() & {4{32'h3F3F_3F3F}}, 4'hF));
        stim.push_lane(make_lane(3, tile, 4 * k + 1, rng.color4() & {4{32'h3F3F_3F3F}}, 4'hF));
        stim.push_lane(make_lane(3, slice_tile(2, base + round), 4 * k, rng.color4() & {4{32'h3F3F_3F3F}}, 4'hF));
        stim.push_lane(make_lane(3, slice_tile(3, base + round), 4 * k, rng.color4() & {4{32'h3F3F_3F3F}}, 4'hF));
      end
      wait_drained();
      stim.classify = 1'b0;
      cycles(40);
    endtask

    task state_change(int base);
      logic [31:0] old_ctrl;
      logic [31:0] new_ctrl;
      report.phase = "state change setup";
      wait_idle();
      l2.latency = 8;
      l2.slow_extra = 400;
      write_state(0, state_replace(1), 32'h0);
      write_state(1, state_replace(2), 32'h0);
      write_state(2, state_replace(0), 32'h0);
      settle_states();

      // resident tiles on all three surfaces for the hits
      report.phase = "state change warm";
      for (int round = 0; round < 2; round++)
        for (int s = 0; s < 4; s++)
          for (int state = 0; state < 3; state++) begin
            sb.prepare(regs.surface_of(state), slice_tile(s, base + round), KIND_RAW);
            stim.push_lane(make_lane(state, slice_tile(s, base + round), 15, rng.color4(), 4'hF));
          end
      wait_idle();

      report.phase = "state rewritten";
      old_ctrl = state_replace(1);
      new_ctrl = state_additive(2);
      write_state(3, old_ctrl, 32'h0);
      settle_states();
      push_classified(base, 0, 1, 2);
      write_state(3, new_ctrl, 32'h0);
      // quads after the write response use the new state, and are checked as usual
      for (int s = 0; s < 4; s++)
        stim.push_lane(make_lane(3, slice_tile(s, base + 1), 2, rng.color4() & {4{32'h3F3F_3F3F}}, 4'hF));
      wait_idle();
      flush();
      classify_quads(old_ctrl, new_ctrl, "rewrite");

      report.phase = "control reset";
      old_ctrl = state_additive(1);
      write_state(3, old_ctrl, 32'h0);
      settle_states();
      push_classified(base, 1, 1, 0);
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.ctl_rst_n = 1'b0;
      regs.reset();
      cycles(16);
      ctl_sample_point();
      ctl_drive_point();
      vif.ctl_rst_n = 1'b1;
      cycles(40);
      program_layout();
      wait_idle();
      flush();
      classify_quads(old_ctrl, BLEND_CTRL_RESET, "control reset");
      l2.slow_reads.delete();
      l2.slow_extra = 0;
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
        "metadata":   test_metadata();
        "codec":      test_codec();
        "regs":       test_regs();
        "random":     test_random();
        default:      report.fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
