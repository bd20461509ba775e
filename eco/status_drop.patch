diff -ru a/rtl/cid_apb_regs.v b/rtl/cid_apb_regs.v
--- a/rtl/cid_apb_regs.v	2026-12-25 07:26:15.282525879 +0000
+++ b/rtl/cid_apb_regs.v	2026-12-25 07:26:15.438490722 +0000
@@ -37,7 +37,7 @@
     input  wire [31:0]  read_data
 );
 
-    localparam [31:0] ID_VALUE = 32'h43494401;
+    localparam [31:0] ID_VALUE = 32'h43494402;
     localparam [31:0] WORD0_RESET = 32'h00590011;
     localparam [31:0] WORD1_RESET = 32'h01FF0001;
     localparam [13:0] THRESHOLD_RESET = 14'h0500;
diff -ru a/rtl/cid_core_regs.v b/rtl/cid_core_regs.v
--- a/rtl/cid_core_regs.v	2026-12-25 07:26:15.282789422 +0000
+++ b/rtl/cid_core_regs.v	2026-12-25 07:28:00.804055609 +0000
@@ -84,9 +84,10 @@
     end
 
     // status word
+    reg         dropped_since_read;
     wire        queue_empty = queued == 9'd0;
     wire        queue_full = queued[8];
-    wire [31:0] status = {19'd0, queued, 1'b0, queue_full, queue_empty, settings_ready};
+    wire [31:0] status = {19'd0, queued, dropped_since_read, queue_full, queue_empty, settings_ready};
 
     // read handshake
     wire request_sync;
@@ -107,6 +108,18 @@
     end
 
     wire        read_enable = request_sync & ~read_acknowledge;
+
+    // A drop in the cycle of the read that clears the flag is kept for the next read
+    wire        status_read = read_enable & (read_index == 3'd0);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            dropped_since_read <= 1'b0;
+        end else begin
+            dropped_since_read <= report_dropped | (dropped_since_read & ~status_read);
+        end
+    end
+
     wire        read_clk;
 
     cid_clock_gate u_gate_read (
