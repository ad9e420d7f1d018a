Specification revision 1.1: MAX_DISTANCE and the revision field of ID in the benches
Applied by make (rev-1.1) to copies of the 1.0 benches in build/rev1.1.

--- a/tb/hjt_ref_model.sv
+++ b/tb/hjt_ref_model.sv
@@ -36,6 +36,7 @@
     bit [31:0] dropped;
     bit [31:0] displacements;
     bit [31:0] occupancy;
+    bit [3:0]  largest_distance;
     bit overflow;
 
     // Reads of each bank's macros since the last core reset. A clear keeps
@@ -118,6 +119,7 @@
       dropped = 0;
       displacements = 0;
       occupancy = 0;
+      largest_distance = 0;
       overflow = 0;
     endfunction
 
@@ -136,6 +138,20 @@
       bank_reads[bank_of(next_bucket(bucket))]++;
     endfunction
 
+    function void took_slot(bit [3:0] distance);
+      if (distance > largest_distance) largest_distance = distance;
+    endfunction
+
+    // Largest distance among the stored entries, from the slots themselves
+    function bit [3:0] stored_distance();
+      bit [3:0] largest;
+      largest = 0;
+      foreach (slots[i]) begin
+        if (slots[i].valid && slots[i].distance > largest) largest = slots[i].distance;
+      end
+      return largest;
+    endfunction
+
     function void insert(bit [31:0] key, bit [26:0] row);
       entry_t carried;
       entry_t resident;
@@ -158,6 +174,7 @@
         if (empty_slot >= 0) begin
           slots[bucket * SLOTS + empty_slot] = carried;
           occupancy++;
+          took_slot(carried.distance);
           chain_end(bucket);
           return;
         end
@@ -173,6 +190,7 @@
         if (victim >= 0) begin
           resident = slots[bucket * SLOTS + victim];
           slots[bucket * SLOTS + victim] = carried;
+          took_slot(carried.distance);
           carried = resident;
           displacements++;
         end
--- a/tb/hjt_slice_tb.sv
+++ b/tb/hjt_slice_tb.sv
@@ -11,6 +11,7 @@
   localparam int NUM_BUCKETS = NUM_BANKS * 256;
   localparam int FILL_KEYS = (85 * 1024 * NUM_BANKS + 50) / 100;
   localparam int WORKLOAD_PROBES = 4096;
+  localparam int HOT_HOME_ROUNDS = 16;
 
   localparam int CORE_RESET_CYCLES = 16;
   localparam int AXIL_RESET_CYCLES = 8;
@@ -35,8 +36,11 @@
   localparam bit [11:0] REG_DISPLACEMENTS = 12'h020;
   localparam bit [11:0] REG_OCCUPANCY = 12'h024;
   localparam bit [11:0] REG_STALLS = 12'h028;
+  localparam bit [11:0] REG_MAX_DISTANCE = 12'h02C;
 
-  localparam bit [31:0] ID_VALUE = 32'h484A_0100 | 32'(NUM_BANKS);
+  localparam bit [31:0] ID_VALUE = 32'h484A_1100 | 32'(NUM_BANKS);
+  localparam int ID_MAJOR = 1;
+  localparam int ID_MINOR = 1;
   localparam bit [31:0] CTRL_ENABLE = 32'h1;
   localparam bit [31:0] CTRL_CLEAR = 32'h2;
   localparam bit [31:0] STATUS_BUSY = 32'h1;
@@ -505,6 +509,28 @@
     end
   end
 
+`ifdef RTL_HIERARCHY
+  // ------------------------------------------------------------------
+  // Takes in several banks
+
+  // The took outputs of the banks exist only in the RTL, so this monitor
+  // is compiled only where the bench's build defines RTL_HIERARCHY.
+  logic [NUM_BANKS-1:0] bank_took;
+  longint unsigned      shared_take_edges = 0;
+
+  for (genvar k = 0; k < NUM_BANKS; k++) begin : took_tap
+    assign bank_took[k] = dut.u_bank[k].u_core.took;
+  end
+
+  // Count the edges on which two or more banks take a slot
+  always @(posedge clk) begin : took_monitor
+    int takers;
+    takers = 0;
+    foreach (bank_took[k]) if (bank_took[k] === 1'b1) takers++;
+    if (takers >= 2) shared_take_edges++;
+  end
+`endif
+
   // ------------------------------------------------------------------
   // AXI4-Lite monitor and checks
 
@@ -741,6 +767,23 @@
     return (count / 50 > 4) ? count / 50 : 4;
   endfunction
 
+  // Compare MAX_DISTANCE with the model. Call with BUSY read 0 after the
+  // last acceptance, and with the STATUS and OCCUPANCY read just before.
+  task automatic check_max_distance(string when, bit [31:0] status, bit [31:0] occupancy);
+    bit [31:0] distance;
+    reg_read(REG_MAX_DISTANCE, distance);
+    if (model.largest_distance != model.stored_distance())
+      fail($sformatf("bench: the model took a slot at distance %0d but stores at most %0d %s",
+                     model.largest_distance, model.stored_distance(), when));
+    if (status[2] && distance != 15)
+      fail($sformatf("MAX_DISTANCE %s reads %h with STATUS.OVERFLOW set, expected 15", when, distance));
+
+    // A full table can differ from the model, since drops depend on the interleaving
+    if (occupancy < 32'(NUM_BUCKETS * SLOTS) && distance != 32'(model.largest_distance))
+      fail($sformatf("MAX_DISTANCE %s reads %h (%0d), expected %0d", when, distance, distance,
+                     model.largest_distance));
+  endtask
+
   task automatic check_counters(string when);
     bit [31:0] status;
     bit [31:0] counted_displacements;
@@ -770,9 +813,10 @@
     reg_expect(REG_STALLS, stall_count, {"STALLS ", when});
     reg_read(REG_STATUS, status);
     if (status[2] != model.overflow) fail($sformatf("STATUS.OVERFLOW is %0d %s, expected %0d", status[2], when, model.overflow));
-    note($sformatf("counters %s: builds %0d, probes %0d, matches %0d, dropped %0d, displacements %0d, occupancy %0d, stalls %0d",
+    check_max_distance(when, status, counted_occupancy);
+    note($sformatf("counters %s: builds %0d, probes %0d, matches %0d, dropped %0d, displacements %0d, occupancy %0d, stalls %0d, max distance %0d",
                    when, model.builds, model.probes, model.match_total, model.dropped, model.displacements,
-                   model.occupancy, stall_count));
+                   model.occupancy, stall_count, model.largest_distance));
     check_memories(when, counted_occupancy, counted_displacements);
   endtask
 
@@ -1007,12 +1051,51 @@
     match_ready_pct = 100;
   endtask
 
+  // Read MAX_DISTANCE, and STATUS between the reads, until BUSY reads 0 with
+  // every key sent. The figure must never fall, and must read 15 once
+  // OVERFLOW has read 1.
+  task automatic watch_max_distance(ref bit [31:0] seen[$], input string what);
+    bit [31:0] distance;
+    bit [31:0] status;
+    bit overflow_seen;
+    overflow_seen = 1'b0;
+    seen.delete();
+    forever begin
+      reg_read(REG_MAX_DISTANCE, distance);
+      if (distance > 15) fail($sformatf("%s: MAX_DISTANCE reads %h, bits 31:4 set", what, distance));
+      if (overflow_seen && distance != 15)
+        fail($sformatf("%s: MAX_DISTANCE reads %0d after STATUS.OVERFLOW read 1", what, distance));
+      if (seen.size() > 0 && distance < seen[$])
+        fail($sformatf("%s: MAX_DISTANCE fell from %0d to %0d during the fill", what, seen[$], distance));
+      seen.push_back(distance);
+      reg_read(REG_STATUS, status);
+      if (status[2]) overflow_seen = 1'b1;
+      if (!status[0] && build_queue.size() == 0 && !build_valid) break;
+    end
+  endtask
+
+  // Check the reads of a fill against the figure after its last chain
+  task automatic check_watched(bit [31:0] seen[$], string what);
+    bit [31:0] distance;
+    int rises;
+    reg_read(REG_MAX_DISTANCE, distance);
+    rises = 0;
+    foreach (seen[i]) begin
+      if (seen[i] > distance)
+        fail($sformatf("%s: MAX_DISTANCE read %0d during the fill, above the final %0d", what, seen[i], distance));
+      if (i > 0 && seen[i] != seen[i - 1]) rises++;
+    end
+    note($sformatf("%s: %0d MAX_DISTANCE reads during the fill rose %0d times to %0d", what, seen.size(), rises,
+                   distance));
+  endtask
+
   // 1. Fill to 85% at full rate, then probe at full rate
   task automatic run_workload();
     longint unsigned cycles;
     int figure;
     int tenth_start;
     int tenth_end;
+    bit [31:0] seen[$];
 
     start_slice();
     note($sformatf("workload: fill to %0d keys", FILL_KEYS));
@@ -1022,9 +1105,15 @@
     build_edges.delete();
     record_builds = 1'b1;
     for (int i = 0; i < FILL_KEYS; i++) push_build($urandom);
-    wait_streams_sent("workload fill");
-    record_builds = 1'b0;
+    fork
+      watch_max_distance(seen, "workload fill");
+      begin
+        wait_streams_sent("workload fill");
+        record_builds = 1'b0;
+      end
+    join
     wait_status_clear(STATUS_BUSY, "workload fill");
+    check_watched(seen, "workload fill");
 
     if (build_edges.size() == FILL_KEYS) begin
       for (int tenth = 0; tenth < 10; tenth++) begin
@@ -1121,6 +1210,87 @@
     foreach (repeated_keys[i]) push_probe(repeated_keys[i]);
     wait_quiet("traffic");
     check_counters("after the traffic");
+
+    hot_home_rounds(HOT_HOME_ROUNDS);
+  endtask
+
+  // Place a stretch of buckets at least two buckets clear of every other
+  function automatic int free_stretch(ref int firsts[$], ref int lengths[$], input int length);
+    int first;
+    bit clash;
+    forever begin
+      first = $urandom_range(NUM_BUCKETS - 1);
+      clash = 1'b0;
+      foreach (firsts[i]) begin
+        if ((first - firsts[i] + NUM_BUCKETS) % NUM_BUCKETS < lengths[i] + 2
+            || (firsts[i] - first + NUM_BUCKETS) % NUM_BUCKETS < length + 2) clash = 1'b1;
+      end
+      if (!clash) begin
+        firsts.push_back(first);
+        lengths.push_back(length);
+        return first;
+      end
+    end
+  endfunction
+
+  // Fills of a few crowded homes at the full build rate, from an empty table.
+  // One home ends in the last bank with a single entry at the top distance,
+  // and the others stay below it, so that a figure taken from one bank of an
+  // edge, or an OR of the distances of an edge, ends up wrong.
+  task automatic hot_home_rounds(int rounds);
+    int firsts[$];
+    int lengths[$];
+    int top_distance;
+    int distance;
+    int home;
+    int top_home;
+    int at_top;
+    bit [31:0] keys[$];
+    bit [31:0] seen[$];
+    string what;
+
+    build_gap_pct = 0;
+    probe_gap_pct = 0;
+    match_ready_pct = 100;
+    for (int round = 0; round < rounds; round++) begin
+      what = $sformatf("hot homes, round %0d", round);
+      clear_table(what);
+      reg_expect(REG_MAX_DISTANCE, 0, {"MAX_DISTANCE after the clear before ", what});
+      firsts.delete();
+      lengths.delete();
+      keys.delete();
+
+      // the top home, whose last bucket lies in the last bank
+      top_distance = $urandom_range(3, 9);
+      do begin
+        top_home = $urandom_range(NUM_BUCKETS - 1);
+      end while (model.bank_of((top_home + top_distance) % NUM_BUCKETS) != NUM_BANKS - 1);
+      firsts.push_back(top_home);
+      lengths.push_back(top_distance + 1);
+      for (int n = 0; n < 4 * top_distance + 1; n++) keys.push_back(model.key_near(top_home, 1));
+
+      // four more homes below the top distance
+      for (int other = 0; other < 4; other++) begin
+        distance = $urandom_range(1, top_distance - 1);
+        home = free_stretch(firsts, lengths, distance + 1);
+        for (int n = 0; n < 4 * distance + 1 + $urandom_range(2); n++) keys.push_back(model.key_near(home, 1));
+      end
+      keys.shuffle();
+      note($sformatf("%s: %0d keys, top distance %0d from bucket %0d", what, keys.size(), top_distance, top_home));
+
+      foreach (keys[i]) push_build(keys[i]);
+      watch_max_distance(seen, what);
+      wait_quiet(what);
+      check_watched(seen, what);
+
+      // Check the stimulus in the model: one entry alone at the top distance
+      at_top = 0;
+      foreach (model.slots[i]) if (model.slots[i].valid && model.slots[i].distance == top_distance) at_top++;
+      if (model.largest_distance != top_distance || at_top != 1)
+        fail($sformatf("%s: the model stores %0d entries at distance %0d, largest %0d", what, at_top, top_distance,
+                       model.largest_distance));
+      check_counters({"after ", what});
+    end
   endtask
 
   // Pick keys whose homes are apart from every home already taken
@@ -1347,6 +1517,7 @@
       reg_expect(REG_BUILDS, 0, "BUILDS right after a core reset");
       reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL right after a core reset");
       reg_expect(REG_SEED, SEED_RESET, "SEED right after a core reset");
+      reg_expect(REG_MAX_DISTANCE, 0, "MAX_DISTANCE right after a core reset");
       reg_read(REG_STATUS, data);
       if (!data[1]) fail("STATUS.CLEARING is 0 during the sweep after a core reset");
     end else begin
@@ -1654,6 +1825,10 @@
     bit [31:0] new_seed;
     bit [31:0] matches_before;
     bit [31:0] counted;
+    bit [31:0] distance;
+    bit [31:0] drain_distance;
+    bit [31:0] builds_before;
+    bit [31:0] counted_builds;
     longint unsigned second_clear_edge;
     int homes_first;
 
@@ -1677,6 +1852,13 @@
     end
     while (build_queue.size() > 900) @(negedge clk);
 
+    // End with keys of one home inside the stretch. Their chains run one
+    // after another, so the slice stays busy long after the last acceptance
+    // and the clear below must wait in its drain.
+    build_queue.delete();
+    for (int i = 0; i < 32; i++) push_build(model.key_near((homes_first + 32) % NUM_BUCKETS, 1));
+    while (build_queue.size() > 0) @(negedge clk);
+
     // Stop presenting builds before the write, so that every key the slice
     // has accepted is ordered before the clear and none arrives during it.
     note("clear: CTRL.CLEAR with chains in flight");
@@ -1685,20 +1867,44 @@
     old_keys = known_keys;
     known_keys.delete();
     matches_before = model.match_total;
+    builds_before = model.builds;
+    reg_read(REG_MAX_DISTANCE, distance);
+    note($sformatf("clear: MAX_DISTANCE %0d before the clear", distance));
     reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
     model.clear();
     stall_count = '0;
     reg_read(REG_STATUS, status);
     if (!status[1]) fail("STATUS.CLEARING is 0 right after CTRL.CLEAR");
+    if (!status[0]) fail("clear: BUSY is 0 right after CTRL.CLEAR, so the drain had no key to wait for");
     if (build_ready === 1'b1 || probe_ready === 1'b1) fail("stream ready high after CTRL.CLEAR was written");
     reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL during a clear (CLEAR reads 0)");
 
+    // Read the figures during the drain, which the STATUS read after them
+    // confirms. Nothing may be zeroed before the first sweep edge.
+    reg_read(REG_BUILDS, counted_builds);
+    reg_read(REG_MAX_DISTANCE, drain_distance);
+    reg_read(REG_STATUS, status);
+    note($sformatf("clear: during the drain BUILDS %0d, MAX_DISTANCE %0d, STATUS %h", counted_builds,
+                   drain_distance, status));
+    if (status[1:0] != 2'b11)
+      fail($sformatf("clear: STATUS reads %h after the reads of the drain, expected BUSY and CLEARING", status));
+    if (counted_builds != builds_before)
+      fail($sformatf("clear: BUILDS reads %0d during the drain, expected %0d", counted_builds, builds_before));
+    if (drain_distance < distance || drain_distance > 15)
+      fail($sformatf("clear: MAX_DISTANCE reads %0d during the drain, %0d before the CLEAR", drain_distance, distance));
+
     // A second CLEAR early in the sweep must not start another one. The
     // first STATUS read without BUSY comes early in the sweep, because
     // the reads follow each other every few cycles.
     wait_status_clear(STATUS_BUSY, "clear drain");
     reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
     second_clear_edge = clk_edge;
+
+    // BUSY has fallen, so the sweep has begun and the figure must read 0
+    reg_read(REG_MAX_DISTANCE, distance);
+    reg_read(REG_STATUS, status);
+    if (!status[1]) fail("clear: STATUS.CLEARING is 0 right after the second CLEAR");
+    if (distance != 0) fail($sformatf("clear: MAX_DISTANCE reads %0d during the sweep", distance));
     wait_streams_ready();
     note($sformatf("clear: readys back %0d edges after the second CLEAR", clk_edge - second_clear_edge));
     if (clk_edge - second_clear_edge >= 256) fail("a CLEAR written during the sweep started another sweep");
@@ -1717,6 +1923,7 @@
     reg_expect(REG_DISPLACEMENTS, 0, "DISPLACEMENTS after a clear");
     reg_expect(REG_DROPPED, 0, "DROPPED after a clear");
     reg_expect(REG_STALLS, 0, "STALLS after a clear");
+    reg_expect(REG_MAX_DISTANCE, 0, "MAX_DISTANCE after a clear");
     model.match_total = counted;
 
     note("clear: probes of the cleared keys");
@@ -1743,10 +1950,11 @@
     bit read_answered;
     bit [31:0] data;
     bit [31:0] seed_value;
-    bit [11:0] unmapped[6] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC, 12'h006};
-    bit [11:0] read_only[9] = '{REG_ID, REG_STATUS, REG_BUILDS, REG_PROBES, REG_MATCHES, REG_DROPPED,
-                                REG_DISPLACEMENTS, REG_OCCUPANCY, REG_STALLS};
+    bit [11:0] unmapped[7] = '{12'h030, 12'h100, 12'h800, 12'hFFC, 12'h006, 12'h02E, 12'h034};
+    bit [11:0] read_only[10] = '{REG_ID, REG_STATUS, REG_BUILDS, REG_PROBES, REG_MATCHES, REG_DROPPED,
+                                 REG_DISPLACEMENTS, REG_OCCUPANCY, REG_STALLS, REG_MAX_DISTANCE};
     bit [31:0] overflow_keys[$];
+    bit [31:0] seen[$];
     int home_bucket;
     longint unsigned accepted_before;
     int aw_delay;
@@ -1760,6 +1968,12 @@
     match_ready_pct = 100;
 
     note("errors: reset values");
+    reg_read(REG_ID, data);
+    note($sformatf("ID %h: MAJOR %0d, MINOR %0d, NUM_BANKS %0d", data, data[11:8], data[15:12], data[7:0]));
+    if (data[11:8] != ID_MAJOR || data[15:12] != ID_MINOR || data[7:0] != NUM_BANKS || data[31:16] != 16'h484A)
+      fail($sformatf("ID reads %h, expected MAJOR %0d, MINOR %0d and NUM_BANKS %0d", data, ID_MAJOR, ID_MINOR,
+                     NUM_BANKS));
+    reg_expect(REG_MAX_DISTANCE, 0, "MAX_DISTANCE reset value");
     reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL reset value");
     reg_expect(REG_STATUS, 0, "STATUS reset value");
     reg_expect(REG_SEED, SEED_RESET, "SEED reset value");
@@ -1863,13 +2077,18 @@
       push_build(overflow_keys[$]);
     end
     push_build(overflow_keys[0]);
+    watch_max_distance(seen, "overflow builds");
     wait_quiet("overflow builds");
+    check_watched(seen, "overflow builds");
     note($sformatf("overflow: %0d entries dropped in the model", model.dropped));
     if (model.dropped == 0) fail("the overflow keys dropped nothing in the model");
     check_counters("after the overflow builds");
     foreach (overflow_keys[i]) push_probe(overflow_keys[i]);
     wait_quiet("overflow probes");
     check_counters("after the overflow probes");
+    reg_write(REG_MAX_DISTANCE, 32'h0);
+    reg_write(REG_MAX_DISTANCE, 32'h0, OKAY, 4'b0001);
+    reg_expect(REG_MAX_DISTANCE, 15, "MAX_DISTANCE after writes of 0");
 
     note("errors: CTRL.CLEAR clears STATUS.OVERFLOW and the counters");
     reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
@@ -1878,6 +2097,43 @@
     stall_count = '0;
     reg_expect(REG_STATUS, 0, "STATUS after a clear");
     check_counters("after the clear");
+
+    serial_distances();
+  endtask
+
+  // Builds one at a time, each sent after BUSY fell, into the empty table:
+  // four keys homed at g + 3, then keys homed at g until one is dropped.
+  // MAX_DISTANCE must equal the model after every build and pass every value.
+  task automatic serial_distances();
+    bit [31:0] distance;
+    bit [15:0] reached;
+    int home_bucket;
+    int sent;
+
+    note("errors: MAX_DISTANCE after each build, one build at a time");
+    home_bucket = $urandom_range(NUM_BUCKETS - 1);
+    reached = '0;
+    sent = 0;
+    for (int n = 0; n < 4; n++) push_build(model.key_near((home_bucket + 3) % NUM_BUCKETS, 1));
+    wait_quiet("serial distances, residents");
+    while (model.dropped == 0 && sent < 80) begin
+      push_build(model.key_near(home_bucket, 1));
+      sent++;
+      wait_streams_sent("serial distances");
+      wait_status_clear(STATUS_BUSY, "serial distances");
+      reg_read(REG_MAX_DISTANCE, distance);
+      if (distance != 32'(model.largest_distance)) begin
+        fail($sformatf("serial distances: MAX_DISTANCE reads %0d after build %0d, expected %0d", distance, sent,
+                       model.largest_distance));
+        break;
+      end
+      reached[distance[3:0]] = 1'b1;
+    end
+    note($sformatf("serial distances: %0d builds from one home, values reached %b, model dropped %0d", sent,
+                   reached, model.dropped));
+    if (reached != 16'hFFFF) fail("serial distances: the builds did not reach every value from 0 to 15");
+    if (model.dropped == 0) fail("serial distances: the builds dropped nothing in the model");
+    check_counters("after the serial builds");
   endtask
 
   // ------------------------------------------------------------------
@@ -2458,6 +2714,14 @@
     endcase
 
     wait_edges(10);
+
+`ifdef RTL_HIERARCHY
+    // Report the shared takes, which the filling runs must reach
+    $display("bench: %0d edges with takes in two or more banks", shared_take_edges);
+    if (shared_take_edges == 0 && (test_name == "traffic" || test_name == "workload"))
+      fail($sformatf("run %s had no edge with takes in two or more banks", test_name));
+`endif
+
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
     $finish;
--- a/tb/unit/hjt_axil_csr_tb.sv
+++ b/tb/unit/hjt_axil_csr_tb.sv
@@ -6,7 +6,7 @@
 
   parameter int NUM_BANKS = 4;
 
-  localparam logic [31:0] ID_VALUE = {24'h484A01, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {24'h484A11, 8'(NUM_BANKS)};
   localparam logic [31:0] SEED_RESET = 32'h9E3779B9;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -15,6 +15,7 @@
   localparam logic [11:0] ADDR_BUILDS = 12'h010;
   localparam logic [11:0] ADDR_OCCUPANCY = 12'h024;
   localparam logic [11:0] ADDR_STALLS = 12'h028;
+  localparam logic [11:0] ADDR_MAX_DISTANCE = 12'h02C;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam int          TIMEOUT = 2000;
@@ -80,6 +81,8 @@
   logic [NUM_BANKS-1:0] bank_stored = '0;
   logic [NUM_BANKS-1:0] bank_displaced = '0;
   logic [NUM_BANKS-1:0] bank_dropped = '0;
+  logic [NUM_BANKS-1:0] bank_took = '0;
+  logic [NUM_BANKS*4-1:0] bank_took_distance = '0;
   logic                 build_valid = 1'b0;
   logic                 build_ready;
   logic                 probe_valid = 1'b0;
@@ -102,6 +105,9 @@
   logic        rready_enable = 1'b1;
   logic        bready_hold = 1'b0;
   logic [NUM_BANKS-1:0] stored_extra = '0;
+  logic [NUM_BANKS-1:0] took_extra = '0;
+  logic [NUM_BANKS*4-1:0] took_distance_extra = '0;
+  int          distance_ceiling = 15;
 
   // Monitor records
   int             clk_cycle = 0;
@@ -128,6 +134,7 @@
   logic [31:0] model_seed = SEED_RESET;
   logic [31:0] model_count [7];
   logic        model_overflow = 1'b0;
+  logic [3:0]  model_max_distance = '0;
 
   // Stand-in slice
   logic stand_in_ready = 1'b0;
@@ -196,6 +203,8 @@
     .bank_stored     (bank_stored),
     .bank_displaced  (bank_displaced),
     .bank_dropped    (bank_dropped),
+    .bank_took       (bank_took),
+    .bank_took_distance (bank_took_distance),
     .build_valid     (build_valid),
     .build_ready     (build_ready),
     .probe_valid     (probe_valid),
@@ -291,16 +300,30 @@
 
   // Random events and stream traffic
   always @(posedge clk) begin
+    logic [NUM_BANKS-1:0] stored_draw;
+    logic [NUM_BANKS-1:0] displaced_draw;
+    logic [NUM_BANKS*4-1:0] distance_draw;
+
+    // Every bank offers a distance, and only those that took a slot count
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      distance_draw[k*4 +: 4] = 4'($urandom_range(0, distance_ceiling));
+    end
     if (events_on && (idle_forced || busy_left != 0)) begin
+      stored_draw = NUM_BANKS'($urandom);
+      displaced_draw = NUM_BANKS'($urandom);
       matches_written <= 2'($urandom_range(0, 2));
-      bank_stored <= NUM_BANKS'($urandom);
-      bank_displaced <= NUM_BANKS'($urandom);
+      bank_stored <= stored_draw;
+      bank_displaced <= displaced_draw;
       bank_dropped <= ($urandom_range(0, 7) == 0) ? NUM_BANKS'($urandom) : '0;
+      bank_took <= stored_draw | displaced_draw;
+      bank_took_distance <= distance_draw;
     end else begin
       matches_written <= '0;
       bank_stored <= stored_extra;
       bank_displaced <= '0;
       bank_dropped <= '0;
+      bank_took <= took_extra;
+      bank_took_distance <= (took_extra != '0 || took_distance_extra != '0) ? took_distance_extra : distance_draw;
     end
     if (traffic_on) begin
       build_valid <= 1'($urandom);
@@ -454,6 +477,8 @@
       return {1'b1, model_seed};
     end else if (address >= ADDR_BUILDS && address <= ADDR_STALLS && address[1:0] == 2'b00) begin
       return {1'b1, model_count[3'((address - ADDR_BUILDS) >> 2)]};
+    end else if (address == ADDR_MAX_DISTANCE) begin
+      return {1'b1, 28'b0, model_max_distance};
     end
     return '0;
   endfunction
@@ -476,6 +501,7 @@
         model_enable = 1'b1;
         model_seed = SEED_RESET;
         model_overflow = 1'b0;
+        model_max_distance = '0;
         for (int i = 0; i < 7; i++) begin
           model_count[i] = '0;
         end
@@ -568,11 +594,17 @@
           end
           port_events = '0;
           model_overflow = 1'b0;
+          model_max_distance = '0;
         end else begin
           for (int i = 0; i < 7; i++) begin
             model_count[i] = model_count[i] + 32'(step_bits[i]);
           end
           model_overflow = model_overflow | (|bank_dropped);
+          for (int k = 0; k < NUM_BANKS; k++) begin
+            if (bank_took[k] && bank_took_distance[k*4 +: 4] > model_max_distance) begin
+              model_max_distance = bank_took_distance[k*4 +: 4];
+            end
+          end
         end
         prior_sweep_active = sweep_active;
       end
@@ -781,6 +813,7 @@
     expect_read(ADDR_STATUS, OKAY, 32'h2);
     expect_read(ADDR_BUILDS, OKAY, 32'h0);
     expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
     while (clearing) begin
       clk_step();
     end
@@ -798,12 +831,13 @@
     for (int i = 0; i < 7; i++) begin
       expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, 32'h0);
     end
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
     check(seed == SEED_RESET && accept_enable, "seed and accept_enable outputs after reset");
   endtask
 
   // Plain access to every register
   task automatic test_register_access();
-    logic [11:0] invalid [8] = '{12'h02C, 12'h030, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h00F};
+    logic [11:0] invalid [8] = '{12'h02E, 12'h030, 12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h00F};
     $display("regs: register access");
     write_register(ADDR_CTRL, 32'h0, 4'hF, OKAY);
     expect_read(ADDR_CTRL, OKAY, 32'h0);
@@ -822,11 +856,13 @@
     for (int i = 0; i < 7; i++) begin
       write_register(ADDR_BUILDS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
     end
+    write_register(ADDR_MAX_DISTANCE, 32'hFFFF_FFFF, 4'hF, OKAY);
     expect_read(ADDR_ID, OKAY, ID_VALUE);
     expect_read(ADDR_STATUS, OKAY, 32'h0);
     for (int i = 0; i < 7; i++) begin
       expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, 32'h0);
     end
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
 
     $display("regs: other addresses give SLVERR");
     foreach (invalid[i]) begin
@@ -994,7 +1030,8 @@
     events_on = 1'b1;
     traffic_on = 1'b1;
     for (int i = 0; i < 300; i++) begin
-      address = ADDR_BUILDS + 12'(4 * $urandom_range(0, 6));
+      distance_ceiling = i * 16 / 300;
+      address = ADDR_BUILDS + 12'(4 * $urandom_range(0, 7));
       read_access(address, $urandom_range(0, 2), data, response, aborted);
       check(!aborted, "counter read dropped");
     end
@@ -1008,10 +1045,68 @@
     end
     expect_read(ADDR_STATUS, OKAY, {29'b0, model_overflow, 2'b00});
     check(model_overflow, "OVERFLOW never set");
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'(model_max_distance));
+    check(model_max_distance == 4'd15, $sformatf("MAX_DISTANCE reached only %0d", model_max_distance));
     $display("regs: counts %0d %0d %0d %0d %0d %0d %0d", model_count[0], model_count[1], model_count[2],
              model_count[3], model_count[4], model_count[5], model_count[6]);
   endtask
 
+  // Present one edge of takes, then read MAX_DISTANCE
+  task automatic take_slots(input logic [NUM_BANKS-1:0] took, input logic [NUM_BANKS*4-1:0] distances,
+                            input logic [3:0] expected, input string what);
+    took_extra = took;
+    took_distance_extra = distances;
+    clk_step();
+    took_extra = '0;
+    took_distance_extra = '0;
+    align_axil();
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'(expected));
+    check(model_max_distance == expected, $sformatf("%s: model gives %0d, expected %0d", what, model_max_distance,
+                                                   expected));
+  endtask
+
+  // Takes in several banks on one edge, with an idle slice
+  task automatic test_max_distance();
+    logic [NUM_BANKS*4-1:0] distances;
+    $display("regs: MAX_DISTANCE from takes in several banks on one edge");
+    idle_forced = 1'b1;
+    idle_value = 1'b1;
+    events_on = 1'b0;
+    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
+    wait_settled();
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
+
+    // 1 in bank 0 and 2 in bank 1: the largest, not the first or the OR
+    distances = '0;
+    distances[3:0] = 4'd1;
+    distances[7:4] = 4'd2;
+    take_slots(NUM_BANKS'(2'b11), distances, 4'd2, "1 and 2 in banks 0 and 1");
+
+    // 3 in bank 0 and 4 in the last bank
+    distances = '0;
+    distances[3:0] = 4'd3;
+    distances[(NUM_BANKS-1)*4 +: 4] = 4'd4;
+    take_slots(NUM_BANKS'(1) | (NUM_BANKS'(1) << (NUM_BANKS - 1)), distances, 4'd4, "3 and 4 in the first and last banks");
+
+    // distances of banks that took nothing, and a smaller take
+    take_slots('0, {NUM_BANKS{4'hF}}, 4'd4, "no take");
+    distances = {NUM_BANKS{4'd3}};
+    take_slots(NUM_BANKS'(1) << 1, distances, 4'd4, "a smaller take");
+
+    // 8 in the last bank beside smaller distances, whose OR is 15
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      distances[k*4 +: 4] = 4'(9 - NUM_BANKS + k);
+    end
+    take_slots('1, distances, 4'd8, "every bank on one edge");
+
+    // a write changes nothing, and a clear zeroes it
+    write_register(ADDR_MAX_DISTANCE, 32'h0, 4'hF, OKAY);
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h8);
+    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
+    wait_settled();
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
+  endtask
+
   // Clear with keys in flight, then its timing with an idle slice
   task automatic test_clear();
     int sweeps_before;
@@ -1032,6 +1127,7 @@
     align_axil();
     expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
     expect_read(ADDR_BUILDS, OKAY, 32'h0);
+    expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
     expect_read(ADDR_STATUS, OKAY, 32'h2);
     events_on = 1'b0;
     wait_settled();
@@ -1074,6 +1170,7 @@
       if ((i % 64) == 32) begin
         events_on = ~events_on;
         traffic_on = ~traffic_on;
+        distance_ceiling = $urandom_range(1, 15);
       end
     end
   endtask
@@ -1099,6 +1196,7 @@
     ready_random = 1'b0;
     events_on = 1'b0;
     traffic_on = 1'b0;
+    distance_ceiling = 15;
     wait_settled();
     check(write_expect.size() == 0 && read_expect.size() == 0, "model expects responses that never came");
 
@@ -1307,6 +1405,7 @@
     test_write_order();
     test_half_write_reset();
     test_counters();
+    test_max_distance();
     test_clear();
     test_random_traffic(400);
     $display("regs: resets in each cycle of a transfer");
