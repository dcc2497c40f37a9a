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
      metadata_under_writes();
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
      // the bases return to 0, and software writes them again at once
      program_layout();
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

    // CHECKS AT REST
    // The checks of finish_checks, kept in the phase that calls them
    task checks_at_rest();
      logic [31:0] status;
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

    // SURFACE MOVED TO A NEW TARGET
    // Quads on tiles 40 to 63 of surface 0 and one quad on each of tiles 0 to 31 and 40 to 135, which
    // are 32 tiles a slice and so fill every line of every slice. A flush, and then SURF_BASE(0) and
    // META_BASE(0) written to a target that holds other content at those tiles, with no line of the
    // surface dirty and BUSY at 0. Quads on the same tiles after the write responses must read each
    // of them from the new target and blend with its pixels and metadata, and nothing may be read
    // from or written to the old target. Then tiles of surface 1 take some lines, and META_BASE(0)
    // alone moves. Tiles 32 to 39 then have their metadata words cached but no line, and their new
    // metadata byte gives five sectors of delta where the old one gave eight of raw over the same
    // sectors.
    localparam logic [31:0] MOVED_SURF_OFFSET = 32'h0100_0000;
    localparam logic [31:0] MOVED_META_OFFSET = 32'h0001_0000;

    logic [31:0] left_low [$];          // address ranges that a surface has left
    logic [31:0] left_high [$];
    bit          target_reads [logic [31:0]];   // read addresses since the last base write

    // Runs to the end of the run
    task watch_left_targets();
      fork
        begin
          forever begin
            @(negedge vif.clk);
            if (vif.l2_rd_valid === 1'b1)
              target_reads[vif.l2_rd_addr] = 1'b1;
            foreach (left_low[i]) begin
              if (vif.l2_rd_valid === 1'b1 && vif.l2_rd_addr >= left_low[i] && vif.l2_rd_addr < left_high[i])
                report.fail($sformatf("read at %h, in a target that surface 0 has left", vif.l2_rd_addr));
              if (vif.l2_wr_valid === 1'b1 && vif.l2_wr_addr >= left_low[i] && vif.l2_wr_addr < left_high[i])
                report.fail($sformatf("write at %h, in a target that surface 0 has left", vif.l2_wr_addr));
            end
          end
        end
      join_none
    endtask

    task leave_target(logic [31:0] low, logic [31:0] high);
      left_low.push_back(low);
      left_high.push_back(high);
    endtask

    // The base write dropped every clean line of the surface, so each tile must be read again
    function void check_read_again(int surface, logic [23:0] tiles [$]);
      foreach (tiles[i])
        if (!target_reads.exists(tile_address(sb.surf_base(surface), tiles[i])))
          report.fail($sformatf("%s not read again after the base write",
                                sb.name_of(sb.key_of(surface, tiles[i]))));
    endfunction

    // Tiles 32 to 39 of the new target hold a delta stream, read as raw until the metadata moves alone
    function bit delta_stream_tile(int tile);
      return tile >= 32 && tile < 40;
    endfunction

    // A delta tile of five sectors whose least widths add up to total_width, 16 to 19
    function void five_sector_delta(int total_width, output tile_t pixels, output tile_t sectors);
      logic [15:0] widths;
      sb.delta_tile(total_width, pixels);
      widths = delta_widths(pixels);
      if (delta_sectors(widths) != 5)
        report.fail($sformatf("bench: delta tile of widths %h takes %0d sectors, not 5", widths, delta_sectors(widths)));
      sectors = delta_encode(pixels, widths);
    endfunction

    function void new_target_tile(int index, output tile_t sectors, output logic [7:0] meta);
      tile_t pixels;
      logic [15:0] widths;
      case (index % 3)
        0: begin
          sb.plane_tile(pixels);
          sectors = plane_encode(pixels);
          meta = meta_byte(MODE_PLANE, 1);
        end
        1: begin
          sb.delta_tile(1 + rng.below(24), pixels);
          widths = delta_widths(pixels);
          sectors = delta_encode(pixels, widths);
          meta = meta_byte(MODE_DELTA, delta_sectors(widths));
        end
        default: begin
          sb.random_tile(pixels);
          sectors = pixels;
          meta = meta_byte(MODE_RAW, 8);
        end
      endcase
    endfunction

    task test_surface_base();
      logic [31:0] old_surf;
      logic [31:0] old_meta;
      logic [31:0] new_surf;
      logic [31:0] new_meta;
      logic [31:0] last_meta;
      logic [7:0]  meta;
      logic [7:0]  value;
      logic [23:0] line_tiles [$];
      logic [23:0] late_tiles [$];
      tile_t       pixels;
      tile_t       sectors;
      int          index;
      watchdog_cycles = 60000;
      l2.latency = 12;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      write_state(2, state_over(1), 32'h0);
      settle_states();

      // 32 tiles a slice
      for (int tile = 0; tile < 136; tile++)
        if (!delta_stream_tile(tile))
          line_tiles.push_back(24'(tile));

      report.phase = "old target";
      for (int tile = 0; tile < 160; tile += 32)
        sb.prepare(0, 24'(tile), KIND_RAW);
      for (int n = 0; n < 150; n++) begin
        index = 40 + rng.below(24);
        stim.push_lane(random_lane(0, 24'(index), 32'hFFFF_FFFF, 70));
      end
      foreach (line_tiles[i])
        stim.push_lane(random_lane(0, line_tiles[i]));
      wait_idle();
      flush();
      wait_idle();
      sb.check_memory();

      report.phase = "new target laid out";
      old_surf = sb.surf_base(0);
      old_meta = sb.meta_base(0);
      new_surf = old_surf + MOVED_SURF_OFFSET;
      new_meta = old_meta + MOVED_META_OFFSET;
      last_meta = new_meta + MOVED_META_OFFSET;
      for (int tile = 0; tile < 160; tile++) begin
        if (delta_stream_tile(tile)) begin
          five_sector_delta(16 + rng.below(4), pixels, sectors);
          meta = meta_byte(MODE_RAW, 8);
        end else begin
          new_target_tile(tile, sectors, meta);
        end
        sb.lay_tile(tile_address(new_surf, 24'(tile)), meta_address(new_meta, 24'(tile)), sectors, meta);
      end

      report.phase = "new target";
      axi_write(12'(ADDR_SURF_BASE), new_surf);
      axi_write(12'(ADDR_META_BASE), new_meta);
      sb.move_surface(0, new_surf, new_meta);
      leave_target(tile_address(old_surf, 24'd0), tile_address(old_surf, 24'd160));
      leave_target(meta_address(old_meta, 24'd0), meta_address(old_meta, 24'd160));
      watch_left_targets();
      foreach (line_tiles[i])
        stim.push_lane(random_lane(1, line_tiles[i]));
      for (int n = 0; n < 150; n++) begin
        index = 40 + rng.below(24);
        stim.push_lane(random_lane(1, 24'(index), 32'hFFFF_FFFF, 70));
      end
      wait_idle();
      check_read_again(0, line_tiles);
      flush();
      wait_idle();
      sb.check_memory();

      // clean lines of surface 1 beside surface 0 when its metadata moves
      report.phase = "other surface resident";
      sb.prepare(1, 24'd0, KIND_RAW);
      for (int tile = 0; tile < 32; tile++)
        stim.push_lane(random_lane(2, 24'(tile)));
      wait_idle();
      flush();
      wait_idle();
      sb.check_memory();

      // the tiles that the flush wrote back keep their bytes
      report.phase = "new metadata alone";
      for (int tile = 0; tile < 160; tile++) begin
        value = delta_stream_tile(tile) ? meta_byte(MODE_DELTA, 5)
                                        : sb.memory.peek_byte(meta_address(new_meta, 24'(tile)));
        sb.memory.poke_byte(meta_address(last_meta, 24'(tile)), value);
      end
      axi_write(12'(ADDR_META_BASE), last_meta);
      sb.move_surface(0, new_surf, last_meta);
      leave_target(meta_address(new_meta, 24'd0), meta_address(new_meta, 24'd160));
      target_reads.delete();
      for (int n = 0; n < 100; n++) begin
        index = 32 + rng.below(16);
        late_tiles.push_back(24'(index));
        stim.push_lane(random_lane(1, 24'(index), 32'hFFFF_FFFF, 70));
      end
      for (int tile = 0; tile < 32; tile++)
        stim.push_lane(random_lane(2, 24'(tile), 32'hFFFF_FFFF, 70));
      wait_idle();
      check_read_again(0, late_tiles);
      finish_checks();
    endtask

    // DELTA WIDTH FIELDS ABOVE 8
    // Delta tiles in memory whose channels of width 8 carry a width field of 9 to 15, which must act as
    // 8, with their rows laid out at 8. Tile 0 has the fields 1, 0, 0 and 9. Tiles 1 to 28 take each
    // field from 9 to 15 on each channel alone, with narrow fields on the others, and tiles 29 to 31
    // have two or three such channels. The fields add up to 27 or less. One quad changes one pixel of
    // each tile and the final flush writes it back, so every other pixel must come back as laid out.
    function void wide_field_tile(logic [15:0] fields, output tile_t pixels, output tile_t sectors,
                                  output logic [7:0] meta);
      logic [15:0] widths;
      logic [31:0] base;
      logic [7:0]  d;
      int          w;
      int          count;
      for (int c = 0; c < 4; c++)
        widths[4*c +: 4] = (fields[4*c +: 4] > 4'd8) ? 4'd8 : fields[4*c +: 4];
      base = rng.next32();
      for (int y = 0; y < 8; y++)
        for (int x = 0; x < 8; x++)
          for (int c = 0; c < 4; c++) begin
            w = int'(widths[4*c +: 4]);
            if (w == 0 || (x == 0 && y == 0))
              d = 8'd0;
            else if (w == 8)
              d = 8'(rng.next32());
            else
              d = 8'(-(1 << (w - 1)) + rng.below(1 << w));
            pixels[32*(8*y + x) + 8*c +: 8] = base[8*c +: 8] + d;
          end
      count = delta_sectors(widths);
      sectors = delta_encode(pixels, widths);
      sectors[47:32] = fields;
      meta = meta_byte(MODE_DELTA, count);
      if (delta_decode(sectors, count) !== pixels)
        report.fail($sformatf("bench: delta tile with width fields %h does not decode as laid out", fields));
    endfunction

    function logic [15:0] narrow_fields(int wide_channel, int wide_field);
      logic [15:0] fields;
      int remaining;
      int w;
      fields = '0;
      fields[4*wide_channel +: 4] = 4'(wide_field);
      remaining = 27 - wide_field;
      for (int c = 0; c < 4; c++) begin
        if (c == wide_channel)
          continue;
        w = rng.below(7);
        if (w > remaining)
          w = remaining;
        fields[4*c +: 4] = 4'(w);
        remaining -= w;
      end
      return fields;
    endfunction

    task test_delta_width();
      logic [15:0] fields [32];
      tile_t       pixels;
      tile_t       sectors;
      logic [7:0]  meta;
      int          pos;
      int          p;
      watchdog_cycles = 20000;
      l2.latency = 8;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      settle_states();

      report.phase = "wide fields";
      fields[0] = 16'h9001;
      for (int n = 0; n < 28; n++)
        fields[1 + n] = narrow_fields(n / 7, 9 + n % 7);
      fields[29] = 16'h0999;
      fields[30] = 16'hF0C0;
      fields[31] = 16'h0E0D;
      sb.prepare(0, 24'd0, KIND_RAW);
      for (int tile = 0; tile < 32; tile++) begin
        wide_field_tile(fields[tile], pixels, sectors, meta);
        sb.relay_tile(sb.key_of(0, 24'(tile)), pixels, sectors, meta);
      end
      for (int tile = 0; tile < 32; tile++) begin
        pos = rng.below(16);
        p = rng.below(4);
        stim.push_lane(make_lane(0, 24'(tile), pos, rng.color4(), 4'(1 << p)));
      end
      report.phase = "wide fields written back";
      checks_at_rest();
      finish_checks();
    endtask

    // MISS-PATH BANDWIDTH FROM RESET
    // One miss window at each L2 latency, each from a reset: 128 raw tiles of surface 0 made dirty by
    // one quad each, then 256 misses of new raw tiles at the next indices, whose victims are those
    // lines and then the lines of the first misses. Each window must reach 60.8 bytes per clock.
    localparam real MISS_BYTES_GOAL = 60.8;

    task core_reset_at_rest();
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      cycles(12);
      sb.core_reset_snapshot();
      @(posedge vif.clk);
      #(drive_delay);
      vif.rst_n = 1'b1;
      cycles(40);
    endtask

    task test_miss_bandwidth();
      int    latencies [4];
      real   rate;
      real   lowest;
      int    lowest_latency;
      int    warm;
      string rates;
      watchdog_cycles = 40000;
      latencies = '{8, 16, 24, 29};
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      settle_states();

      rates = "";
      lowest = 0.0;
      lowest_latency = 0;
      foreach (latencies[i]) begin
        if (i > 0) begin
          report.phase = $sformatf("checks and core reset after L2 latency %0d", latencies[i - 1]);
          checks_at_rest();
          core_reset_at_rest();
        end
        report.phase = $sformatf("dirty lines for L2 latency %0d", latencies[i]);
        l2.latency = latencies[i];
        warm = 96 * i;
        for (int index = warm; index < warm + 32; index++)
          for (int s = 0; s < 4; s++) begin
            sb.prepare(0, slice_tile(s, index), KIND_RAW);
            stim.push_lane(make_lane(0, slice_tile(s, index), 0, rng.color4(), 4'hF));
          end
        wait_idle();
        miss_window(latencies[i], warm + 32, 64, rate);
        if (rate < MISS_BYTES_GOAL)
          report.fail($sformatf("%0.2f bytes per clock at the north port at L2 latency %0d, below %0.1f", rate,
                                latencies[i], MISS_BYTES_GOAL));
        rates = {rates, $sformatf(" %0d: %0.2f", latencies[i], rate)};
        if (i == 0 || rate < lowest) begin
          lowest = rate;
          lowest_latency = latencies[i];
        end
      end
      report.note($sformatf("L2 bytes per clock by L2 latency, each window from a reset:%s", rates));
      report.note($sformatf("lowest %0.2f bytes per clock, at L2 latency %0d", lowest, lowest_latency));
      finish_checks();
    endtask

    // WRITE TAKEN AS A CORE RESET BEGINS
    // The master drives a write, and rst_n falls in the core cycle that the control clock edge taking
    // the address and data closes. The write must wait until the core has left the reset, which lasts
    // low_cycles rising edges, so its response comes no sooner than five cycles after rst_n rises.
    // Call at rest with every tile checked, since the reset drops the dirty lines.
    task write_across_reset(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int low_cycles);
      longint fall_cycle;
      longint release_cycle;
      int     waited;
      bit     answered;
      ctl_sample_point();
      ctl_drive_point();
      vif.ctl_awvalid = 1'b1;
      vif.ctl_awaddr = address;
      vif.ctl_wvalid = 1'b1;
      vif.ctl_wdata = data;
      vif.ctl_wstrb = strobe;
      vif.ctl_bready = 1'b0;
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.rst_n = 1'b0;
      fall_cycle = vif.cycle;
      sb.core_reset_snapshot();
      release_cycle = -1;
      fork
        begin
          repeat (low_cycles)
            @(posedge vif.clk);
          #(drive_delay);
          vif.rst_n = 1'b1;
          release_cycle = vif.cycle;
        end
      join_none

      ctl_sample_point();
      if (vif.cycle != fall_cycle || vif.ctl_awready !== 1'b1 || vif.ctl_wready !== 1'b1)
        report.fail($sformatf("bench: control write %h not taken at the edge closing the first cycle of the reset", address));
      ctl_drive_point();
      vif.ctl_awvalid = 1'b0;
      vif.ctl_wvalid = 1'b0;
      vif.ctl_bready = 1'b1;
      answered = 1'b0;
      waited = 0;
      while (!answered && waited < axi_timeout) begin
        ctl_sample_point();
        if (vif.ctl_bvalid === 1'b1) begin
          answered = 1'b1;
          if (vif.ctl_bresp !== 2'b00)
            report.fail($sformatf("control write %h: response %b, expected OKAY", address, vif.ctl_bresp));
          if (release_cycle < 0 || vif.cycle < release_cycle + 5)
            report.fail($sformatf("control write %h taken as a reset began answered in cycle %0d, before the core left the reset (rst_n rose in cycle %0d)",
                                  address, vif.cycle, release_cycle));
          else
            report.note($sformatf("control write %h answered %0d cycles after rst_n rose", address, vif.cycle - release_cycle));
        end
        ctl_drive_point();
        waited++;
      end
      vif.ctl_bready = 1'b0;
      if (!answered)
        report.fail($sformatf("control write %h taken as a reset began: no response after %0d control cycles", address, waited));
      regs.write(address, data, strobe);
    endtask

    // FLUSH DURING THE BLEND-STATE RESEND
    // Quads dirty some lines and drain, BLEND_CTRL(7), which no quad uses, is written, and a flush is
    // written 0 to 40 cycles after its response, so that the flush starts before, during or after the
    // states are sent again. The control port takes a write only at a control clock edge, so odd
    // delays repeat the even ones. Every line dirty at the flush must be written back. Then a flush
    // is written whose address and data are taken as a core reset begins, and it must be held through
    // the reset and land in the resend that follows.
    task test_flush_resend();
      logic [31:0] ctrl;
      int          surface;
      int          slice;
      int          index;
      watchdog_cycles = 120000;
      l2.latency = 8;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      settle_states();

      report.phase = "warm";
      for (int i = 0; i < 8; i++)
        for (int s = 0; s < 4; s++) begin
          sb.prepare(0, slice_tile(s, i), KIND_MIXED);
          stim.push_lane(make_lane(0, slice_tile(s, i), 0, rng.color4(), 4'hF));
        end
      checks_at_rest();

      for (int delay = 0; delay <= 40; delay += 2) begin
        report.phase = $sformatf("flush %0d cycles after a state write", delay);
        for (int n = 0; n < 60; n++) begin
          slice = rng.below(4);
          index = rng.below(8);
          stim.push_lane(random_lane(1, slice_tile(slice, index), 32'hFFFF_FFFF, 80));
        end
        wait_idle();
        surface = rng.below(4);
        ctrl = random_blend_state(surface);
        axi_write(12'(ADDR_BLEND_CTRL + 8 * 7), ctrl);
        cycles(delay);
        axi_write(ADDR_CONTROL, 32'h1);
        wait_flush_done();
        sb.check_memory();
      end
      report.phase = "quads after the flushes";
      push_random_quads(60, 8, 2);
      checks_at_rest();

      // the quads after each reset miss into empty lines, so the next reset drops no write-back
      for (int low = 1; low <= 12; low++) begin
        report.phase = $sformatf("flush taken as a reset of %0d cycles begins", low);
        write_across_reset(ADDR_CONTROL, 32'h1, 4'hF, low);
        wait_flush_done();
        push_random_quads(12, 8, 2);
        wait_idle();
      end
      finish_checks();
    endtask

    // SHORT CORE RESETS DURING FILLS
    // The run starts from power-up with rst_n low for six cycles, and ctl_rst_n for the eight that it
    // needs. Misses then go to new raw tiles at an L2 round trip of 10 cycles, and rst_n falls 0 to 12
    // cycles after a tile's first fill beat, for 1 to 7 cycles. Each reset is followed by quads to the
    // same tiles and every check at rest. Every victim is clean, so a reset loses no write-back.
    task start_from_power_up(int core_edges, int control_edges);
      regs.reset();
      vif.rst_n = 1'b0;
      vif.ctl_rst_n = 1'b0;
      cycles(core_edges - 1);
      @(posedge vif.clk);
      #(drive_delay);
      vif.rst_n = 1'b1;
      repeat (control_edges - core_edges)
        @(posedge vif.clk);
      #(drive_delay);
      vif.ctl_rst_n = 1'b1;
      sb.clear_event_counts();
      cycles(4);
      started = 1'b1;
      cycles(40);
    endtask

    // Returns early in the cycle that has a tile's first fill beat on the north port
    task wait_tile_fill();
      longint start;
      start = vif.cycle;
      forever begin
        @(posedge vif.clk);
        #(period_ns * 0.3);
        if (vif.l2_fill_valid === 1'b1 && sb.monitor_beat == 0 && sb.monitor_reads.size() > 0
            && sb.monitor_reads[0].is_tile)
          break;
        if (vif.cycle - start > 2000) begin
          report.fail("bench: no tile fill began after the misses");
          break;
        end
      end
    endtask

    task test_reset_pulse();
      int offsets [2];
      int index;
      watchdog_cycles = 60000;
      l2.latency = 10;
      start_from_power_up(6, 8);
      report.phase = "setup";
      program_layout();
      write_state(0, state_replace(0), 32'h0);
      write_state(1, state_over(0), 32'h0);
      settle_states();

      report.phase = "after a first reset of 6 cycles";
      push_random_quads(200, 16, 2);
      checks_at_rest();

      // each length at two offsets, and every offset from 0 to 12 at least once
      index = 100;
      for (int low = 1; low <= 7; low++) begin
        offsets[0] = low - 1;
        offsets[1] = (low + 6 < 12) ? low + 6 : 12;
        for (int k = 0; k < 2; k++) begin
          report.phase = $sformatf("reset of %0d cycles, %0d after a first fill beat", low, offsets[k]);
          for (int j = 0; j < 2; j++)
            for (int s = 0; s < 4; s++) begin
              sb.prepare(0, slice_tile(s, index + j), KIND_RAW);
              stim.push_lane(random_lane(1, slice_tile(s, index + j)));
            end
          wait_drained();
          wait_tile_fill();
          repeat (offsets[k])
            @(posedge vif.clk);
          if (offsets[k] > 0)
            #(period_ns * 0.3);
          vif.rst_n = 1'b0;
          sb.core_reset_snapshot();
          repeat (low)
            @(posedge vif.clk);
          #(drive_delay);
          vif.rst_n = 1'b1;
          for (int j = 0; j < 2; j++)
            for (int s = 0; s < 4; s++)
              for (int n = 0; n < 3; n++)
                stim.push_lane(random_lane(1, slice_tile(s, index + j), 32'hFFFF_FFFF, 80));
          checks_at_rest();
          index += 2;
        end
      end
      finish_checks();
    endtask

    // CONTROL RESET WITH SURFACE 0 AWAY FROM BASE 0
    // A control reset returns every base register to 0 while the caches, the metadata cache and the
    // queued misses still hold surface 0's target. Surface 0 lies at bases other than 0 here, with
    // tiles from index 4096, and state 0 keeps its reset value, so the reset changes no blend state.
    localparam logic [31:0] RESET_SURF_BASE  = 32'h103B_0600;
    localparam logic [31:0] RESET_META_BASE  = 32'h0801_8B60;
    localparam int          RESET_FIRST_TILE = 4096;

    // TARGET WINDOW
    // While watched, every L2 read and write must fall in the tile blocks of one range of tiles or in
    // the metadata sectors that hold their bytes.
    bit          target_watched = 1'b0;
    logic [31:0] target_low [$];
    logic [31:0] target_high [$];
    string       target_name = "";
    int          target_strays = 0;
    int          target_read_count = 0;
    int          target_write_count = 0;
    bit          target_window_reads [logic [31:0]];

    function void aim_target(logic [31:0] surf_base, logic [31:0] meta_base, int first, int count);
      logic [31:0] meta_low;
      logic [31:0] meta_high;
      meta_low = meta_address(meta_base, 24'(first));
      meta_low[4:0] = 5'd0;
      meta_high = meta_address(meta_base, 24'(first + count)) + 32'd31;
      meta_high[4:0] = 5'd0;
      target_low.delete();
      target_high.delete();
      target_low.push_back(tile_address(surf_base, 24'(first)));
      target_high.push_back(tile_address(surf_base, 24'(first + count)));
      target_low.push_back(meta_low);
      target_high.push_back(meta_high);
      target_name = $sformatf("tiles %0d to %0d at %h to %h, metadata sectors %h to %h", first, first + count - 1,
                              target_low[0], target_high[0], meta_low, meta_high);
      target_window_reads.delete();
      target_watched = 1'b1;
    endfunction

    function bit in_target(logic [31:0] address, int bytes);
      foreach (target_low[i])
        if (longint'(address) >= longint'(target_low[i])
            && longint'(address) + longint'(bytes) <= longint'(target_high[i]))
          return 1'b1;
      return 1'b0;
    endfunction

    // Runs to the end of the run. It samples just after the falling edge, once the port monitors have
    // taken the cycle, so that both name the same cycle.
    task watch_target();
      fork
        begin
          forever begin
            @(negedge vif.clk);
            #(drive_delay);
            if (target_watched && vif.rst_n === 1'b1) begin
              if (vif.l2_rd_valid === 1'b1) begin
                target_read_count++;
                target_window_reads[vif.l2_rd_addr] = 1'b1;
                if (!in_target(vif.l2_rd_addr, 32 * (int'(vif.l2_rd_len) + 1))) begin
                  target_strays++;
                  report.fail($sformatf("l2_rd_addr %h (%0d sectors) is outside the target in force: %s",
                                        vif.l2_rd_addr, int'(vif.l2_rd_len) + 1, target_name));
                end
              end
              if (vif.l2_wr_valid === 1'b1) begin
                target_write_count++;
                if (!in_target(vif.l2_wr_addr, 32)) begin
                  target_strays++;
                  report.fail($sformatf("l2_wr_addr %h is outside the target in force: %s", vif.l2_wr_addr,
                                        target_name));
                end
              end
            end
          end
        end
      join_none
    endtask

    // Runs to the end of the run. Each read takes a round trip of its own, and still returns after
    // the reads sent before it.
    task vary_l2_latency(rop_tb_random generator, int shortest, int longest);
      forever begin
        @(posedge vif.clk);
        l2.latency = shortest + generator.below(longest - shortest + 1);
      end
    endtask

    // CONTROL RESET IN MID-TRAFFIC
    // Tiles 4096 to 4295 of surface 0 are laid out, and the L2 slice answers each read 20 to 60 cycles
    // after it. Each round offers 200 quads of state 0 on random tiles and positions among them, and
    // ctl_rst_n falls 20 to 80 cycles into the quads for 8 to 16 cycles. No quad is offered from the
    // fall until both bases of surface 0, written again with their values as the control port comes
    // back, have been answered, so that every quad is on the one target. The quads taken before the
    // reset must complete there: nothing is read or written outside it, and memory after a flush is
    // the reference. Even rounds start from a core reset at rest with only the metadata words cached,
    // so that the misses go straight to tile reads and queue up; the metadata cache's sweep after the
    // core reset would otherwise hold every miss past the control reset. Odd rounds start with every
    // line dirty, so that the misses before the reset have dirty victims.
    localparam int RESET_ROUNDS = 5;
    localparam int RESET_TILES  = 200;

    task test_control_reset_traffic();
      lane_t        quads [$];
      logic [23:0]  tile;
      rop_tb_random latency_rng;
      longint       taken_before;
      longint       fall_cycle;
      int           offset;
      int           low;
      int           taken;
      int           strays_before;
      int           reads_before;
      int           writes_before;
      int           window_reads;
      int           window_writes;
      int           window_total;
      watchdog_cycles = 60000;
      l2.latency = 20;
      sb.moved_surf_base[0] = RESET_SURF_BASE;
      sb.moved_meta_base[0] = RESET_META_BASE;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, BLEND_CTRL_RESET, 32'h0);
      settle_states();
      for (int index = RESET_FIRST_TILE; index < RESET_FIRST_TILE + RESET_TILES; index += 32)
        sb.prepare(0, 24'(index), KIND_MIXED);
      latency_rng = rng.split();
      fork
        vary_l2_latency(latency_rng, 20, 60);
      join_none
      watch_target();
      aim_target(RESET_SURF_BASE, RESET_META_BASE, RESET_FIRST_TILE, RESET_TILES);
      window_total = 0;

      for (int round = 0; round < RESET_ROUNDS; round++) begin
        offset = 20 + rng.below(61);
        low = 8 + rng.below(9);
        report.phase = $sformatf("round %0d, control reset of %0d cycles %0d cycles into the quads", round, low,
                                 offset);

        // start state
        if (round % 2 == 0) begin
          if (round > 0)
            core_reset_at_rest();
          for (int index = RESET_FIRST_TILE; index < RESET_FIRST_TILE + RESET_TILES; index += 32)
            stim.push_lane(random_lane(0, 24'(index)));
        end else begin
          for (int index = RESET_FIRST_TILE; index < RESET_FIRST_TILE + RESET_TILES; index++)
            stim.push_lane(random_lane(0, 24'(index)));
        end
        wait_idle();
        strays_before = target_strays;

        // quads of the round
        quads.delete();
        for (int n = 0; n < RESET_TILES; n++) begin
          tile = 24'(RESET_FIRST_TILE + rng.below(RESET_TILES));
          quads.push_back(random_lane(0, tile, 32'hFFFF_FFFF, 80));
        end
        @(posedge vif.clk);
        #(drive_delay);
        taken_before = stim.taken_quads;
        fall_cycle = vif.cycle + 1 + longint'(offset);
        foreach (quads[i])
          stim.push_lane(quads[i]);
        stim.push_pending();

        // The beat on the port in a cycle is chosen at the falling edge of the cycle before, so the
        // queue is dropped at that edge, one cycle ahead of the fall.
        while (vif.cycle < fall_cycle - 1) begin
          @(posedge vif.clk);
          #(period_ns * 0.3);
        end
        stim.flush_request = 1'b1;

        // control reset
        @(posedge vif.clk);
        #(period_ns * 0.3);
        vif.ctl_rst_n = 1'b0;
        regs.reset();
        reads_before = target_read_count;
        writes_before = target_write_count;
        taken = int'(stim.taken_quads - taken_before);
        if (taken == 0)
          report.fail("bench: no quad taken before the control reset");
        repeat (low)
          @(posedge vif.clk);
        #(drive_delay);
        vif.ctl_rst_n = 1'b1;

        // same bases again
        axi_write(12'(ADDR_SURF_BASE), RESET_SURF_BASE);
        axi_write(12'(ADDR_META_BASE), RESET_META_BASE);
        window_reads = target_read_count - reads_before;
        window_writes = target_write_count - writes_before;
        window_total += window_reads + window_writes;
        report.note($sformatf("%0d of %0d quads taken before the reset; %0d reads and %0d write beats from the reset to the second base write's response",
                              taken, RESET_TILES, window_reads, window_writes));

        // rest of the quads
        for (int i = taken; i < RESET_TILES; i++)
          stim.push_lane(quads[i]);
        stim.push_pending();
        checks_at_rest();
        check_all_registers();
        if (target_strays != strays_before)
          report.fail($sformatf("%0d L2 reads or writes left surface 0's target after a control reset %0d cycles into the quads",
                                target_strays - strays_before, offset));
      end
      if (window_total == 0)
        report.fail("bench: no L2 read or write fell between a control reset and the base writes in any round");
      finish_checks();
    endtask

    // CONTROL RESET AT REST, NO BASE WRITTEN
    // 150 quads on tiles 4096 to 4119 of surface 0 and a flush leave their lines resident and clean.
    // Base 0 holds other content at the same tile indices, with the metadata byte of tile t at address
    // t. After a control reset both bases read 0, and 150 quads on those tiles must read each touched
    // tile and its metadata there and blend with that content. The old target is never read or
    // written again.
    localparam int TARGET_TILES = 24;
    localparam int TARGET_QUADS = 150;

    task test_control_reset_target();
      tile_t       sectors;
      logic [7:0]  meta;
      logic [23:0] tile;
      logic [31:0] meta_sector;
      bit          touched [logic [23:0]];
      longint      release_cycle;
      int          low;
      int          strays_before;
      watchdog_cycles = 40000;
      l2.latency = 12;
      sb.moved_surf_base[0] = RESET_SURF_BASE;
      sb.moved_meta_base[0] = RESET_META_BASE;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, BLEND_CTRL_RESET, 32'h0);
      settle_states();
      watch_target();
      aim_target(RESET_SURF_BASE, RESET_META_BASE, RESET_FIRST_TILE, TARGET_TILES);

      report.phase = "old target";
      sb.prepare(0, 24'(RESET_FIRST_TILE), KIND_MIXED);
      for (int n = 0; n < TARGET_QUADS; n++) begin
        tile = 24'(RESET_FIRST_TILE + rng.below(TARGET_TILES));
        stim.push_lane(random_lane(0, tile, 32'hFFFF_FFFF, 80));
      end
      stim.push_pending();
      wait_idle();
      flush();
      wait_idle();
      sb.check_memory();

      // the whole metadata sector
      report.phase = "base 0 laid out";
      for (int index = RESET_FIRST_TILE; index < RESET_FIRST_TILE + 32; index++) begin
        new_target_tile(index, sectors, meta);
        sb.lay_tile(tile_address(32'h0, 24'(index)), meta_address(32'h0, 24'(index)), sectors, meta);
      end

      low = 8 + rng.below(9);
      report.phase = $sformatf("control reset of %0d cycles", low);
      @(posedge vif.clk);
      #(period_ns * 0.3);
      vif.ctl_rst_n = 1'b0;
      regs.reset();
      sb.move_surface(0, 32'h0, 32'h0);
      aim_target(32'h0, 32'h0, RESET_FIRST_TILE, TARGET_TILES);
      strays_before = target_strays;
      repeat (low)
        @(posedge vif.clk);
      #(drive_delay);
      vif.ctl_rst_n = 1'b1;
      release_cycle = vif.cycle;
      while (vif.quad_ready !== 1'b0 && vif.cycle - release_cycle < 64)
        @(negedge vif.clk);
      if (vif.quad_ready !== 1'b0)
        report.fail("quad_ready not held low for the blend-state resend after the control reset");
      while (vif.quad_ready !== 1'b1 && vif.cycle - release_cycle < 20000)
        @(negedge vif.clk);
      if (vif.quad_ready !== 1'b1)
        report.fail($sformatf("quad_ready still low %0d cycles after the control reset", vif.cycle - release_cycle));

      report.phase = "base 0 after the control reset";
      axi_check(12'(ADDR_SURF_BASE), 32'h0);
      axi_check(12'(ADDR_META_BASE), 32'h0);
      for (int n = 0; n < TARGET_QUADS; n++) begin
        tile = 24'(RESET_FIRST_TILE + rng.below(TARGET_TILES));
        touched[tile] = 1'b1;
        stim.push_lane(random_lane(0, tile, 32'hFFFF_FFFF, 80));
      end
      stim.push_pending();
      wait_idle();

      // reads at base 0
      foreach (touched[t])
        if (!target_window_reads.exists(tile_address(32'h0, t)))
          report.fail($sformatf("%s not read at base 0 (%h) after the control reset", sb.name_of(sb.key_of(0, t)),
                                tile_address(32'h0, t)));
      meta_sector = meta_address(32'h0, 24'(RESET_FIRST_TILE));
      if (!target_window_reads.exists(meta_sector))
        report.fail($sformatf("metadata sector %h at base 0 not read after the control reset", meta_sector));
      if (target_strays != strays_before)
        report.fail($sformatf("%0d L2 reads or writes outside base 0's target after the control reset",
                              target_strays - strays_before));
      finish_checks();
    endtask

    // SECOND CONTROL RESET DURING A RETIREMENT
    // Each round places surface 0's old target away from base 0 and offers 150 quads of state 0 on
    // tiles 4096 to 4119, at an L2 round trip of 20 to 60 cycles. ctl_rst_n then falls for 8 to 10
    // cycles, and even rounds write both bases again with their values while odd rounds leave them at
    // 0. Once BUSY reads 0 the old target must hold what those quads made, and ctl_rst_n falls again,
    // 0, about 200, about 500 or 0 to 500 cycles later, while quad_ready is still low for the drop and
    // the metadata cache's sweep. No base is written after it, so the quads that follow must read each
    // tile and its metadata at base 0 and blend with what base 0 holds. The old target is never read
    // or written again.
    localparam logic [31:0] REDO_SURF_BASE = 32'h1078_7B00;
    localparam logic [31:0] REDO_META_BASE = 32'h0801_1D80;
    localparam int          REDO_ROUNDS    = 4;

    task test_control_reset_redo();
      tile_t       sectors;
      logic [7:0]  meta;
      logic [23:0] tile;
      logic [31:0] old_surf;
      logic [31:0] old_meta;
      logic [31:0] meta_sector;
      logic [31:0] status;
      bit          touched [logic [23:0]];
      bit          rewrite;
      bit          ready_low_seen;
      longint      taken_before;
      longint      start;
      longint      release_cycle;
      int          delay;
      int          low;
      int          busy_reads;
      int          strays_before;
      rop_tb_random latency_rng;
      watchdog_cycles = 100000;
      l2.latency = 24;
      sb.moved_surf_base[0] = REDO_SURF_BASE;
      sb.moved_meta_base[0] = REDO_META_BASE;
      start_run();
      report.phase = "setup";
      program_layout();
      write_state(0, BLEND_CTRL_RESET, 32'h0);
      settle_states();
      sb.prepare(0, 24'(RESET_FIRST_TILE), KIND_MIXED);
      latency_rng = rng.split();
      fork
        vary_l2_latency(latency_rng, 20, 60);
      join_none
      watch_target();
      watch_left_targets();
      ready_low_seen = 1'b0;

      for (int round = 0; round < REDO_ROUNDS; round++) begin
        case (round)
          0:       delay = 0;
          1:       delay = 190 + rng.below(21);
          2:       delay = 480 + rng.below(21);
          default: delay = rng.below(501);
        endcase
        rewrite = (round % 2 == 0);
        old_surf = REDO_SURF_BASE + 32'h0001_0000 * 32'(round);
        old_meta = REDO_META_BASE + 32'h0000_0100 * 32'(round);

        // old target
        report.phase = $sformatf("round %0d, old target", round);
        if (round > 0) begin
          for (int index = RESET_FIRST_TILE; index < RESET_FIRST_TILE + 32; index++) begin
            new_target_tile(index, sectors, meta);
            sb.lay_tile(tile_address(old_surf, 24'(index)), meta_address(old_meta, 24'(index)), sectors, meta);
          end
          axi_write(12'(ADDR_SURF_BASE), old_surf);
          axi_write(12'(ADDR_META_BASE), old_meta);
          sb.move_surface(0, old_surf, old_meta);
        end
        aim_target(old_surf, old_meta, RESET_FIRST_TILE, TARGET_TILES);

        // base 0, whole metadata sector
        for (int index = RESET_FIRST_TILE; index < RESET_FIRST_TILE + 32; index++) begin
          new_target_tile(index, sectors, meta);
          sb.lay_tile(tile_address(32'h0, 24'(index)), meta_address(32'h0, 24'(index)), sectors, meta);
        end

        // quads before the first reset
        taken_before = stim.taken_quads;
        for (int n = 0; n < TARGET_QUADS; n++) begin
          tile = 24'(RESET_FIRST_TILE + rng.below(TARGET_TILES));
          stim.push_lane(random_lane(0, tile, 32'hFFFF_FFFF, 70));
        end
        stim.push_pending();
        wait_drained();
        cycles(rng.below(40));
        if (stim.taken_quads - taken_before != TARGET_QUADS)
          report.fail($sformatf("bench: %0d of %0d quads taken before the first control reset",
                                stim.taken_quads - taken_before, TARGET_QUADS));

        // first control reset
        low = 8 + rng.below(3);
        report.phase = $sformatf("round %0d, first control reset of %0d cycles", round, low);
        @(posedge vif.clk);
        #(period_ns * 0.3);
        vif.ctl_rst_n = 1'b0;
        regs.reset();
        repeat (low)
          @(posedge vif.clk);
        #(drive_delay);
        vif.ctl_rst_n = 1'b1;
        if (rewrite) begin
          axi_write(12'(ADDR_SURF_BASE), old_surf);
          axi_write(12'(ADDR_META_BASE), old_meta);
        end

        // write-back at the old bases
        start = vif.cycle;
        busy_reads = 0;
        status = 32'h1;
        while (status[STATUS_BUSY] !== 1'b0 && vif.cycle - start < 20000) begin
          read_status(status, 1'b1);
          if (status[STATUS_BUSY] === 1'b1)
            busy_reads++;
        end
        if (status[STATUS_BUSY] !== 1'b0)
          report.fail("BUSY still set 20000 cycles after the first control reset");
        report.note($sformatf("BUSY read 1 %0d times and 0 %0d cycles after the port came back; %0d write beats since the run began",
                              busy_reads, vif.cycle - start, target_write_count));
        sb.check_memory();
        leave_target(tile_address(old_surf, 24'(RESET_FIRST_TILE)), tile_address(old_surf, 24'(RESET_FIRST_TILE + 32)));
        leave_target(meta_address(old_meta, 24'(RESET_FIRST_TILE)), meta_address(old_meta, 24'(RESET_FIRST_TILE + 32)));

        // second control reset
        cycles(delay);
        low = 12 + rng.below(5);
        report.phase = $sformatf("round %0d, second control reset of %0d cycles %0d cycles after BUSY read 0", round,
                                 low, delay);
        @(posedge vif.clk);
        #(period_ns * 0.3);
        if (vif.quad_ready === 1'b0)
          ready_low_seen = 1'b1;
        report.note($sformatf("quad_ready %b as ctl_rst_n falls again", vif.quad_ready));
        vif.ctl_rst_n = 1'b0;
        regs.reset();
        sb.move_surface(0, 32'h0, 32'h0);
        aim_target(32'h0, 32'h0, RESET_FIRST_TILE, TARGET_TILES);
        strays_before = target_strays;
        repeat (low)
          @(posedge vif.clk);
        #(drive_delay);
        vif.ctl_rst_n = 1'b1;
        release_cycle = vif.cycle;
        while (vif.quad_ready !== 1'b1 && vif.cycle - release_cycle < 20000)
          @(negedge vif.clk);
        if (vif.quad_ready !== 1'b1)
          report.fail($sformatf("quad_ready still low %0d cycles after the second control reset",
                                vif.cycle - release_cycle));
        report.note($sformatf("quad_ready rose %0d cycles after ctl_rst_n", vif.cycle - release_cycle));

        // quads at base 0
        report.phase = $sformatf("round %0d, base 0 after the second control reset", round);
        check_all_registers();
        touched.delete();
        for (int n = 0; n < TARGET_QUADS; n++) begin
          tile = 24'(RESET_FIRST_TILE + rng.below(TARGET_TILES));
          touched[tile] = 1'b1;
          stim.push_lane(random_lane(0, tile, 32'hFFFF_FFFF, 70));
        end
        stim.push_pending();
        wait_idle();

        // reads at base 0
        foreach (touched[t])
          if (!target_window_reads.exists(tile_address(32'h0, t)))
            report.fail($sformatf("%s not read at base 0 (%h) after the second control reset",
                                  sb.name_of(sb.key_of(0, t)), tile_address(32'h0, t)));
        meta_sector = meta_address(32'h0, 24'(RESET_FIRST_TILE));
        if (!target_window_reads.exists(meta_sector))
          report.fail($sformatf("metadata sector %h at base 0 not read after the second control reset", meta_sector));

        flush();
        wait_idle();
        sb.check_memory();
        if (target_strays != strays_before)
          report.fail($sformatf("%0d L2 reads or writes outside base 0's target after the second control reset",
                                target_strays - strays_before));
      end
      if (!ready_low_seen)
        report.fail("bench: quad_ready was high at every second control reset");
      finish_checks();
    endtask

    // HIT THROUGHPUT BY PIXEL SPACING
    // Every quad hits, and each beat carries one quad to each slice. The distributor holds back a quad
    // one or two behind another on the same tile and position of its slice, so the rate falls where
    // a slice's quads repeat a position within three. The rates are printed and not judged, and the
    // specification's figure stays the workload run's.
    localparam int HIT_PATTERN_BEATS = 600;
    localparam int HIT_RANDOM_BEATS = 12000;

    task hit_pattern(string name, int beats, int period, bit halves);
      real    rate;
      int     pos;
      logic [3:0] coverage;
      logic [23:0] tile;
      report.phase = $sformatf("hits, %s", name);
      stim.measure_start();
      for (int b = 0; b < beats; b++)
        for (int s = 0; s < 4; s++) begin
          coverage = 4'hF;
          if (period == 0) begin
            tile = slice_tile(s, rng.below(32));
            pos = rng.below(16);
          end else begin
            tile = slice_tile(s, 5 + s);
            pos = (3 * s + b % period) % 16;
            if (halves)
              coverage = (b % 2 == 0) ? 4'h3 : 4'hC;
          end
          stim.push_lane(make_lane(1, tile, pos, rng.color4() & {4{32'h3F3F_3F3F}}, coverage));
        end
      wait_drained();
      rate = real'(stim.accept_quads) / real'(stim.accept_last - stim.accept_first + 1) / 4.0;
      report.note($sformatf("%s: %0.3f quads a clock per lane, %0d quads in %0d cycles", name, rate, stim.accept_quads,
                            stim.accept_last - stim.accept_first + 1));
      wait_idle();
    endtask

    task test_hit_rate();
      watchdog_cycles = 60000;
      l2.latency = 8;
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

      hit_pattern("one pixel every quad", HIT_PATTERN_BEATS, 1, 1'b0);
      hit_pattern("one pixel every second quad", HIT_PATTERN_BEATS, 2, 1'b0);
      hit_pattern("one pixel every third quad", HIT_PATTERN_BEATS, 3, 1'b0);
      hit_pattern("disjoint pixels of one position", HIT_PATTERN_BEATS, 1, 1'b1);
      hit_pattern("random over 32 tiles and 16 positions", HIT_RANDOM_BEATS, 0, 1'b0);
      finish_checks();
    endtask

    // METADATA CACHE UNDER WRITE TRAFFIC
    // After a core reset at rest, which clears the cache, metadata sectors are read one at a time,
    // so that each is probed and installed in full. The sectors of surface 0's tile indices 0 to 63
    // fill sets 0 to 63. Slice 0's tile B lies 1,024 tiles further on, so its sector's words fill
    // sets 72 to 79 with a tag of their own. No word is ever evicted.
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

    task metadata_under_writes();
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
      l2.latency = 8;
      write_state(0, state_replace(0), 32'h0);
      settle_states();
      warm_sectors();
      probes_beside_updates();
      held_write_backs();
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
        "control_reset_traffic": test_control_reset_traffic();
        "control_reset_target":  test_control_reset_target();
        "control_reset_redo":    test_control_reset_redo();
        "surface_base":   test_surface_base();
        "delta_width":    test_delta_width();
        "miss_bandwidth": test_miss_bandwidth();
        "flush_resend":   test_flush_resend();
        "reset_pulse":    test_reset_pulse();
        "hit_rate":       test_hit_rate();
        "codec":      test_codec();
        "regs":       test_regs();
        "random":     test_random();
        default:      report.fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
