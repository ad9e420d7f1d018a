Specification revision 1.5: build_ready, probe_ready and match_valid low from the edge that raises the core reset
Applied by make (rev-1.5) after the revision 1.1 and 1.3 patches, to copies in build/rev1.5.

--- a/rtl/hjt_stream_in.sv
+++ b/rtl/hjt_stream_in.sv
@@ -21,6 +21,7 @@
   logic        pop;
   logic        head_valid_next;
   logic        skid_valid_next;
+  logic        ready_held;
 
   assign accepted = in_valid & in_ready;
   assign pop = out_pop & head_valid;
@@ -34,11 +35,11 @@
     if (reset) begin
       head_valid <= 1'b0;
       skid_valid <= 1'b0;
-      in_ready <= 1'b0;
+      ready_held <= 1'b0;
     end else begin
       head_valid <= head_valid_next;
       skid_valid <= skid_valid_next;
-      in_ready <= accept_enable & ~skid_valid_next;
+      ready_held <= accept_enable & ~skid_valid_next;
     end
   end
 
@@ -57,6 +58,10 @@
     end
   end
 
+  // Hold ready low from the edge that raises the core reset
+  // reset is a register, so in_ready still depends on no input.
+  assign in_ready = ready_held & ~reset;
+
   assign out_valid = head_valid;
   assign out_data = head_data;
   assign empty = ~head_valid;
--- a/rtl/hjt_out_buffer.sv
+++ b/rtl/hjt_out_buffer.sv
@@ -24,6 +24,7 @@
   logic        write;
   logic        load_output;
   logic        match_valid_next;
+  logic        output_valid;
   logic        read;
   logic [6:0]  read_address;
   logic [63:0] read_low;
@@ -35,8 +36,8 @@
   assign write = wr_valid & wr_ready;
 
   // Move the fetched head into the output register
-  assign load_output = fetched & (~match_valid | match_ready);
-  assign match_valid_next = fetched | (match_valid & ~match_ready);
+  assign load_output = fetched & (~output_valid | match_ready);
+  assign match_valid_next = fetched | (output_valid & ~match_ready);
 
   // Read the next entry, or the head again while the output is held
   // The macro's read data does not survive a cycle without a read, so a held
@@ -59,7 +60,7 @@
       after_head_address <= 7'd1;
       stored <= '0;
       fetched <= 1'b0;
-      match_valid <= 1'b0;
+      output_valid <= 1'b0;
       wr_ready <= 1'b0;
       empty <= 1'b1;
     end else begin
@@ -72,7 +73,7 @@
       end
       stored <= stored_next;
       fetched <= read;
-      match_valid <= match_valid_next;
+      output_valid <= match_valid_next;
       wr_ready <= ~stored_next[7];
       empty <= (stored_next == 8'd0) & ~match_valid_next;
     end
@@ -110,7 +111,9 @@
     end
   end
 
-  assign match_data = {second_valid, 9'b0, second_rows, match_valid, 9'b0, first_rows};
+  // Hold match_valid low from the edge that raises the core reset
+  assign match_valid = output_valid & ~reset;
+  assign match_data = {second_valid, 9'b0, second_rows, output_valid, 9'b0, first_rows};
   assign not_full = wr_ready;
 
 endmodule
