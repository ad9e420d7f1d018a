Specification revision 1.3: read-only writes answered SLVERR, STATUS.WRITE_ERROR and ID MINOR 2 in the benches
Applied by make (rev-1.3) after the revision 1.1 patches and eco/rev1.3/rtl.patch, to copies in build/rev1.3.

--- a/tb/hjt_ref_model.sv
+++ b/tb/hjt_ref_model.sv
@@ -39,6 +39,9 @@
     bit [3:0]  largest_distance;
     bit overflow;
 
+    // STATUS.WRITE_ERROR. A clear keeps it and a core reset zeroes it.
+    bit write_error;
+
     // Reads of each bank's macros since the last core reset. A clear keeps
     // them, because the keys that it drains still read the table.
     longint unsigned bank_reads[];
@@ -126,10 +129,21 @@
     function void reset();
       clear();
       seed = SEED_RESET;
+      write_error = 0;
       foreach (bank_reads[k]) bank_reads[k] = 0;
       flush();
     endfunction
 
+    // Register writes
+
+    // Follow WRITE_ERROR through a write that reached the core. A refused
+    // write sets it, and an accepted CTRL write with strobe 0 and bit 2 set
+    // clears it.
+    function void register_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit refused);
+      if (refused) write_error = 1'b1;
+      else if (addr == 12'h004 && strb[0] && data[2]) write_error = 1'b0;
+    endfunction
+
     // Insert
 
     // Every insert read reserves a read of the next bucket two edges later,
--- a/tb/hjt_slice_tb.sv
+++ b/tb/hjt_slice_tb.sv
@@ -38,14 +38,16 @@
   localparam bit [11:0] REG_STALLS = 12'h028;
   localparam bit [11:0] REG_MAX_DISTANCE = 12'h02C;
 
-  localparam bit [31:0] ID_VALUE = 32'h484A_1100 | 32'(NUM_BANKS);
+  localparam bit [31:0] ID_VALUE = 32'h484A_2100 | 32'(NUM_BANKS);
   localparam int ID_MAJOR = 1;
-  localparam int ID_MINOR = 1;
+  localparam int ID_MINOR = 2;
   localparam bit [31:0] CTRL_ENABLE = 32'h1;
   localparam bit [31:0] CTRL_CLEAR = 32'h2;
+  localparam bit [31:0] CTRL_CLEAR_ERROR = 32'h4;
   localparam bit [31:0] STATUS_BUSY = 32'h1;
   localparam bit [31:0] STATUS_CLEARING = 32'h2;
   localparam bit [31:0] STATUS_OVERFLOW = 32'h4;
+  localparam bit [31:0] STATUS_WRITE_ERROR = 32'h8;
 
   localparam bit [1:0] OKAY = 2'd0;
   localparam bit [1:0] SLVERR = 2'd2;
@@ -745,6 +747,7 @@
     if (!answered) fail($sformatf("write of %h to %h was not answered", data, addr));
     else if (resp != expect_resp)
       fail($sformatf("write of %h to %h: response %0d, expected %0d", data, addr, resp, expect_resp));
+    model.register_write(addr, data, strb, expect_resp == SLVERR);
   endtask
 
   task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = OKAY);
@@ -762,6 +765,27 @@
     if (data != value) fail($sformatf("%s reads %h (%0d), expected %h (%0d)", name, data, data, value, value));
   endtask
 
+  // Compare STATUS.WRITE_ERROR with the model
+  task automatic expect_write_error(string when);
+    bit [31:0] status;
+    reg_read(REG_STATUS, status);
+    if (status[3] != model.write_error)
+      fail($sformatf("STATUS.WRITE_ERROR is %0d %s, expected %0d", status[3], when, model.write_error));
+    if (status[31:4] != 0) fail($sformatf("STATUS reads %h %s, bits 31:4 set", status, when));
+  endtask
+
+  // Write CLEAR_ERROR with ENABLE set
+  task automatic clear_write_error(string when);
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_ERROR);
+    expect_write_error($sformatf("after CLEAR_ERROR (%s)", when));
+  endtask
+
+  // Set WRITE_ERROR with a refused write to ID
+  task automatic set_write_error(string when);
+    reg_write(REG_ID, ~ID_VALUE, SLVERR);
+    expect_write_error({"after a write to ID ", when});
+  endtask
+
   // Allow 2% of the count, at least 4, between the slice and the model
   function automatic int unsigned displacement_slack(int unsigned count);
     return (count / 50 > 4) ? count / 50 : 4;
@@ -813,6 +837,9 @@
     reg_expect(REG_STALLS, stall_count, {"STALLS ", when});
     reg_read(REG_STATUS, status);
     if (status[2] != model.overflow) fail($sformatf("STATUS.OVERFLOW is %0d %s, expected %0d", status[2], when, model.overflow));
+    if (status[3] != model.write_error)
+      fail($sformatf("STATUS.WRITE_ERROR is %0d %s, expected %0d", status[3], when, model.write_error));
+    if (status[31:4] != 0) fail($sformatf("STATUS reads %h %s, bits 31:4 set", status, when));
     check_max_distance(when, status, counted_occupancy);
     note($sformatf("counters %s: builds %0d, probes %0d, matches %0d, dropped %0d, displacements %0d, occupancy %0d, stalls %0d, max distance %0d",
                    when, model.builds, model.probes, model.match_total, model.dropped, model.displacements,
@@ -1520,8 +1547,10 @@
       reg_expect(REG_MAX_DISTANCE, 0, "MAX_DISTANCE right after a core reset");
       reg_read(REG_STATUS, data);
       if (!data[1]) fail("STATUS.CLEARING is 0 during the sweep after a core reset");
+      if (data[3]) fail("STATUS.WRITE_ERROR is 1 right after a core reset");
     end else begin
       reg_read(REG_CTRL, data);
+      expect_write_error("right after an AXI4-Lite reset");
     end
   endtask
 
@@ -1544,13 +1573,16 @@
     bit [31:0] data;
     bit [31:0] old_keys[$];
     bit access_open;
+    longint unsigned answer_edge;
+    longint unsigned reset_end_edge;
 
     start_slice();
     measure_access(write_edges, read_edges);
 
-    note("reset_core: in mid-traffic");
+    note("reset_core: in mid-traffic, with WRITE_ERROR set");
     start_background_traffic(600);
     wait_edges(400);
+    set_write_error("in mid-traffic");
     old_keys = known_keys;
     pulse_core_reset();
     access_after_reset(1'b1);
@@ -1608,6 +1640,55 @@
     if (write_errors == 0) fail("no write pending at a core reset was answered with SLVERR");
     if (read_errors == 0) fail("no read pending at a core reset was answered with SLVERR");
 
+    // Whether the core or the reset refuses it, the write ends with SLVERR,
+    // and access_after_reset finds WRITE_ERROR clear
+    note("reset_core: in each cycle of a write to ID");
+    for (int offset = 0; offset <= write_edges + 4; offset++) begin
+      access_open = 1'b1;
+      fork
+        begin
+          axil_write(REG_ID, ~ID_VALUE, 4'hF, resp, answered);
+          access_open = 1'b0;
+        end
+        begin
+          axil_sync();
+          wait_edges(offset);
+          pulse_core_reset();
+          if (access_open) fail($sformatf("write to ID with a core reset at %0d: still open when the reset ended", offset));
+          else access_after_reset(1'b1);
+        end
+      join
+      if (!answered) fail($sformatf("write to ID with a core reset at %0d: no response", offset));
+      else if (resp != SLVERR) fail($sformatf("write to ID with a core reset at %0d: response %0d", offset, resp));
+    end
+
+    // One half of each write is held across the reset and the other comes
+    // after it, so that the slave answers SLVERR with the core already out
+    // of reset. Neither write reaches the core.
+    note("reset_core: writes split by a core reset");
+    for (int half = 0; half < 2; half++) begin
+      wait_streams_ready();
+      fork
+        begin
+          axil_write((half == 0) ? REG_STATUS : REG_CTRL, 32'h0, 4'hF, resp, answered, (half == 0) ? 0 : 40,
+                     (half == 0) ? 40 : 0);
+          answer_edge = clk_edge;
+        end
+        begin
+          axil_sync();
+          wait_edges(4);
+          pulse_core_reset();
+          reset_end_edge = clk_edge;
+        end
+      join
+      if (answer_edge <= reset_end_edge) fail("bench: a write split by a core reset ended inside the reset");
+      if (!answered || resp != SLVERR)
+        fail($sformatf("write split by a core reset, %s first: answered %0d, response %0d",
+                       (half == 0) ? "address" : "data", answered, resp));
+      reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after a write split by a core reset");
+      expect_write_error("after a write split by a core reset");
+    end
+
     wait_streams_ready();
     start_background_traffic(300);
     match_ready_pct = 100;
@@ -1628,6 +1709,7 @@
 
     start_slice();
     measure_access(write_edges, read_edges);
+    set_write_error("before the AXI4-Lite resets");
 
     note("reset_axil: in each cycle of a SEED write and of a read");
     old_seed = SEED_RESET;
@@ -1684,6 +1766,12 @@
     reg_expect(REG_SEED, model.seed, "SEED after AXI4-Lite resets");
     reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after AXI4-Lite resets");
     check_counters("after the AXI4-Lite resets");
+
+    note("reset_axil: an AXI4-Lite reset with WRITE_ERROR clear");
+    clear_write_error("after the AXI4-Lite resets");
+    pulse_axil_reset();
+    access_after_reset(1'b0);
+
     foreach (known_keys[i]) if (i < 200) push_probe(known_keys[i]);
     wait_quiet("probes after AXI4-Lite resets");
     check_counters("after probing the table kept across AXI4-Lite resets");
@@ -1729,12 +1817,14 @@
     wait_streams_ready();
     start_background_traffic(400);
     wait_edges(300);
+    set_write_error("before both resets");
     pulse_both_resets();
     access_after_reset(1'b1);
     wait_streams_ready();
 
     start_background_traffic(400);
     wait_edges(300);
+    set_write_error("before the core reset and then the AXI4-Lite reset");
     fork
       pulse_core_reset();
       begin
@@ -1747,6 +1837,7 @@
 
     start_background_traffic(400);
     wait_edges(300);
+    set_write_error("before the AXI4-Lite reset and then the core reset");
     fork
       pulse_axil_reset();
       begin
@@ -1844,6 +1935,12 @@
     for (int i = 0; i < 30; i++) push_probe(known_keys[i]);
     wait_streams_sent("clear, held probes");
 
+    // WRITE_ERROR must stay set through the drain and the sweep
+    note("clear: a SEED write into the table in use sets WRITE_ERROR");
+    reg_write(REG_SEED, ~model.seed, SLVERR);
+    reg_expect(REG_SEED, model.seed, "SEED after a refused write");
+    expect_write_error("after a refused SEED write");
+
     // half the builds go into one crowded stretch, for long chains
     homes_first = $urandom_range(NUM_BUCKETS - 1);
     for (int i = 0; i < 1200; i++) begin
@@ -1888,6 +1985,7 @@
                    drain_distance, status));
     if (status[1:0] != 2'b11)
       fail($sformatf("clear: STATUS reads %h after the reads of the drain, expected BUSY and CLEARING", status));
+    if (!status[3]) fail("clear: STATUS.WRITE_ERROR is 0 during the drain");
     if (counted_builds != builds_before)
       fail($sformatf("clear: BUILDS reads %0d during the drain, expected %0d", counted_builds, builds_before));
     if (drain_distance < distance || drain_distance > 15)
@@ -1904,6 +2002,7 @@
     reg_read(REG_MAX_DISTANCE, distance);
     reg_read(REG_STATUS, status);
     if (!status[1]) fail("clear: STATUS.CLEARING is 0 right after the second CLEAR");
+    if (!status[3]) fail("clear: STATUS.WRITE_ERROR is 0 during the sweep");
     if (distance != 0) fail($sformatf("clear: MAX_DISTANCE reads %0d during the sweep", distance));
     wait_streams_ready();
     note($sformatf("clear: readys back %0d edges after the second CLEAR", clk_edge - second_clear_edge));
@@ -1924,6 +2023,7 @@
     reg_expect(REG_DROPPED, 0, "DROPPED after a clear");
     reg_expect(REG_STALLS, 0, "STALLS after a clear");
     reg_expect(REG_MAX_DISTANCE, 0, "MAX_DISTANCE after a clear");
+    expect_write_error("after a clear");
     model.match_total = counted;
 
     note("clear: probes of the cleared keys");
@@ -1935,7 +2035,13 @@
     new_seed = $urandom;
     reg_write(REG_SEED, new_seed);
     reg_expect(REG_SEED, new_seed, "SEED after a clear");
+    expect_write_error("after a SEED write into the empty table");
     model.seed = new_seed;
+
+    note("clear: CLEAR_ERROR");
+    clear_write_error("after the clear");
+    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after CLEAR_ERROR (CLEAR_ERROR reads 0)");
+
     for (int i = 0; i < 300; i++) push_build($urandom);
     for (int i = 0; i < 300; i++) push_probe(some_known_key());
     wait_quiet("traffic with the new seed");
@@ -1950,9 +2056,13 @@
     bit read_answered;
     bit [31:0] data;
     bit [31:0] seed_value;
-    bit [11:0] unmapped[7] = '{12'h030, 12'h100, 12'h800, 12'hFFC, 12'h006, 12'h02E, 12'h034};
+    bit [11:0] unmapped[10] = '{12'h030, 12'h100, 12'h800, 12'hFFC, 12'h006, 12'h02E, 12'h034, 12'h001, 12'h005,
+                                12'h00D};
     bit [11:0] read_only[10] = '{REG_ID, REG_STATUS, REG_BUILDS, REG_PROBES, REG_MATCHES, REG_DROPPED,
                                  REG_DISPLACEMENTS, REG_OCCUPANCY, REG_STALLS, REG_MAX_DISTANCE};
+    bit [31:0] old_value;
+    bit [31:0] written;
+    bit [31:0] new_value;
     bit [31:0] overflow_keys[$];
     bit [31:0] seen[$];
     int home_bucket;
@@ -1970,9 +2080,13 @@
     note("errors: reset values");
     reg_read(REG_ID, data);
     note($sformatf("ID %h: MAJOR %0d, MINOR %0d, NUM_BANKS %0d", data, data[11:8], data[15:12], data[7:0]));
-    if (data[11:8] != ID_MAJOR || data[15:12] != ID_MINOR || data[7:0] != NUM_BANKS || data[31:16] != 16'h484A)
-      fail($sformatf("ID reads %h, expected MAJOR %0d, MINOR %0d and NUM_BANKS %0d", data, ID_MAJOR, ID_MINOR,
-                     NUM_BANKS));
+    if (data[11:8] != ID_MAJOR)
+      fail($sformatf("ID reads %h, MAJOR (bits 11:8) %0d, expected %0d", data, data[11:8], ID_MAJOR));
+    if (data[15:12] != ID_MINOR)
+      fail($sformatf("ID reads %h, MINOR (bits 15:12) %0d, expected %0d", data, data[15:12], ID_MINOR));
+    if (data[31:16] != 16'h484A) fail($sformatf("ID reads %h, bits 31:16 %h, expected 484A", data, data[31:16]));
+    if (data[7:0] != NUM_BANKS)
+      fail($sformatf("ID reads %h, NUM_BANKS (bits 7:0) %0d, expected %0d", data, data[7:0], NUM_BANKS));
     reg_expect(REG_MAX_DISTANCE, 0, "MAX_DISTANCE reset value");
     reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL reset value");
     reg_expect(REG_STATUS, 0, "STATUS reset value");
@@ -1992,6 +2106,12 @@
     reg_write(REG_CTRL, CTRL_CLEAR, OKAY, 4'b1110);
     reg_read(REG_STATUS, data);
     if (data[1]) fail("CTRL.CLEAR written without strobe 0 started a clear");
+    reg_write(REG_CTRL, 32'hFFFF_FFFE, OKAY, 4'b1110);
+    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after a write of FFFFFFFE without strobe 0");
+    expect_write_error("after accepted SEED and CTRL writes");
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_ERROR);
+    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after CLEAR_ERROR (CLEAR_ERROR reads 0)");
+    expect_write_error("after CLEAR_ERROR with WRITE_ERROR clear");
 
     note("errors: handshake orders and held responses");
     begin
@@ -2046,15 +2166,48 @@
     wait_quiet("keys held by ENABLE");
     check_counters("after ENABLE off and on");
 
-    note("errors: read-only registers and unmapped addresses");
+    note("errors: reads of every address leave WRITE_ERROR clear");
+    foreach (read_only[i]) reg_read(read_only[i], data);
+    reg_read(REG_CTRL, data);
     reg_read(REG_SEED, seed_value);
-    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF, OKAY);
+    foreach (unmapped[i]) begin
+      reg_read(unmapped[i], data, SLVERR);
+      if (data != 0) fail($sformatf("read of unmapped %h returned %h", unmapped[i], data));
+    end
+    expect_write_error("after reads of every address");
+
+    note("errors: read-only registers refuse writes");
+    foreach (read_only[i]) begin
+      reg_read(read_only[i], old_value);
+      written = ~old_value;
+      reg_write(read_only[i], written, SLVERR);
+      reg_read(read_only[i], new_value);
+      if (read_only[i] == REG_STATUS) old_value = old_value | STATUS_WRITE_ERROR;
+      if (new_value != old_value)
+        fail($sformatf("read-only %h reads %h after a write of %h, expected %h", read_only[i], new_value, written,
+                       old_value));
+      expect_write_error($sformatf("after a write to read-only %h", read_only[i]));
+
+      // Only CLEAR_ERROR with strobe 0 clears it
+      if (i == 0) begin
+        reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR_ERROR, OKAY, 4'b1110);
+        expect_write_error("after CLEAR_ERROR written without strobe 0");
+        reg_write(REG_CTRL, CTRL_ENABLE, OKAY, 4'b0001);
+        expect_write_error("after a CTRL write of ENABLE alone");
+      end
+      clear_write_error($sformatf("after the write to %h", read_only[i]));
+    end
+    reg_write(REG_BUILDS, 32'hFFFF_FFFF, SLVERR, 4'b0000);
+    expect_write_error("after a write to BUILDS with no strobe");
+    clear_write_error("after the write to BUILDS with no strobe");
     reg_expect(REG_ID, ID_VALUE, "ID after a write");
     check_counters("after writes to read-only registers");
+
+    note("errors: unmapped and misaligned writes");
     foreach (unmapped[i]) begin
       reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
-      reg_read(unmapped[i], data, SLVERR);
-      if (data != 0) fail($sformatf("read of unmapped %h returned %h", unmapped[i], data));
+      expect_write_error($sformatf("after a write to unmapped %h", unmapped[i]));
+      clear_write_error($sformatf("after the write to %h", unmapped[i]));
     end
     reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after unmapped writes");
     reg_expect(REG_SEED, seed_value, "SEED after unmapped writes");
@@ -2065,9 +2218,13 @@
     while (builds_accepted < accepted_before + 100) @(negedge clk);
     reg_write(REG_SEED, 32'h1234_5678, SLVERR);
     reg_expect(REG_SEED, model.seed, "SEED after a write while busy");
+    expect_write_error("after a SEED write while busy");
+    clear_write_error("after the SEED write while busy");
     wait_quiet("errors builds");
     reg_write(REG_SEED, 32'h1234_5678, SLVERR);
     reg_expect(REG_SEED, model.seed, "SEED after a write while not empty");
+    expect_write_error("after a SEED write while not empty");
+    clear_write_error("after the SEED write while not empty");
 
     note("errors: distance overflow");
     home_bucket = $urandom_range(NUM_BUCKETS - 1);
@@ -2086,17 +2243,34 @@
     foreach (overflow_keys[i]) push_probe(overflow_keys[i]);
     wait_quiet("overflow probes");
     check_counters("after the overflow probes");
-    reg_write(REG_MAX_DISTANCE, 32'h0);
-    reg_write(REG_MAX_DISTANCE, 32'h0, OKAY, 4'b0001);
+    reg_write(REG_MAX_DISTANCE, 32'h0, SLVERR);
+    expect_write_error("after a write of 0 to MAX_DISTANCE");
+    clear_write_error("after the write to MAX_DISTANCE");
+    reg_write(REG_MAX_DISTANCE, 32'h0, SLVERR, 4'b0001);
     reg_expect(REG_MAX_DISTANCE, 15, "MAX_DISTANCE after writes of 0");
 
-    note("errors: CTRL.CLEAR clears STATUS.OVERFLOW and the counters");
+    note("errors: CTRL.CLEAR clears STATUS.OVERFLOW and the counters, and keeps WRITE_ERROR");
     reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
     model.clear();
     wait_status_clear(STATUS_CLEARING, "clear after overflow");
     stall_count = '0;
-    reg_expect(REG_STATUS, 0, "STATUS after a clear");
+    reg_expect(REG_STATUS, STATUS_WRITE_ERROR, "STATUS after a clear");
     check_counters("after the clear");
+    clear_write_error("after the clear");
+
+    // The table is empty and the slice idle, so only CLEARING refuses it
+    note("errors: SEED write during a clear");
+    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
+    model.clear();
+    stall_count = '0;
+    reg_write(REG_SEED, ~model.seed, SLVERR);
+    reg_read(REG_STATUS, data);
+    if (!data[1]) fail("STATUS.CLEARING is 0 right after the SEED write during a clear");
+    if (!data[3]) fail("STATUS.WRITE_ERROR is 0 after a SEED write refused during a clear");
+    wait_status_clear(STATUS_CLEARING, "clear with a SEED write");
+    reg_expect(REG_SEED, model.seed, "SEED after a write during a clear");
+    expect_write_error("after a SEED write during a clear");
+    clear_write_error("after the SEED write during a clear");
 
     serial_distances();
   endtask
--- a/tb/unit/hjt_axil_csr_tb.sv
+++ b/tb/unit/hjt_axil_csr_tb.sv
@@ -6,7 +6,7 @@
 
   parameter int NUM_BANKS = 4;
 
-  localparam logic [31:0] ID_VALUE = {24'h484A11, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {24'h484A21, 8'(NUM_BANKS)};
   localparam logic [31:0] SEED_RESET = 32'h9E3779B9;
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -135,6 +135,7 @@
   logic [31:0] model_count [7];
   logic        model_overflow = 1'b0;
   logic [3:0]  model_max_distance = '0;
+  logic        model_write_error = 1'b0;
 
   // Stand-in slice
   logic stand_in_ready = 1'b0;
@@ -472,7 +473,7 @@
     end else if (address == ADDR_CTRL) begin
       return {1'b1, 31'b0, model_enable};
     end else if (address == ADDR_STATUS) begin
-      return {1'b1, 29'b0, model_overflow, clearing, ~slice_idle};
+      return {1'b1, 28'b0, model_write_error, model_overflow, clearing, ~slice_idle};
     end else if (address == ADDR_SEED) begin
       return {1'b1, model_seed};
     end else if (address >= ADDR_BUILDS && address <= ADDR_STALLS && address[1:0] == 2'b00) begin
@@ -502,6 +503,7 @@
         model_seed = SEED_RESET;
         model_overflow = 1'b0;
         model_max_distance = '0;
+        model_write_error = 1'b0;
         for (int i = 0; i < 7; i++) begin
           model_count[i] = '0;
         end
@@ -525,9 +527,15 @@
           access_log.push_back({32'(clk_cycle), req_write, req_addr, req_wdata});
           lookup = model_read(req_addr);
           if (req_write) begin
-            error = ~lookup[32] |
+            // Unmapped, read-only, or SEED with the table in use
+            error = ~lookup[32] | ((req_addr != ADDR_CTRL) & (req_addr != ADDR_SEED)) |
                     ((req_addr == ADDR_SEED) & ~((model_count[OCCUPANCY_INDEX] == 0) & slice_idle & ~clearing));
             write_expect.push_back(error ? SLVERR : OKAY);
+            if (error) begin
+              model_write_error = 1'b1;
+            end else if (req_addr == ADDR_CTRL && req_wstrb[0] && req_wdata[2]) begin
+              model_write_error = 1'b0;
+            end
             if (req_addr == ADDR_CTRL && req_wstrb[0]) begin
               model_enable = req_wdata[0];
               if (req_wdata[1] && !clearing) begin
@@ -850,19 +858,21 @@
     write_register(ADDR_SEED, 32'h0, 4'hF, OKAY);
     expect_read(ADDR_SEED, OKAY, 32'h0);
 
-    $display("regs: writes to read-only registers");
-    write_register(ADDR_ID, 32'hFFFF_FFFF, 4'hF, OKAY);
-    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, OKAY);
+    $display("regs: writes to read-only registers give SLVERR");
+    write_register(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
     for (int i = 0; i < 7; i++) begin
-      write_register(ADDR_BUILDS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, OKAY);
+      write_register(ADDR_BUILDS + 12'(4 * i), 32'hFFFF_FFFF, 4'hF, SLVERR);
     end
-    write_register(ADDR_MAX_DISTANCE, 32'hFFFF_FFFF, 4'hF, OKAY);
+    write_register(ADDR_MAX_DISTANCE, 32'hFFFF_FFFF, 4'hF, SLVERR);
     expect_read(ADDR_ID, OKAY, ID_VALUE);
-    expect_read(ADDR_STATUS, OKAY, 32'h0);
+    expect_read(ADDR_STATUS, OKAY, 32'h8);
     for (int i = 0; i < 7; i++) begin
       expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, 32'h0);
     end
     expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
 
     $display("regs: other addresses give SLVERR");
     foreach (invalid[i]) begin
@@ -872,6 +882,9 @@
     expect_read(ADDR_CTRL, OKAY, 32'h1);
     expect_read(ADDR_SEED, OKAY, 32'h0);
     check(!clearing, "a write to another address started a clear");
+    expect_read(ADDR_STATUS, OKAY, 32'h8);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
   endtask
 
   // Byte strobes on SEED and CTRL
@@ -926,7 +939,7 @@
     repeat (2) clk_step();
     align_axil();
     write_register(ADDR_SEED, 32'h2222_2222, 4'hF, SLVERR);
-    expect_read(ADDR_STATUS, OKAY, 32'h1);
+    expect_read(ADDR_STATUS, OKAY, 32'h9);
     idle_value = 1'b1;
     expect_read(ADDR_SEED, OKAY, 32'h1111_1111);
 
@@ -935,7 +948,7 @@
     write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
     check(clearing && !sweep_active && !accept_enable, "clear write entered the drain");
     write_register(ADDR_SEED, 32'h3333_3333, 4'hF, SLVERR);
-    expect_read(ADDR_STATUS, OKAY, 32'h3);
+    expect_read(ADDR_STATUS, OKAY, 32'hB);
     check(!sweep_active, "sweep began while the slice was busy");
     idle_value = 1'b1;
     wait_settled();
@@ -954,6 +967,11 @@
     expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
     write_register(ADDR_SEED, 32'h5555_5555, 4'hF, OKAY);
     expect_read(ADDR_SEED, OKAY, 32'h5555_5555);
+
+    // WRITE_ERROR kept through both clears, then CLEAR_ERROR
+    expect_read(ADDR_STATUS, OKAY, 32'h8);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
   endtask
 
   // Write halves in either order, and a read beside a write
@@ -998,9 +1016,15 @@
     logic       aborted;
     $display("regs: core reset between the two halves of a write");
     check_responses = 1'b0;
-    for (int half = 0; half < 2; half++) begin
+
+    // The slave answers these after the reset without a core access, so
+    // WRITE_ERROR must stay clear even for the write to STATUS
+    for (int variant = 0; variant < 4; variant++) begin
+      int half;
+      half = variant % 2;
       fork
-        write_access(ADDR_CTRL, 32'h0, 4'hF, half == 0 ? 0 : 30, half == 0 ? 30 : 0, response, aborted);
+        write_access((variant < 2) ? ADDR_CTRL : ADDR_STATUS, 32'h0, 4'hF, half == 0 ? 0 : 30, half == 0 ? 30 : 0,
+                     response, aborted);
         begin
           repeat (4) clk_step();
           rst_n = 1'b0;
@@ -1013,6 +1037,7 @@
       flush_model_queues();
       check_responses = 1'b1;
       expect_read(ADDR_CTRL, OKAY, 32'h1);
+      expect_read(ADDR_STATUS, OKAY, 32'h0);
       check_responses = 1'b0;
     end
     check_responses = 1'b1;
@@ -1043,7 +1068,7 @@
       expect_read(ADDR_BUILDS + 12'(4 * i), OKAY, model_count[i]);
       check(model_count[i] != 0, $sformatf("counter %0d never counted", i));
     end
-    expect_read(ADDR_STATUS, OKAY, {29'b0, model_overflow, 2'b00});
+    expect_read(ADDR_STATUS, OKAY, {28'b0, model_write_error, model_overflow, 2'b00});
     check(model_overflow, "OVERFLOW never set");
     expect_read(ADDR_MAX_DISTANCE, OKAY, 32'(model_max_distance));
     check(model_max_distance == 4'd15, $sformatf("MAX_DISTANCE reached only %0d", model_max_distance));
@@ -1100,11 +1125,115 @@
     take_slots('1, distances, 4'd8, "every bank on one edge");
 
     // a write changes nothing, and a clear zeroes it
-    write_register(ADDR_MAX_DISTANCE, 32'h0, 4'hF, OKAY);
+    write_register(ADDR_MAX_DISTANCE, 32'h0, 4'hF, SLVERR);
     expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h8);
     write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
     wait_settled();
     expect_read(ADDR_MAX_DISTANCE, OKAY, 32'h0);
+    expect_read(ADDR_STATUS, OKAY, 32'h8);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
+  endtask
+
+  // Set WRITE_ERROR with one refused write, then check CTRL and SEED, and
+  // that only CLEAR_ERROR with strobe 0 clears it
+  task automatic refuse_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
+                              input logic [31:0] status);
+    logic [31:0] seed_before;
+    seed_before = model_seed;
+    write_register(address, data, strobes, SLVERR);
+    expect_read(ADDR_STATUS, OKAY, status | 32'h8);
+    expect_read(ADDR_CTRL, OKAY, 32'h1);
+    expect_read(ADDR_SEED, OKAY, seed_before);
+    write_register(ADDR_CTRL, 32'hFFFF_FFFD, 4'hE, OKAY);
+    write_register(ADDR_CTRL, 32'h1, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, status | 32'h8);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, status);
+    expect_read(ADDR_CTRL, OKAY, 32'h1);
+  endtask
+
+  // WRITE_ERROR: what sets it, what clears it and what keeps it
+  task automatic test_write_error();
+    logic [11:0] refused [10] = '{12'h030, 12'hFFC, 12'h001, 12'h005, 12'h00E, 12'h02E, ADDR_ID, ADDR_STATUS,
+                                  ADDR_OCCUPANCY, ADDR_MAX_DISTANCE};
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic        aborted;
+    int          sweeps_before;
+
+    $display("regs: WRITE_ERROR left clear by reads and accepted writes");
+    idle_forced = 1'b1;
+    idle_value = 1'b1;
+    events_on = 1'b0;
+    wait_settled();
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
+    for (int address = 0; address < 'h40; address++) begin
+      read_access(12'(address), 0, data, response, aborted);
+      check(!aborted, "read dropped");
+    end
+    read_access(12'hFFC, 0, data, response, aborted);
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
+    for (int strobes = 0; strobes < 16; strobes++) begin
+      write_register(ADDR_CTRL, ($urandom & 32'hFFFF_FFF9) | 32'h5, 4'(strobes), OKAY);
+      write_register(ADDR_SEED, $urandom, 4'(strobes), OKAY);
+    end
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
+
+    $display("regs: WRITE_ERROR set by unmapped, misaligned and read-only writes");
+    foreach (refused[i]) begin
+      refuse_write(refused[i], 32'h0, 4'hF, 32'h0);
+    end
+    refuse_write(ADDR_BUILDS, 32'hFFFF_FFFF, 4'h0, 32'h0);
+
+    $display("regs: WRITE_ERROR set by SEED writes while busy, occupied or clearing");
+    idle_value = 1'b0;
+    repeat (2) clk_step();
+    align_axil();
+    refuse_write(ADDR_SEED, 32'h7777_7777, 4'hF, 32'h1);
+    idle_value = 1'b1;
+    stored_extra = NUM_BANKS'(1);
+    clk_step();
+    stored_extra = '0;
+    align_axil();
+    refuse_write(ADDR_SEED, 32'h8888_8888, 4'hF, 32'h0);
+
+    $display("regs: WRITE_ERROR kept by a clear, and set during one");
+    write_register(ADDR_OCCUPANCY, 32'h0, 4'hF, SLVERR);
+    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
+    wait_settled();
+    expect_read(ADDR_OCCUPANCY, OKAY, 32'h0);
+    expect_read(ADDR_STATUS, OKAY, 32'h8);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
+    idle_value = 1'b0;
+    write_register(ADDR_CTRL, 32'h3, 4'h1, OKAY);
+    write_register(ADDR_SEED, 32'h9999_9999, 4'hF, SLVERR);
+    expect_read(ADDR_STATUS, OKAY, 32'hB);
+    idle_value = 1'b1;
+    wait_settled();
+    expect_read(ADDR_STATUS, OKAY, 32'h8);
+
+    // CLEAR and CLEAR_ERROR in one write
+    sweeps_before = sweeps_done;
+    write_register(ADDR_CTRL, 32'h7, 4'h1, OKAY);
+    expect_read(ADDR_STATUS, OKAY, 32'h2);
+    wait_settled();
+    check(sweeps_done == sweeps_before + 1, "CLEAR written with CLEAR_ERROR did not sweep once");
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
+
+    $display("regs: WRITE_ERROR kept by an AXI4-Lite reset, cleared by a core reset");
+    for (int set = 0; set < 2; set++) begin
+      if (set != 0) begin
+        write_register(ADDR_ID, 32'h0, 4'hF, SLVERR);
+      end
+      pulse_resets(KIND_AXIL, core_reset_derived, axil_reset_derived);
+      wait_settled();
+      expect_read(ADDR_STATUS, OKAY, (set != 0) ? 32'h8 : 32'h0);
+    end
+    pulse_resets(KIND_CORE, core_reset_derived, axil_reset_derived);
+    wait_settled();
+    expect_read(ADDR_STATUS, OKAY, 32'h0);
+    expect_read(ADDR_SEED, OKAY, SEED_RESET);
   endtask
 
   // Clear with keys in flight, then its timing with an idle slice
@@ -1261,11 +1390,18 @@
     logic [1:0]  next_response;
     logic        next_aborted;
     logic        expected_enable;
+    logic        error_set;
 
     name = $sformatf("%s reset %0d/%0d at +%0d, %s from toggle %0d", kind_name(kind), core_cycles, axil_cycles, delay,
                      is_write ? "write" : "read", parity);
     wait_settled();
 
+    // Start half the cases with WRITE_ERROR set
+    error_set = parity ^ delay[0];
+    if (error_set) begin
+      write_register(ADDR_ID, 32'h0, 4'hF, SLVERR);
+    end
+
     // Start from either toggle value, since the two clear to zero differently
     if (req_toggle != parity) begin
       expect_read(ADDR_ID, OKAY, ID_VALUE);
@@ -1359,11 +1495,12 @@
     expect_read(ADDR_CTRL, OKAY, {31'b0, expected_enable});
     if (kind == KIND_AXIL) begin
       expect_read(ADDR_SEED, OKAY, (is_write && carried == 1) ? seed_new : seed_before);
-      expect_read(ADDR_STATUS, OKAY, 32'h0);
+      expect_read(ADDR_STATUS, OKAY, {28'b0, error_set, 3'b0});
     end else begin
       expect_read(ADDR_SEED, OKAY, SEED_RESET);
+      expect_read(ADDR_STATUS, OKAY, 32'h0);
     end
-    write_register(ADDR_CTRL, 32'h1, 4'h1, OKAY);
+    write_register(ADDR_CTRL, 32'h5, 4'h1, OKAY);
     write_register(ADDR_SEED, 32'h0100_0000 + 32'(delay), 4'hF, OKAY);
     expect_read(ADDR_SEED, OKAY, 32'h0100_0000 + 32'(delay));
   endtask
@@ -1406,6 +1543,7 @@
     test_half_write_reset();
     test_counters();
     test_max_distance();
+    test_write_error();
     test_clear();
     test_random_traffic(400);
     $display("regs: resets in each cycle of a transfer");
