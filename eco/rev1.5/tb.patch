Specification revision 1.5: stream readys and match_valid low from edge 1 of a core reset, in the bench with held streams
Applied by make (rev-1.5) after the revision 1.1 and 1.3 patches and eco/rev1.5/rtl.patch, to copies in build/rev1.5.

--- a/tb/hjt_slice_tb.sv
+++ b/tb/hjt_slice_tb.sv
@@ -18,6 +18,7 @@
   localparam int RESET_REACH_EDGES = 3;
   localparam int SWEEP_READY_MIN = 256;
   localparam int SWEEP_READY_MAX = 272;
+  localparam int SWEEP_STALL_EDGE = 4;
 
   localparam longint WATCHDOG_EDGES = 400000;
   localparam int AXIL_TIMEOUT = 400;
@@ -167,6 +168,8 @@
 
   // clk monitor state
   int              rst_low_count = 0;
+  bit [1:0]        rst_low_edges = '0;
+  longint unsigned reset_start_edge = 0;
   longint unsigned release_edge = 0;
   bit              sweep_watch = 1'b0;
   bit              expect_enable = 1'b1;
@@ -183,6 +186,9 @@
   longint unsigned words_taken = 0;
   longint unsigned last_accept_edge = 0;
   int              ready_low_run = 0;
+  int              edge_one_builds = 0;
+  int              edge_one_probes = 0;
+  int              edge_one_words = 0;
 
   // acceptance and word records
   bit              record_builds = 1'b0;
@@ -374,6 +380,8 @@
     bit probe_now;
     bit match_now;
     bit stale;
+    bit core_in_reset;
+    bit key_lost;
 
     edge_now = clk_edge;
     build_now = (build_valid === 1'b1) && (build_ready === 1'b1);
@@ -390,14 +398,39 @@
     // Enable the checks once the first core reset has reached the outputs
     if (!checks_on && rst_low_count >= RESET_REACH_EDGES) checks_on = 1'b1;
 
+    // Follow core_reset from the rst_n of two edges back
+    // core_reset rises at edge 1 and falls at edge N + 1, so it is high before
+    // this edge when rst_n was sampled low two edges ago. A key taken from
+    // edge 1 to edge N + 1 is lost with the reset.
+    core_in_reset = rst_low_edges[1];
+    key_lost = rst_low_edges[0] || rst_low_edges[1];
+
     if (checks_on) begin
       // no unknown control output
       if ($isunknown({build_ready, probe_ready, match_valid}))
         fail("build_ready, probe_ready or match_valid is unknown");
 
-      // readys and match_valid low in a core reset
-      if (rst_low_count >= RESET_REACH_EDGES && (build_ready === 1'b1 || probe_ready === 1'b1 || match_valid === 1'b1))
-        fail("build_ready, probe_ready or match_valid high in a core reset");
+      // readys and match_valid low from edge 1 of a core reset to edge N + 1
+      if (core_in_reset && (build_ready === 1'b1 || probe_ready === 1'b1 || match_valid === 1'b1))
+        fail($sformatf("build_ready %b, probe_ready %b, match_valid %b before edge %0d of a core reset",
+                       build_ready, probe_ready, match_valid, edge_now - reset_start_edge));
+
+      // no transfer while core_reset is high
+      if (core_in_reset && build_now)
+        fail($sformatf("build row %0d transferred at edge %0d of a core reset", build_data[58:32],
+                       edge_now - reset_start_edge));
+      if (core_in_reset && probe_now)
+        fail($sformatf("probe row %0d transferred at edge %0d of a core reset", probe_data[58:32],
+                       edge_now - reset_start_edge));
+      if (core_in_reset && match_now)
+        fail($sformatf("match word transferred at edge %0d of a core reset", edge_now - reset_start_edge));
+
+      // count the takes at edge 1, which the held streams must reach
+      if (!rst_n && rst_low_count == 1) begin
+        if (build_now) edge_one_builds++;
+        if (probe_now) edge_one_probes++;
+        if (match_valid === 1'b1) edge_one_words++;
+      end
 
       // readys low through the sweep after a core reset
       if (sweep_watch && rst_n) begin
@@ -427,7 +460,7 @@
 
       // acceptance in order, build first
       if (build_now) begin
-        model.insert(build_data[31:0], build_data[58:32]);
+        if (!key_lost) model.insert(build_data[31:0], build_data[58:32]);
         builds_accepted++;
         last_accept_edge = edge_now;
         build_row_edge[build_data[58:32]] = edge_now;
@@ -435,7 +468,7 @@
         if (build_data[63:59] != 0) fail("bench drove a build with nonzero bits 63:59");
       end
       if (probe_now) begin
-        void'(model.probe(probe_data[31:0], probe_data[58:32]));
+        if (!key_lost) void'(model.probe(probe_data[31:0], probe_data[58:32]));
         probes_accepted++;
         last_accept_edge = edge_now;
         probe_row_edge[probe_data[58:32]] = edge_now;
@@ -461,7 +494,9 @@
       end
 
       // stall cycles
-      if (rst_n && rst_low_count == 0
+      // The first sweep edge after a core reset is N + 3 and zeroes STALLS,
+      // so the stall cycles before edge N + 4 are not counted.
+      if (rst_n && rst_low_count == 0 && !(sweep_watch && edge_now - release_edge < SWEEP_STALL_EDGE)
           && ((build_valid === 1'b1 && build_ready !== 1'b1) || (probe_valid === 1'b1 && probe_ready !== 1'b1)))
         stall_count++;
 
@@ -481,8 +516,10 @@
     prev_match_data = match_data;
 
     // Track rst_n; the model follows the table back to empty
+    rst_low_edges = {rst_low_edges[0], !rst_n};
     if (!rst_n) begin
       if (rst_low_count == 0) begin
+        reset_start_edge = edge_now;
         model.reset();
         stall_count = '0;
         expect_enable = 1'b1;
@@ -1562,6 +1599,101 @@
     push_mixed(count, 40);
   endtask
 
+  // Keep both queues deep enough for a new key after every transfer
+  task automatic fill_stream_queues(int depth);
+    while (build_queue.size() < depth) push_build(($urandom_range(99) < 20) ? some_known_key() : $urandom);
+    while (probe_queue.size() < depth) push_probe(($urandom_range(99) < 70) ? some_known_key() : $urandom);
+  endtask
+
+  // Apply a core reset with the stream drivers left running
+  // Call on a falling edge of clk. Unlike pulse_core_reset, the streams keep
+  // their keys, so valid stays high through the reset and the sweep.
+  task automatic hold_core_reset(int cycles);
+    rst_n = 1'b0;
+    repeat (cycles) @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // Core resets with both streams valid on every edge
+  task automatic resets_under_held_streams();
+    int starts[] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 25, 60, 131};
+    bit [31:0] fresh_keys[$];
+    bit [31:0] key;
+    int waited;
+
+    note("reset_core: core resets in mid-traffic with build_valid and probe_valid held high");
+    build_gap_pct = 0;
+    probe_gap_pct = 0;
+    match_ready_pct = 70;
+    edge_one_builds = 0;
+    edge_one_probes = 0;
+    foreach (starts[i]) begin
+      wait_streams_ready();
+      fill_stream_queues(64);
+      wait_edges(starts[i]);
+      if (build_valid !== 1'b1 || probe_valid !== 1'b1) fail("bench: a stream was idle when rst_n fell");
+      hold_core_reset(CORE_RESET_CYCLES + i % 3);
+      access_after_reset(1'b1);
+      if (build_valid !== 1'b1 || probe_valid !== 1'b1) fail("bench: a stream was idle after the core reset");
+    end
+    note($sformatf("reset_core: of %0d core resets, %0d took a build and %0d a probe at edge 1", starts.size(),
+                   edge_one_builds, edge_one_probes));
+    if (edge_one_builds == 0 || edge_one_probes == 0) fail("bench: a stream took no key at edge 1 of a core reset");
+
+    // Build fresh keys, then probe them with match_ready low, so that words
+    // wait at the port. Odd rounds raise match_ready again at edge 1.
+    note("reset_core: core resets with a match word waiting and match_ready low");
+    edge_one_words = 0;
+    for (int round = 0; round < 6; round++) begin
+      wait_streams_ready();
+      match_ready_pct = 0;
+      fresh_keys.delete();
+      for (int i = 0; i < 24; i++) begin
+        key = $urandom;
+        push_build(key);
+        fresh_keys.push_back(key);
+      end
+      while (build_queue.size() > 0) @(negedge clk);
+      foreach (fresh_keys[i]) push_probe(fresh_keys[i]);
+      fill_stream_queues(64);
+
+      waited = 0;
+      while ((match_valid !== 1'b1 || waited < 2 + round * 3) && waited < QUIET_TIMEOUT) begin
+        @(negedge clk);
+        fill_stream_queues(16);
+        waited++;
+      end
+      if (match_valid !== 1'b1) fail("bench: no match word waiting when rst_n fell");
+      if (build_valid !== 1'b1 || probe_valid !== 1'b1) fail("bench: a stream was idle when rst_n fell");
+      fork
+        hold_core_reset(CORE_RESET_CYCLES + round % 2);
+        if (round % 2 == 1) begin
+          @(negedge clk);
+          match_ready_pct = 100;
+        end
+      join
+      match_ready_pct = 70;
+      access_after_reset(1'b1);
+    end
+    note($sformatf("reset_core: a match word waited at edge 1 in %0d of 6 core resets", edge_one_words));
+    if (edge_one_words < 6) fail("bench: a core reset came with no match word waiting");
+
+    // Probe fresh keys, so that the table after the last reset returns matches
+    wait_streams_ready();
+    match_ready_pct = 100;
+    fresh_keys.delete();
+    for (int i = 0; i < 40; i++) begin
+      key = $urandom;
+      push_build(key);
+      if (i % 4 == 0) push_build(key);
+      fresh_keys.push_back(key);
+    end
+    wait_streams_sent("builds after the core resets with held streams");
+    foreach (fresh_keys[i]) push_probe(fresh_keys[i]);
+    wait_quiet("probes after the core resets with held streams");
+    check_counters("after the core resets with held streams");
+  endtask
+
   // 5. Core reset alone
   task automatic run_reset_core();
     int write_edges;
@@ -1694,6 +1826,8 @@
     match_ready_pct = 100;
     wait_quiet("traffic after the core resets");
     check_counters("after the core resets");
+
+    resets_under_held_streams();
   endtask
 
   // 6. AXI4-Lite reset alone
