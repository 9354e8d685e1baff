--- a/tb/README.rst
+++ b/tb/README.rst
@@ -79,6 +79,9 @@
 cycles below were measured on revision C with this bench. There the twelve
 runs took 793,151 core cycles and 10.0 s of simulation together in the
 sign-off bench check, of which the two core reset runs took 5.0 s.
+The ring run gained the REV checks of revision D, and its cycles below were
+measured on revision D with this bench, where the twelve runs took 793,949
+core cycles.
 
 .. list-table::
    :header-rows: 1
@@ -106,8 +109,8 @@
      - starts beside ct_last and beside wt_last, a start with no key, with CTRL.START_EN at 0, two starts for one buffer, ct_last early and missing, a core reset after 200 beats with the source going on (the fragment is discarded and later results are not shifted), and a start at each edge from 8 before to 8 after the last beat of a ciphertext
      - 67,974
    * - ``+test=ring``
-     - every register, unused addresses, writes to read-only addresses, frames for the other 15 node ids, short and long frames, gaps ending frames, back-to-back frames, a ring reset after two forwarded bytes of a four-byte write, downstream and to this node, starts at every other core cycle across a CTRL write of 0, and CTRL cleared three times while a second accepted start waits for its run
-     - 41,877
+     - every register, REV at 0x04, unused addresses from 0x08, writes to read-only addresses and to REV (REV and CTRL unchanged), frames for the other 15 node ids, short and long frames, gaps ending frames, back-to-back frames, a ring reset after two forwarded bytes of a four-byte write, downstream and to this node, starts at every other core cycle across a CTRL write of 0, and CTRL cleared three times while a second accepted start waits for its run
+     - 42,675
    * - ``+test=reset_core``
      - a core reset in mid-traffic at a random point, STATUS, ERR and DONE_CNT at 0 while the core is held in reset, a core reset at each of 24 core cycles of an ERR read in flight, STATUS, ERR and DONE_CNT read at each ring edge from 1 to 20 after a core reset alone of 10 and of 4 core cycles, and a beat and key offered through reset and taken at the first allowed edge
      - 213,009
--- a/tb/marcy_syn_tb.sv
+++ b/tb/marcy_syn_tb.sv
@@ -34,6 +34,7 @@
   localparam logic [3:0]  NODE_ID        = 4'h5;
   localparam logic [7:0]  ID_VALUE       = 8'h5C;
   localparam logic [7:0]  CTRL_RESET     = 8'h01;
+  localparam logic [7:0]  REV_VALUE      = 8'h04;
   localparam int          SWEEP_OFFSETS  = 20;
   localparam int          SWEEP_FRAMES   = 5;
   localparam int          SWEEP_HOLD     = 10;
@@ -45,6 +46,8 @@
   localparam logic [7:0]  REG_ERR_CLR    = 8'h04;
   localparam logic [7:0]  REG_DONE_CNT   = 8'h05;
   localparam logic [7:0]  REG_LAYERS     = 8'h06;
+  localparam logic [7:0]  REG_REV        = 8'h07;
+  localparam logic [7:0]  REG_UNUSED     = 8'h08;
 
   localparam int          ERR_CT_FRAME   = 0;
   localparam int          ERR_WT_FRAME   = 1;
@@ -1714,7 +1717,8 @@
     ring_read(REG_LAYERS, data);
     if (data != 8'(layers)) fail("LAYERS changed");
     ring_expect(REG_ERR_CLR, 8'h00, "ERR_CLR");
-    for (int address = 8'h07; address < 256; address += 1 + random_below(40)) begin
+    ring_expect(REG_REV, REV_VALUE, "REV");
+    for (int address = REG_UNUSED; address < 256; address += 1 + random_below(40)) begin
       ring_expect(8'(address), 8'h00, "unused address");
     end
     ring_expect(8'hFF, 8'h00, "unused address");
@@ -1724,10 +1728,13 @@
     ring_write(REG_STATUS, 8'hFF);
     ring_write(REG_LAYERS, 8'h00);
     ring_write(8'h40, 8'hFF);
+    ring_write(REG_REV, 8'h00);
     ring_expect(REG_ID, ID_VALUE, "ID after a write");
     ring_expect(REG_STATUS, 8'h00, "STATUS after a write");
     ring_expect(REG_LAYERS, 8'(layers), "LAYERS after a write");
     ring_expect(8'h40, 8'h00, "unused address after a write");
+    ring_expect(REG_REV, REV_VALUE, "REV after a write");
+    ring_expect(REG_CTRL, ctrl_model, "CTRL after a write to REV");
 
     // CTRL holds bit 0 alone
     write_ctrl(8'hFE);
