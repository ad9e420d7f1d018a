Specification revision 1.1: MAX_DISTANCE at 0x02C and the revision in ID
Applied by make (rev-1.1) to copies of the 1.0 files in build/rev1.1.

--- a/rtl/hjt_bank.sv
+++ b/rtl/hjt_bank.sv
@@ -53,6 +53,8 @@
   output logic         stored,
   output logic         displaced,
   output logic         dropped,
+  output logic         took,
+  output logic [3:0]   took_distance,
   output logic         insert_finished,
   output logic         probe_finished,
   output logic         probe_issued_new,
@@ -657,6 +659,11 @@
   assign stored = decide_insert & decide_empty;
   assign displaced = decide_insert & decide_displace;
   assign dropped = decide_insert & decide_drop;
+
+  // Distance at which the carried entry takes a slot
+  assign took = wb_push;
+  assign took_distance = decide_entry[DIST_HI:DIST_LO];
+
   assign insert_finished = decide_insert & ~decide_continues;
   assign probe_finished = decide_probe_valid & decide_stops;
 
--- a/rtl/hjt_csr.sv
+++ b/rtl/hjt_csr.sv
@@ -28,6 +28,8 @@
   input  logic [NUM_BANKS-1:0] bank_stored,
   input  logic [NUM_BANKS-1:0] bank_displaced,
   input  logic [NUM_BANKS-1:0] bank_dropped,
+  input  logic [NUM_BANKS-1:0] bank_took,
+  input  logic [NUM_BANKS*4-1:0] bank_took_distance,
   input  logic                 build_valid,
   input  logic                 build_ready,
   input  logic                 probe_valid,
@@ -36,7 +38,7 @@
 
   localparam int COUNTERS = 7;
   localparam int STEP_BITS = $clog2(NUM_BANKS + 1);
-  localparam logic [31:0] ID_VALUE = {24'h484A01, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {24'h484A11, 8'(NUM_BANKS)};
   localparam logic [31:0] SEED_RESET = 32'h9E3779B9;
 
   // Counter order, from BUILDS at 0x010 to STALLS at 0x028
@@ -77,6 +79,8 @@
   logic                                probe_counted;
   logic [COUNTERS-1:0][STEP_BITS-1:0] step;
   logic [COUNTERS-1:0][31:0]          count;
+  logic [3:0]                          max_distance;
+  logic [3:0]                          took_max;
 
   function automatic logic [STEP_BITS-1:0] ones(input logic [NUM_BANKS-1:0] bits);
     ones = '0;
@@ -117,6 +121,7 @@
       12'h020: read_data = count[DISPLACEMENTS];
       12'h024: read_data = count[OCCUPANCY];
       12'h028: read_data = count[STALLS];
+      12'h02C: read_data = {28'b0, max_distance};
       default: address_valid = 1'b0;
     endcase
   end
@@ -225,6 +230,26 @@
     end
   end
 
+  // Largest distance at which a bank took a slot
+  always_comb begin
+    took_max = max_distance;
+    for (int k = 0; k < NUM_BANKS; k++) begin
+      if (bank_took[k] && (bank_took_distance[k*4 +: 4] > took_max)) begin
+        took_max = bank_took_distance[k*4 +: 4];
+      end
+    end
+  end
+
+  // MAX_DISTANCE, zeroed with the counters
+  // Four bits stay below the width at which synthesis gates a clock.
+  always_ff @(posedge clk) begin
+    if (core_reset | zero_counters) begin
+      max_distance <= '0;
+    end else if (|bank_took) begin
+      max_distance <= took_max;
+    end
+  end
+
   // Register the events seen at the stream ports
   // The stream inputs arrive late in the cycle, so their counts are taken one
   // edge later to keep the port paths off the counter adders.
--- a/rtl/hjt_slice.sv
+++ b/rtl/hjt_slice.sv
@@ -122,6 +122,8 @@
   logic [NUM_BANKS-1:0]   bank_stored;
   logic [NUM_BANKS-1:0]   bank_displaced;
   logic [NUM_BANKS-1:0]   bank_dropped;
+  logic [NUM_BANKS-1:0]   bank_took;
+  logic [NUM_BANKS*4-1:0] bank_took_distance;
   logic [NUM_BANKS-1:0]   bank_insert_finished;
   logic [NUM_BANKS-1:0]   bank_probe_finished;
   logic [NUM_BANKS-1:0]   bank_probe_issued;
@@ -208,6 +210,8 @@
     .bank_stored     (bank_stored),
     .bank_displaced  (bank_displaced),
     .bank_dropped    (bank_dropped),
+    .bank_took       (bank_took),
+    .bank_took_distance (bank_took_distance),
     .build_valid     (build_valid),
     .build_ready     (build_ready),
     .probe_valid     (probe_valid),
@@ -371,6 +375,8 @@
       .stored                  (bank_stored[k]),
       .displaced               (bank_displaced[k]),
       .dropped                 (bank_dropped[k]),
+      .took                    (bank_took[k]),
+      .took_distance           (bank_took_distance[k*4 +: 4]),
       .insert_finished         (bank_insert_finished[k]),
       .probe_finished          (bank_probe_finished[k]),
       .probe_issued_new        (bank_probe_issued[k]),
