--- a/tb/README.rst
+++ b/tb/README.rst
@@ -75,6 +75,10 @@
 cycles were measured in run 06 on the design at three layers per pass, with
 the bench of commit bb3af6a. The twelve runs took 415,030 core cycles and
 5.9 s of simulation together in Verilator, about 70,000 cycles a second.
+The two core reset runs gained the read sweep of revision C, and their
+cycles below were measured on revision C with this bench. There the twelve
+runs took 793,151 core cycles and 10.0 s of simulation together in the
+sign-off bench check, of which the two core reset runs took 5.0 s.
 
 .. list-table::
    :header-rows: 1
@@ -105,8 +109,8 @@
      - every register, unused addresses, writes to read-only addresses, frames for the other 15 node ids, short and long frames, gaps ending frames, back-to-back frames, a ring reset after two forwarded bytes of a four-byte write, downstream and to this node, starts at every other core cycle across a CTRL write of 0, and CTRL cleared three times while a second accepted start waits for its run
      - 41,877
    * - ``+test=reset_core``
-     - a core reset in mid-traffic at a random point, STATUS, ERR and DONE_CNT at 0 while the core is held in reset, a core reset at each of 24 core cycles of an ERR read in flight, and a beat and key offered through reset and taken at the first allowed edge
-     - 23,951
+     - a core reset in mid-traffic at a random point, STATUS, ERR and DONE_CNT at 0 while the core is held in reset, a core reset at each of 24 core cycles of an ERR read in flight, STATUS, ERR and DONE_CNT read at each ring edge from 1 to 20 after a core reset alone of 10 and of 4 core cycles, and a beat and key offered through reset and taken at the first allowed edge
+     - 213,009
    * - ``+test=reset_ring``
      - three ring resets in mid-traffic with bytes sent through the drop window, and a ring reset at each of 10 ring cycles after a CTRL write of 0, followed either by reads or by a CTRL write of 0 in the first frame allowed after release
      - 24,147
@@ -115,7 +119,7 @@
      - 15,888
    * - ``+test=reset_core +seed=2``, ``+test=reset_both +seed=3``
      - the same at other reset times, reset phases and ring clock phase
-     - 24,770, 13,948
+     - 213,833, 13,948
 
 The start sweeps learn the span from the first transfer to the last from
 one load with no gaps, and then place each start with that span. A sweep
@@ -124,12 +128,45 @@
 the data byte and the new one from 108 ns, because the handshake repeats on
 its own and its phase differs from write to write.
 
-Every reset is held for exactly its minimum of 4 cycles of its own clock,
-asserted and released at a random phase between edges. After a ring reset
-the master sends random bytes up to the third edge after release, keeps
-ring_i_valid low for two cycles and sends its next frame byte to the sixth
-edge. The seed sets the ring clock phase, the reset times, the data and the
-syn_ready pattern.
+The core reset read sweep first sets each core register to a value with
+two or more bits set. A one-beat key and a start without a key give ERR
+0x06 (WT_FRAME and NO_KEY), three results give DONE_CNT 0x03, and two more
+ciphertexts under the valid key give STATUS 0x0D. The three values are read
+back before every reset. Five read frames follow each reset, one every 4
+ring cycles, placed so that their data bytes are taken at ring edges d,
+d + 4, up to d + 16 after core_rst_n rises. Four resets (d from 1 to 4)
+cover the 20 edges, and three orders of the registers put each register at
+each edge, so a sweep has 12 resets and 60 reads. The reset is released
+between ring edges and at least 0.2 core periods from a core edge, and a
+sweep fails if a data byte is taken at another edge than it meant.
+
+A read in the sweep passes when it equals the value that the predictor held
+at some core edge no more than 8 ring cycles plus 8 core cycles before its
+data byte was taken (interface specification, section 5.2). The prediction
+is 0x00 from the first core edge in reset, and a read whose window holds a
+core edge with a key beat or a result under way fails as a bench error. A
+value with bits from before and after the reset therefore fails. The sweep
+runs with resets of 10 core cycles, about as long as the reset from time
+zero, and then of 4. Each sweep prints how many reads returned the value from
+before the reset and the last edge at which one did. On revision C with
+seed 1 these were 10 reads up to edge 5 with 10 cycles, and 13 up to edge 6
+with 4.
+
+The simulation has no delays, so the ring domain always takes a whole
+snapshot, and the sweep passes on the base design as well. A capture cut
+by a core reset is shown by the formal proof of the status handshake. The
+sweep was seen to fail on a copy of revision C whose status handshake takes
+its odd bits from the live core value at capture. Both core reset runs
+stopped in the sweep with 10-cycle resets, with ``10-cycle core reset, data
+byte at ring edge 1: register 0x03 reads 0x04, allowed 0x06 or 0x00``,
+while the bench without the sweep passes that copy.
+
+Every other reset is held for exactly its minimum of 4 cycles of its own
+clock, asserted and released at a random phase between edges. After a ring
+reset the master sends random bytes up to the third edge after release,
+keeps ring_i_valid low for two cycles and sends its next frame byte to the
+sixth edge. The seed sets the ring clock phase, the reset times, the data
+and the syn_ready pattern.
 
 Four plusargs serve own runs only: ``+verbose`` prints every start,
 completed buffer, completed key and seq_done, ``+case_dir=DIR`` reads the
@@ -202,3 +239,10 @@
   or the reset value, and after a ring reset its reply may be lost.
 - CTRL stays at its reset value of 0x01 around every core reset, because the
   core's copy of START_EN after a core reset alone is not stated.
+- After a core reset alone, reads of STATUS, ERR and DONE_CNT are held to
+  the age rule of the interface specification (section 5.2) from the first
+  ring edge on. The window of 16 ring_clk cycles in which the base design
+  may return bits from before and after the reset does not apply to
+  revision C. A reset asserted within the setup and hold window of a
+  snapshot edge, which can still mix bits in silicon, does not arise in a
+  simulation without delays.
--- a/tb/marcy_syn_tb.sv
+++ b/tb/marcy_syn_tb.sv
@@ -34,6 +34,9 @@
   localparam logic [3:0]  NODE_ID        = 4'h5;
   localparam logic [7:0]  ID_VALUE       = 8'h5C;
   localparam logic [7:0]  CTRL_RESET     = 8'h01;
+  localparam int          SWEEP_OFFSETS  = 20;
+  localparam int          SWEEP_FRAMES   = 5;
+  localparam int          SWEEP_HOLD     = 10;
 
   localparam logic [7:0]  REG_ID         = 8'h00;
   localparam logic [7:0]  REG_CTRL       = 8'h01;
@@ -800,6 +803,7 @@
     syn_ready_before = syn_ready;
     syn_data_before  = syn_data;
     syn_last_before  = syn_last;
+    record_core_view();
   end
 
   function automatic int results_outstanding();
@@ -807,6 +811,107 @@
   endfunction
 
   // --------------------------------------------------------------------------
+  // Core register history
+  // --------------------------------------------------------------------------
+  // The predicted STATUS, ERR and DONE_CNT at every core edge of the last
+  // 4 us, which spans a core reset and all the reads placed after it. An
+  // entry counts as known once the prediction has held for GUARD_CYCLES
+  // edges with no key beat or result under way, or while the core is in
+  // reset, where every value is 0x00.
+  typedef struct {
+    realtime    at;
+    bit         known;
+    bit         key_valid;
+    int         full_buffers;
+    logic [7:0] err;
+    logic [7:0] done_count;
+  } core_view_t;
+
+  core_view_t core_views [$];
+  int         core_view_steady;
+
+  task automatic record_core_view();
+    core_view_t view;
+    core_view_t last;
+    bit         quiet;
+    view.at           = $realtime;
+    view.key_valid    = key_complete;
+    view.full_buffers = ct_complete_q.size();
+    view.err          = {3'b000, err_model[4:0]};
+    view.done_count   = 8'(done_model);
+    quiet = results_outstanding() == 0 && !start_undecided && !key_busy && wt_count == 0 && !wt_dropping;
+
+    if (core_views.size() > 0) begin
+      last = core_views[core_views.size() - 1];
+      if (!core_rst_n) begin
+        core_view_steady = GUARD_CYCLES;
+      end else if (last.key_valid != view.key_valid || last.full_buffers != view.full_buffers
+                   || last.err != view.err || last.done_count != view.done_count) begin
+        core_view_steady = 0;
+      end else if (core_view_steady < GUARD_CYCLES) begin
+        core_view_steady++;
+      end
+    end
+    view.known = !core_rst_n || (quiet && core_view_steady >= GUARD_CYCLES);
+    core_views.push_back(view);
+    while (core_views[0].at < $realtime - 4000.0) begin
+      void'(core_views.pop_front());
+    end
+  endtask
+
+  // Which of CT_FULL0 and CT_FULL1 is set is not stated, only how many
+  function automatic bit view_matches(input core_view_t view, input logic [7:0] address, input logic [7:0] value);
+    case (address)
+      REG_STATUS:   return value[0] === view.key_valid && value[1] === 1'b0 && value[7:4] === 4'h0
+                           && int'(value[2]) + int'(value[3]) == view.full_buffers;
+      REG_ERR:      return value === view.err;
+      default:      return value === view.done_count;
+    endcase
+  endfunction
+
+  function automatic string view_text(input core_view_t view, input logic [7:0] address);
+    case (address)
+      REG_STATUS:   return view.full_buffers == 1 ? $sformatf("0x%02h/0x%02h", {7'd0, view.key_valid} | 8'h04,
+                                                                 {7'd0, view.key_valid} | 8'h08)
+                                                   : $sformatf("0x%02h", {4'h0, view.full_buffers == 2 ? 2'b11 : 2'b00,
+                                                                          1'b0, view.key_valid});
+      REG_ERR:      return $sformatf("0x%02h", view.err);
+      default:      return $sformatf("0x%02h", view.done_count);
+    endcase
+  endfunction
+
+  // A read may return what the core held at any core edge from 8 ring
+  // cycles plus 8 core cycles before its data byte was taken
+  task automatic check_core_read(input logic [7:0] address, input logic [7:0] value, input realtime taken,
+                                 input string what);
+    string allowed;
+    string text;
+    bit    found;
+    allowed = "";
+    found   = 1'b0;
+    foreach (core_views[n]) begin
+      if (core_views[n].at < taken - ring_and_core(8, 8) || core_views[n].at > taken) continue;
+      if (!core_views[n].known) begin
+        fail($sformatf("bench: %s: register 0x%02h not predicted %0.1f ns before the read",
+                       what, address, taken - core_views[n].at));
+      end
+      if (view_matches(core_views[n], address, value)) found = 1'b1;
+      text = view_text(core_views[n], address);
+      if (allowed.len() == 0) begin
+        allowed = text;
+      end else if (allowed.substr(allowed.len() - text.len(), allowed.len() - 1) != text) begin
+        allowed = {allowed, " or ", text};
+      end
+    end
+    if (allowed.len() == 0) begin
+      fail($sformatf("bench: %s: no prediction in the window of the read", what));
+    end
+    if (!found) begin
+      fail($sformatf("%s: register 0x%02h reads 0x%02h, allowed %s", what, address, value, allowed));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Core-side test actions
   // --------------------------------------------------------------------------
   function automatic bit start_would_accept();
@@ -870,6 +975,8 @@
   // next frame byte to the sixth.
   logic [8:0] ring_tx_q [$];
   logic [7:0] ring_reply_q [$];
+  longint     ring_take_cycle_q [$];
+  realtime    ring_take_time_q [$];
   logic [7:0] ctrl_model;
   bit         ring_junk_mode;
   bit         ring_driver_reset_seen;
@@ -938,6 +1045,8 @@
 
   task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
     ring_reply_q.delete();
+    ring_take_cycle_q.delete();
+    ring_take_time_q.delete();
     ring_push(header(NODE_ID, 1'b0));
     ring_push(address);
     ring_push(8'(random_word()));
@@ -1076,6 +1185,8 @@
         end
         if (ring_byte_index == 2 && ring_frame_header[7:4] == NODE_ID && !ring_frame_header[3]) begin
           incoming[8] = 1'b1;
+          ring_take_cycle_q.push_back(ring_cycle);
+          ring_take_time_q.push_back($realtime);
         end
         ring_byte_index++;
       end else begin
@@ -1098,6 +1209,13 @@
     core_rst_n = 1'b1;
   endtask
 
+  // Ring edges before the release, for placing reads after a core reset
+  longint core_release_ring_cycle;
+
+  always @(posedge core_rst_n) begin
+    core_release_ring_cycle = ring_cycle;
+  end
+
   task automatic ring_reset_pulse(input int cycles = 4);
     @(posedge ring_clk);
     #(ring_period_ns * (0.2 + 0.6 * random_below(1000) / 1000.0));
@@ -1819,6 +1937,131 @@
     end
   endtask
 
+  // Non-zero values with two or more bits in each register: ERR.WT_FRAME
+  // from a one-beat key and ERR.NO_KEY, three results, and both buffers
+  // full under a valid key
+  localparam logic [7:0] BEFORE_STATUS   = 8'h0D;
+  localparam logic [7:0] BEFORE_ERR      = 8'h06;
+  localparam logic [7:0] BEFORE_DONE_CNT = 8'h03;
+
+  task automatic registers_before_reset();
+    queue_key(6, 1, 1);
+    `WAIT_CORE(key_source_idle(), 100, "a one-beat key")
+    start_expect(START_NO_KEY, "start before the key");
+    for (int k = 0; k < 5; k++) begin
+      random_ciphertext(k, 10);
+      queue_ciphertext(k);
+    end
+    load_key(6);
+    repeat (3) start_when_ready();
+    wait_results();
+    wait_ciphertext_complete(2);
+    if (err_model != BEFORE_ERR || done_model != int'(BEFORE_DONE_CNT) || !key_complete) begin
+      fail($sformatf("bench: predicted ERR 0x%02h and DONE_CNT %0d before a core reset", err_model, done_model));
+    end
+    settle_status();
+    ring_expect(REG_STATUS, BEFORE_STATUS, "STATUS before a core reset");
+    ring_expect(REG_ERR, BEFORE_ERR, "ERR before a core reset");
+    ring_expect(REG_DONE_CNT, BEFORE_DONE_CNT, "DONE_CNT before a core reset");
+  endtask
+
+  // One core reset of hold cycles with SWEEP_FRAMES reads, one every 4 ring
+  // edges. Frame n takes its data byte at ring edge first + 4 n after
+  // core_rst_n rises and reads register n + turn (modulo 3). The release
+  // falls between ring edges and at least 0.2 core periods from a core
+  // edge, to keep the count exact.
+  int sweep_old_values;
+  int sweep_last_old;
+
+  task automatic core_reset_with_reads(input int hold, input int first, input int turn);
+    logic [7:0] address;
+    logic [7:0] old_value;
+    int         release_edge;
+    int         offset;
+    realtime    release_at;
+    real        core_phase;
+    string      what;
+
+    // Queue entry j leaves the master at ring edge j from here, and
+    // release_edge is the first edge after the release
+    ring_drain();
+    @(negedge ring_clk);
+    release_edge = 3 + int'($ceil(hold * core_period_ns / ring_period_ns));
+    release_at   = $realtime + ring_period_ns * (release_edge - 0.25 + 0.5 * random_below(1000) / 1000.0);
+    core_phase   = (release_at - core_views[core_views.size() - 1].at) / core_period_ns;
+    core_phase   = core_phase - $floor(core_phase);
+    if (core_phase < 0.2 || core_phase > 0.8) begin
+      release_at += 0.4 * core_period_ns;
+    end
+
+    // Frames
+    ring_reply_q.delete();
+    ring_take_cycle_q.delete();
+    ring_take_time_q.delete();
+    ring_gap(release_edge + first - 4);
+    for (int n = 0; n < SWEEP_FRAMES; n++) begin
+      ring_push(header(NODE_ID, 1'b0));
+      ring_push(sweep_register(n + turn));
+      ring_push(8'(random_word()));
+      ring_gap();
+    end
+
+    // Reset
+    #(release_at - hold * core_period_ns - $realtime);
+    core_rst_n = 1'b0;
+    #(hold * core_period_ns);
+    core_rst_n = 1'b1;
+    ring_drain();
+
+    // Replies
+    if (ring_reply_q.size() != SWEEP_FRAMES || ring_take_time_q.size() != SWEEP_FRAMES) begin
+      fail($sformatf("%0d replies to %0d reads after a core reset", ring_reply_q.size(), SWEEP_FRAMES));
+    end
+    for (int n = 0; n < SWEEP_FRAMES; n++) begin
+      address = sweep_register(n + turn);
+      offset  = int'(ring_take_cycle_q[n] - core_release_ring_cycle) + 1;
+      if (offset != first + 4 * n) begin
+        fail($sformatf("bench: data byte taken at ring edge %0d after the core reset, meant %0d", offset, first + 4 * n));
+      end
+      what = $sformatf("%0d-cycle core reset, data byte at ring edge %0d", hold, offset);
+      check_core_read(address, ring_reply_q[n], ring_take_time_q[n], what);
+      case (address)
+        REG_STATUS: old_value = BEFORE_STATUS;
+        REG_ERR:    old_value = BEFORE_ERR;
+        default:    old_value = BEFORE_DONE_CNT;
+      endcase
+      if (ring_reply_q[n] == old_value) begin
+        sweep_old_values++;
+        if (offset > sweep_last_old) sweep_last_old = offset;
+      end
+    end
+  endtask
+
+  function automatic logic [7:0] sweep_register(input int index);
+    case (index % 3)
+      0:       return REG_STATUS;
+      1:       return REG_ERR;
+      default: return REG_DONE_CNT;
+    endcase
+  endfunction
+
+  // STATUS, ERR and DONE_CNT each read at every ring edge from 1 to
+  // SWEEP_OFFSETS after a core reset alone, twelve resets in all
+  task automatic sweep_read_after_core_reset(input int hold);
+    sweep_old_values = 0;
+    sweep_last_old   = 0;
+    syn_ready_pct    = 100;
+    random_key(6);
+    for (int first = 1; first <= 4; first++) begin
+      for (int turn = 0; turn < 3; turn++) begin
+        registers_before_reset();
+        core_reset_with_reads(hold, first, turn);
+      end
+    end
+    $display("%0d-cycle core resets: %0d reads at ring edges 1 to %0d, %0d returned the value from before the reset, the last at edge %0d",
+             hold, 3 * SWEEP_OFFSETS, SWEEP_OFFSETS, sweep_old_values, sweep_last_old);
+  endtask
+
   task automatic traffic_start(input int count, input int first_slot = 0);
     random_key(7);
     for (int k = 0; k < count; k++) begin
@@ -1867,6 +2110,10 @@
     // Read handshake in flight
     sweep_core_reset_in_read(24);
 
+    // Reads at each ring edge after a core reset, normal and shortest
+    sweep_read_after_core_reset(SWEEP_HOLD);
+    sweep_read_after_core_reset(4);
+
     // First access after release, with the sources idle during reset
     `WAIT_CORE(ct_source_idle() && key_source_idle(), 100, "idle sources")
     fork
@@ -2056,7 +2303,7 @@
       "single":       watchdog_cycles = 20000;
       "protocol":     watchdog_cycles = 120000;
       "ring":         watchdog_cycles = 60000;
-      "reset_core":   watchdog_cycles = 90000;
+      "reset_core":   watchdog_cycles = 300000;
       "reset_ring":   watchdog_cycles = 60000;
       "reset_both":   watchdog_cycles = 90000;
       default:        fail($sformatf("unknown test %s", test_name));
