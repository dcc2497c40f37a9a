--- a/tb/rop_tb_env.sv
+++ b/tb/rop_tb_env.sv
@@ -129,6 +129,7 @@
     int     release_cycles = 16;            // first credits this many cycles after rst_n rises
     bit     slow_reads [logic [31:0]];      // reads of these addresses take slow_extra cycles more
     int     slow_extra = 0;
+    longint release_at [logic [31:0]];      // reads of these addresses not sent before this bench cycle
     int     credit_limit = 16;
     int     outstanding = 0;                // reads not yet answered in full
     int     read_credits_held = 0;          // granted to the block and not yet spent
@@ -215,6 +216,7 @@
 
   typedef struct packed {
     logic        is_tile;
+    logic        reserved;                  // a tile read whose metadata gives the reserved mode
     logic [31:0] key;
   } monitor_read_t;
 
@@ -263,6 +265,10 @@
     int          idle_after_metadata = 0;       // cycles without a fill beat since, while measuring
     int unsigned written_back [$];                // tiles whose write-back ended, in order
 
+    // FILL_REJECT as the block must hold it
+    bit          fill_reject = 1'b0;
+    longint      reject_beat = -1000;             // fill beat of the last reserved-mode tile
+
     function new(rop_tb_report report, rop_tb_random random, rop_tb_memory memory);
       this.report = report;
       this.random = random;
@@ -653,6 +659,8 @@
         key = block_owner[address[31:8]] - 1;
         entry.is_tile = 1'b1;
         entry.key = key;
+        // the encoder never writes the reserved mode, so a tile written back is never rejected
+        entry.reserved = !written.exists(key) && base_meta[key][1:0] == MODE_RESERVED;
         if (address[7:0] != 8'd0)
           report.fail($sformatf("tile read at %h does not start at the tile's first sector", address));
         if (int'(length) + 1 != read_expect[key])
@@ -681,6 +689,10 @@
       end
       entry = monitor_reads[0];
       after_metadata = !entry.is_tile;
+      if (monitor_beat == 0 && entry.reserved) begin
+        fill_reject = 1'b1;
+        reject_beat = cycle;
+      end
       if (monitor_beat == 0 && entry.is_tile) begin
         if (cycle - last_tile_fill < tile_fill_gap_min)
           tile_fill_gap_min = int'(cycle - last_tile_fill);
@@ -695,6 +707,13 @@
       end
     endfunction
 
+    // A clear at the control clock edge that closes cycle clear_cycle keeps a reject whose beat b
+    // has b + 3 at that edge or later
+    function void clear_fill_reject(longint clear_cycle);
+      if (reject_beat + 3 < clear_cycle)
+        fill_reject = 1'b0;
+    endfunction
+
     function void monitor_fill_idle();
       if (after_metadata)
         idle_after_metadata++;
@@ -746,6 +765,7 @@
     // since the last check may hold new sectors under an old metadata byte, so they leave the check.
     function void core_reset_snapshot();
       logic [7:0] meta;
+      fill_reject = 1'b0;
       foreach (written_since_check[key])
         tainted[key] = 1'b1;
       foreach (expected_tile[key]) begin
--- a/tb/rop_tb_l2.sv
+++ b/tb/rop_tb_l2.sv
@@ -159,6 +159,9 @@
         request.due = cycle + longint'(state.latency);
         if (state.slow_reads.exists(rd_addr))
           request.due += longint'(state.slow_extra);
+        // release_at counts as the bench does, one ahead of this model's cycle
+        if (state.release_at.exists(rd_addr) && request.due < state.release_at[rd_addr] - 1)
+          request.due = state.release_at[rd_addr] - 1;
         for (int k = 0; k < 8; k++)
           request.data[256*k +: 256] = (k < int'(request.count)) ? memory.peek(rd_addr + 32'(32 * k)) : '0;
         reads.push_back(request);
--- a/tb/rop_tb_pkg.sv
+++ b/tb/rop_tb_pkg.sv
@@ -22,6 +22,7 @@
   localparam int STATUS_BUSY       = 0;
   localparam int STATUS_FLUSH_DONE = 1;
   localparam int STATUS_FLUSHING   = 2;
+  localparam int STATUS_FILL_REJECT = 3;
 
   // Planned blend lanes per slice; a bench cannot read the parameter
   localparam int BLEND_LANES = 4;
--- a/tb/rop_tb_seq.sv
+++ b/tb/rop_tb_seq.sv
@@ -93,6 +93,8 @@
       #(drive_delay);
     endtask
 
+    longint write_response_edge;        // the core cycle closed by the edge at which bvalid rose
+
     task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
       bit address_done;
       bit data_done;
@@ -111,6 +113,7 @@
         data_delay = write_jitter.below(3);
       end
       waited = 0;
+      write_response_edge = -1;
       ctl_sample_point();
       ctl_drive_point();
       while (!response_done) begin
@@ -126,6 +129,8 @@
         ctl_sample_point();
         if (vif.ctl_bvalid === 1'b1 && !(address_done && data_done))
           report.fail($sformatf("control write %h: bvalid before address and data were taken", address));
+        if (vif.ctl_bvalid === 1'b1 && write_response_edge < 0)
+          write_response_edge = vif.cycle - 2;
         if (vif.ctl_awvalid && vif.ctl_awready === 1'b1)
           address_done = 1'b1;
         if (vif.ctl_wvalid && vif.ctl_wready === 1'b1)
@@ -146,6 +151,8 @@
       vif.ctl_wvalid = 1'b0;
       vif.ctl_bready = 1'b0;
       regs.write(address, data, strobe);
+      if (address[11:2] == ADDR_STATUS[11:2] && strobe[0] && data[STATUS_FILL_REJECT])
+        sb.clear_fill_reject(write_response_edge);
     endtask
 
     // steady reads take the data in the first cycle that it is offered, whatever axi_jitter says
@@ -294,8 +301,9 @@
         report.fail("reads outstanding at rest");
       wait_idle();
       read_status(status);
-      if (status !== 32'h0)
-        report.fail($sformatf("STATUS reads %h at rest after a flush, expected 0", status));
+      if (status !== 32'(sb.fill_reject) << STATUS_FILL_REJECT)
+        report.fail($sformatf("STATUS reads %h at rest after a flush, expected %h", status,
+                              32'(sb.fill_reject) << STATUS_FILL_REJECT));
       check_counters();
     endtask
 
@@ -1091,6 +1099,112 @@
       finish_checks();
     endtask
 
+    // FILL REJECT FLAG
+    // STATUS bit 3 is set by the fill of a reserved-mode tile and cleared by writing 1 to it. A new
+    // reserved-mode tile from index base on is missed for each step. In the sweep, each tile's read
+    // is held until a chosen cycle, so that its reject falls from two cycles before to two cycles
+    // after the control clock edge at which a clear completes. The flag must then read 0 only where
+    // the reject came before that edge.
+    task reject_miss(logic [23:0] tile, longint release_cycle);
+      sb.prepare(0, tile, KIND_RAW);
+      if (release_cycle >= 0)
+        l2.release_at[sb.key_tile_address(sb.key_of(0, tile))] = release_cycle;
+      stim.push_lane(make_lane(0, tile, 0, rng.color4(), 4'hF));
+      stim.push_pending();
+    endtask
+
+    task fill_reject_flag(int base);
+      logic [31:0] status_set;
+      logic [31:0] status;
+      longint      start;
+      longint      lag;
+      longint      clear_cycle;
+      longint      reject_before;
+      int          index;
+      bit          same_edge_seen;
+      report.phase = "fill reject flag";
+      status_set = 32'h1 << STATUS_FILL_REJECT;
+      if (!sb.fill_reject)
+        report.fail("bench: no reserved-mode tile was filled before the flag is tested");
+      axi_check(ADDR_STATUS, status_set);
+      axi_write(ADDR_STATUS, status_set, 4'b1110);
+      axi_check(ADDR_STATUS, status_set);
+      axi_write(ADDR_STATUS, ~status_set);
+      axi_check(ADDR_STATUS, status_set);
+
+      // the clear, timed from a sample point for the sweep below
+      ctl_sample_point();
+      start = vif.cycle;
+      axi_write(ADDR_STATUS, status_set);
+      lag = write_response_edge - start;
+      axi_check(ADDR_STATUS, 32'h0);
+
+      for (int k = 0; k < 6; k++)
+        sb.plan(0, slice_tile(1, base + k), KIND_RESERVED);
+      index = base;
+      reject_miss(slice_tile(1, index), -1);
+      index++;
+      wait_idle();
+      axi_check(ADDR_STATUS, status_set);
+
+      same_edge_seen = 1'b0;
+      for (int offset = -2; offset <= 2; offset++) begin
+        report.phase = $sformatf("reject %0d cycles after a clear", offset);
+        ctl_sample_point();
+        clear_cycle = vif.cycle + 300;
+        reject_before = sb.reject_beat;
+        reject_miss(slice_tile(1, index), clear_cycle - 3 + offset);
+        while (vif.cycle < clear_cycle - lag)
+          ctl_sample_point();
+        axi_write(ADDR_STATUS, status_set);
+        wait_idle();
+        read_status(status);
+        if (sb.reject_beat == reject_before)
+          report.fail($sformatf("bench: tile %h was not filled as a reserved-mode tile", slice_tile(1, index)));
+        report.note($sformatf("reject at the edge closing cycle %0d, clear at the one closing %0d, FILL_REJECT reads %b",
+                              sb.reject_beat + 3, write_response_edge, status[STATUS_FILL_REJECT]));
+        if (sb.reject_beat + 3 == write_response_edge)
+          same_edge_seen = 1'b1;
+        if (status[STATUS_FILL_REJECT] !== (sb.reject_beat + 3 >= write_response_edge))
+          report.fail($sformatf("FILL_REJECT reads %b after a reject at the edge closing cycle %0d and a clear at the one closing %0d",
+                                status[STATUS_FILL_REJECT], sb.reject_beat + 3, write_response_edge));
+        index++;
+      end
+      if (!same_edge_seen)
+        report.fail("bench: no reject fell at the edge of a clear");
+      l2.release_at.delete();
+    endtask
+
+    // FILL REJECT CLEAR TAKEN AS A CORE RESET BEGINS
+    // STATUS is written with 0x8 under strobe 0x1, and its address and data are taken at the control
+    // clock edge that closes the first cycle of a core reset of 2 to 12 cycles. The write waits until
+    // the core has left the reset, which clears the flag, so STATUS then reads 0. A reserved-mode fill
+    // sets the flag before each reset, which shows that it still works after the one before.
+    task test_reject_reset();
+      logic [31:0] status_set;
+      watchdog_cycles = 40000;
+      l2.latency = 8;
+      start_run();
+      report.phase = "setup";
+      program_layout();
+      write_state(0, state_replace(0), 32'h0);
+      settle_states();
+      status_set = 32'h1 << STATUS_FILL_REJECT;
+      for (int k = 0; k < 11; k++)
+        sb.plan(0, slice_tile(1, k), KIND_RESERVED);
+
+      for (int low = 2; low <= 12; low++) begin
+        report.phase = $sformatf("clear taken as a reset of %0d cycles begins", low);
+        reject_miss(slice_tile(1, low - 2), -1);
+        wait_idle();
+        axi_check(ADDR_STATUS, status_set);
+        write_across_reset(ADDR_STATUS, status_set, 4'h1, low);
+        wait_idle();
+        axi_check(ADDR_STATUS, 32'h0);
+      end
+      finish_checks();
+    endtask
+
     // Reserved metadata mode, and the encoder's choice on tiles of every structure
     task test_codec();
       kind_t kinds [12];
@@ -1125,6 +1239,8 @@
       end
       wait_idle();
 
+      fill_reject_flag(60);
+
       report.phase = "encoder choice";
       kinds[0] = KIND_PLANE;
       kinds[1] = KIND_PLANE_AS_RAW;
@@ -2770,6 +2886,7 @@
         "flush_resend":   test_flush_resend();
         "reset_pulse":    test_reset_pulse();
         "hit_rate":       test_hit_rate();
+        "reject_reset":   test_reject_reset();
         "codec":      test_codec();
         "regs":       test_regs();
         "random":     test_random();
