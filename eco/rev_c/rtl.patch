--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -35,8 +35,9 @@
 
   localparam logic [7:0] BLOCK_ID      = 8'h5C;
 
-  // Snapshots arrive about every 8 ring cycles. After 15 without one the
-  // core is taken to be in reset and its registers read as reset values.
+  // Snapshots arrive about every 8 ring cycles, and in revision C also while
+  // the core is in reset. After 15 without one the core clock is taken to be
+  // stopped and its registers read as reset values.
   localparam logic [3:0] STALE_LIMIT   = 4'd15;
 
   logic       ctrl_q;
--- a/rtl/marcy_syn.sv
+++ b/rtl/marcy_syn.sv
@@ -71,6 +71,19 @@
     .rst_n_out (ring_reset_n)
   );
 
+  // The source side of the status handshake is reset with the ring domain,
+  // through a synchronizer of core_clk, and never by the core reset. A core
+  // reset then cannot cut a snapshot that the ring domain may still capture,
+  // and the snapshots go on carrying the core's values through the reset.
+  logic status_reset_n;
+
+  reset_sync u_status_reset (
+    .clk       (core_clk),
+    .rst_n_in  (ring_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (status_reset_n)
+  );
+
   // --------------------------------------------------------------------------
   // Core nets
   // --------------------------------------------------------------------------
@@ -354,7 +367,7 @@
     .WIDTH (24)
   ) u_status_sync (
     .src_clk   (core_clk),
-    .src_rst_n (core_reset_n),
+    .src_rst_n (status_reset_n),
     .src_data  (status_word),
     .src_load  (),
     .dst_clk   (ring_clk),
