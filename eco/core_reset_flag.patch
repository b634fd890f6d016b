--- a/rtl/csm_registers.v
+++ b/rtl/csm_registers.v
@@ -62,6 +62,7 @@
     reg  [1:0]  status_clear;
     reg         status_overrun;
     reg         status_queue_drop;
+    reg         core_reset_cleared;
     reg  [31:0] read_value;
     reg  [63:0] shadow_mask;
     reg  [63:0] pending_mask;
@@ -75,6 +76,7 @@
     wire        relock_busy;
     wire        acknowledge_rst_n;
     wire        acknowledge_seen;
+    wire        core_reset_clear;
 
     integer k;
     integer b;
@@ -248,14 +250,28 @@
         end
     end
 
+    // Core reset flag, kept inverted in one flop on axi_clk
+    // Every core reset clears the flop from its assertion and holds it clear while it lasts, so STATUS.CORE_RESET
+    // reads 1 until software writes 1 to it after the reset. The AXI reset leaves it alone. The flop is a spare
+    // scan flop of release 1.1, whose only reset is active low.
+    assign core_reset_clear = write_fire && (write_word == 6'h03) && s_axi_wstrb[0] && s_axi_wdata[3];
+
+    always @(posedge axi_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            core_reset_cleared <= 1'b0;
+        end else if (core_reset_clear) begin
+            core_reset_cleared <= 1'b1;
+        end
+    end
+
     // Read data
     always @(*) begin
         read_value = 32'd0;
         case (read_word)
-            6'h00: read_value = {16'hC5A1, 8'h02, THRESHOLD_COUNT};
+            6'h00: read_value = {16'hC5A1, 8'h03, THRESHOLD_COUNT};
             6'h01: read_value = {28'd0, shadow_window};
             6'h02: read_value = {31'd0, commit_pending};
-            6'h03: read_value = {29'd0, clearing, status_queue_drop, status_overrun};
+            6'h03: read_value = {28'd0, !core_reset_cleared, clearing, status_queue_drop, status_overrun};
             6'h04: read_value = {11'd0, closed_count, frame_number};
             6'h05: read_value = {28'd0, active_window};
             6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: read_value = {16'd0, drop_read};
