Specification revision 1.3: refused writes answered SLVERR and kept in STATUS.WRITE_ERROR, ID MINOR 2
Applied by make (rev-1.3) after the revision 1.1 patches, to copies in build/rev1.3.

--- a/rtl/hjt_csr.sv
+++ b/rtl/hjt_csr.sv
@@ -38,7 +38,7 @@
 
   localparam int COUNTERS = 7;
   localparam int STEP_BITS = $clog2(NUM_BANKS + 1);
-  localparam logic [31:0] ID_VALUE = {24'h484A11, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {24'h484A21, 8'(NUM_BANKS)};
   localparam logic [31:0] SEED_RESET = 32'h9E3779B9;
 
   // Counter order, from BUILDS at 0x010 to STALLS at 0x028
@@ -67,6 +67,9 @@
   logic                                select_seed;
   logic                                seed_allowed;
   logic                                access_error;
+  logic                                read_only_write;
+  logic                                write_error;
+  logic                                clear_error;
   logic                                ctrl_write;
   logic                                clear_write;
   logic                                seed_write;
@@ -112,7 +115,7 @@
     case (req_addr)
       12'h000: read_data = ID_VALUE;
       12'h004: read_data = {31'b0, enable};
-      12'h008: read_data = {29'b0, overflow, clearing, ~slice_idle};
+      12'h008: read_data = {28'b0, write_error, overflow, clearing, ~slice_idle};
       12'h00C: read_data = seed;
       12'h010: read_data = count[BUILDS];
       12'h014: read_data = count[PROBES];
@@ -129,7 +132,8 @@
   assign select_ctrl = req_addr == 12'h004;
   assign select_seed = req_addr == 12'h00C;
   assign seed_allowed = (count[OCCUPANCY] == 32'b0) & slice_idle & ~clearing;
-  assign access_error = ~address_valid | (req_write & select_seed & ~seed_allowed);
+  assign read_only_write = req_write & ~select_ctrl & ~select_seed;
+  assign access_error = ~address_valid | read_only_write | (req_write & select_seed & ~seed_allowed);
 
   // Acknowledge, cleared by either reset
   // A reset also sets ack_error, so that a request whose toggles were
@@ -162,6 +166,20 @@
     end
   end
 
+  // WRITE_ERROR, set by a refused write and kept until CLEAR_ERROR
+  // CTRL writes are never refused, so a write cannot both set and clear it.
+  assign clear_error = ctrl_write & req_wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      write_error <= 1'b0;
+    end else if (access & req_write & access_error) begin
+      write_error <= 1'b1;
+    end else if (clear_error) begin
+      write_error <= 1'b0;
+    end
+  end
+
   // SEED, per byte
   assign seed_write = access & req_write & select_seed & seed_allowed;
 
