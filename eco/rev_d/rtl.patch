--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -32,9 +32,14 @@
   localparam logic [7:0] ADDR_ERR_CLR  = 8'h04;
   localparam logic [7:0] ADDR_DONE_CNT = 8'h05;
   localparam logic [7:0] ADDR_LAYERS   = 8'h06;
+  localparam logic [7:0] ADDR_REV      = 8'h07;
 
   localparam logic [7:0] BLOCK_ID      = 8'h5C;
 
+  // Stepping number: base 1, B 2, C 3, D 4. It is made from spare gates and
+  // metal, so a later stepping changes it without a base-layer mask.
+  localparam logic [7:0] STEPPING      = 8'h04;
+
   // Snapshots arrive about every 8 ring cycles, and in revision C also while
   // the core is in reset. After 15 without one the core clock is taken to be
   // stopped and its registers read as reset values.
@@ -99,6 +104,7 @@
       ADDR_ERR:      reg_rdata = snapshot_err;
       ADDR_DONE_CNT: reg_rdata = snapshot_done;
       ADDR_LAYERS:   reg_rdata = 8'(LAYERS_PER_PASS);
+      ADDR_REV:      reg_rdata = STEPPING;
       default:       reg_rdata = 8'h00;
     endcase
   end
