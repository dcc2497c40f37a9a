--- a/tb/rop_tb_seq.sv
+++ b/tb/rop_tb_seq.sv
@@ -1981,6 +1981,52 @@
       l2.slow_extra = 0;
     endtask
 
+    // MISS QUEUE KEPT ENTRY
+    // From an empty slice, one quad a cycle to two new tiles of slice 0 whose reads are held long at
+    // the L2 slice. Every quad waits in the miss queue, and the slice stops with one of its 16
+    // entries free: 15 quads in the queue and one quad in each beat of the distributor's buffer.
+    localparam int QUEUE_KEPT_QUADS = 15;
+
+    task test_queue_reserve();
+      logic [23:0] tiles [2];
+      longint      taken_before;
+      int          taken;
+      watchdog_cycles = 20000;
+      l2.latency = 8;
+      start_run();
+      report.phase = "setup";
+      program_layout();
+      write_state(0, state_replace(0), 32'h0);
+      settle_states();
+
+      report.phase = "queue filled, reads held";
+      l2.slow_extra = 300;
+      for (int k = 0; k < 2; k++) begin
+        tiles[k] = slice_tile(0, k);
+        sb.prepare(0, tiles[k], KIND_RAW);
+        l2.slow_reads[sb.key_tile_address(sb.key_of(0, tiles[k]))] = 1'b1;
+      end
+      taken_before = stim.taken_quads;
+      for (int n = 0; n < 24; n++) begin
+        stim.push_lane(make_lane(0, tiles[n / 16], n % 16, rng.color4(), 4'hF));
+        stim.push_pending();
+      end
+      cycles(120);
+      taken = int'(stim.taken_quads - taken_before);
+      report.note($sformatf("%0d quads taken before the south port stopped", taken));
+      if (taken != QUEUE_KEPT_QUADS + 2)
+        report.fail($sformatf("slice 0 took %0d quads with its fills held, expected %0d in its miss queue and 2 in the distributor",
+                              taken, QUEUE_KEPT_QUADS));
+      if (vif.quad_ready !== 1'b0)
+        report.fail("quad_ready high with the miss queue full");
+
+      report.phase = "reads released";
+      wait_idle();
+      l2.slow_reads.delete();
+      l2.slow_extra = 0;
+      finish_checks();
+    endtask
+
     task run(string test_name);
       case (test_name)
         "workload":   test_workload();
@@ -1993,6 +2039,7 @@
         "codec":      test_codec();
         "regs":       test_regs();
         "random":     test_random();
+        "queue_reserve": test_queue_reserve();
         default:      report.fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
--- a/designs/rop_slice.json
+++ b/designs/rop_slice.json
@@ -84,7 +84,8 @@
       "+test=codec",
       "+test=regs",
       "+test=random +seed=1",
-      "+test=surface_base"
+      "+test=surface_base",
+      "+test=queue_reserve"
     ]
   },
   "spec": "doc/specification.rst",
