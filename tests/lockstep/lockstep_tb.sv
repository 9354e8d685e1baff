// ============================================================================
// lockstep_tb.sv - stimulus bench for the lockstep comparison
// ============================================================================

module lockstep_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int         CT_BEATS     = 512;
  localparam int         KEY_BEATS    = 2048;
  localparam int         STALL_CYCLES = 2000;
  localparam int         QUIET_LIMIT  = 6000;
  localparam logic [3:0] NODE_ID      = 4'h5;

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h01;
  localparam logic [7:0] REG_STATUS   = 8'h02;
  localparam logic [7:0] REG_ERR      = 8'h03;
  localparam logic [7:0] REG_ERR_CLR  = 8'h04;
  localparam logic [7:0] REG_DONE_CNT = 8'h05;
  localparam logic [7:0] REG_LAYERS   = 8'h06;

  localparam int         READY_HIGH   = 0;
  localparam int         READY_RANDOM = 1;
  localparam int         READY_LOW    = 2;

  // --------------------------------------------------------------------------
  // Design ports
  // --------------------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic        ct_valid;
  logic        ct_ready;
  logic [15:0] ct_data;
  logic        ct_last;
  logic        seq_start;
  logic        seq_done;
  logic        wt_valid;
  logic        wt_ready;
  logic [63:0] wt_data;
  logic        wt_last;
  logic        syn_valid;
  logic        syn_ready;
  logic [51:0] syn_data;
  logic        syn_last;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_i_valid;
  logic [7:0]  ring_i_data;
  logic        ring_o_valid;
  logic [7:0]  ring_o_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  marcy_syn dut (.*);

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  int unsigned seed;
  int          ciphertexts;
  real         core_period_ns;
  real         ring_period_ns;
  real         ring_phase_ns;
  longint      watchdog_cycles;

  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_fraction();
    return random_below(1000) / 1000.0;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ciphertexts=%d", ciphertexts)) begin
      ciphertexts = 6;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.70;
    end
    ring_period_ns  = 50.0;
    random_state    = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
    ring_phase_ns   = ring_period_ns * random_fraction();
    watchdog_cycles = 40000 + 30000 * ciphertexts;
  end

  // --------------------------------------------------------------------------
  // Clocks and counters
  // --------------------------------------------------------------------------
  longint core_cycle;
  longint ring_cycle;

  initial begin
    core_clk = 1'b0;
    #0.1;
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #0.1;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  task automatic fail(input string message);
    $display("LOCKSTEP_TB FAIL: %s (core cycle %0d, %0t)", message, core_cycle, $time);
    $finish;
  endtask

  initial begin : watchdog
    #1;
    while (core_cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog after %0d core cycles", watchdog_cycles));
  end

  // --------------------------------------------------------------------------
  // Syndrome sink
  // --------------------------------------------------------------------------
  int     ready_mode;
  int     ready_pct;
  longint beats;
  longint results;
  longint last_beat_cycle;

  always @(posedge core_clk) begin
    if (syn_valid === 1'b1 && syn_ready === 1'b1) begin
      beats++;
      last_beat_cycle = core_cycle;
    end
    if (seq_done === 1'b1) begin
      results++;
    end
    case (ready_mode)
      READY_HIGH:   syn_ready <= 1'b1;
      READY_RANDOM: syn_ready <= random_below(100) < ready_pct;
      default:      syn_ready <= 1'b0;
    endcase
    scan_in <= 8'(random_word());
  end

  // --------------------------------------------------------------------------
  // Starts
  // --------------------------------------------------------------------------
  // One start is issued for each complete ciphertext, at least two edges
  // after its last beat and after the key's, so that every counted start is
  // accepted. A requested extra start is issued where it must be dropped.
  int     ct_pending;
  bit     key_ready;
  bit     starts_enabled;
  bit     extra_start;
  longint starts_issued;
  longint extra_starts;
  longint last_start_cycle;

  function automatic bit start_allowed();
    return ct_pending > 0 && key_ready && starts_enabled && core_rst_n === 1'b1;
  endfunction

  initial begin : starter
    seq_start = 1'b0;
    forever begin
      @(posedge core_clk);
      seq_start <= 1'b0;
      if (extra_start) begin
        seq_start   <= 1'b1;
        extra_start  = 1'b0;
        extra_starts++;
      end else if (start_allowed()) begin
        repeat (2 + random_below(6)) @(posedge core_clk);
        if (start_allowed()) begin
          seq_start <= 1'b1;
          ct_pending--;
          starts_issued++;
          last_start_cycle = core_cycle;
          @(posedge core_clk);
          seq_start <= 1'b0;
        end
      end
    end
  end

  task automatic request_extra_start();
    extra_start = 1'b1;
    wait (!extra_start);
    @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Ciphertext and key sources
  // --------------------------------------------------------------------------
  int gap_pct;
  bit traffic_done;

  task automatic idle_gap();
    if (random_below(100) < gap_pct) begin
      repeat (1 + random_below(4)) @(posedge core_clk);
    end
  endtask

  // Data off a transfer is random, which both copies must ignore.
  task automatic send_ciphertext();
    for (int n = 0; n < CT_BEATS; n++) begin
      ct_valid <= 1'b1;
      ct_data  <= 16'(random_word());
      ct_last  <= n == CT_BEATS - 1;
      do @(posedge core_clk); while (ct_ready !== 1'b1);
      ct_valid <= 1'b0;
      ct_data  <= 16'(random_word());
      ct_last  <= 1'b0;
      if (n == CT_BEATS - 1) begin
        ct_pending++;
      end else begin
        idle_gap();
      end
    end
  endtask

  // The key counts as invalid from its first offered beat, so starts are held
  // back a few cycles before that beat.
  task automatic send_key();
    key_ready = 1'b0;
    repeat (4) @(posedge core_clk);
    for (int n = 0; n < KEY_BEATS; n++) begin
      wt_valid <= 1'b1;
      wt_data  <= {3'b000, 13'(random_word()), 3'b000, 13'(random_word()),
                   3'b000, 13'(random_word()), 3'b000, 13'(random_word())};
      wt_last  <= n == KEY_BEATS - 1;
      do @(posedge core_clk); while (wt_ready !== 1'b1);
      wt_valid <= 1'b0;
      wt_data  <= {random_word(), random_word()};
      wt_last  <= 1'b0;
      if (n == KEY_BEATS - 1) begin
        key_ready = 1'b1;
      end else begin
        idle_gap();
      end
    end
  endtask

  task automatic send_ciphertexts(input int count);
    repeat (count) begin
      send_ciphertext();
      repeat (random_below(40)) @(posedge core_clk);
    end
  endtask

  // The traffic runs beside the caller, which waits for it in end_phase.
  task automatic start_traffic(input int count, input bit with_key);
    traffic_done = 1'b0;
    fork
      begin
        fork
          if (with_key) begin
            send_key();
          end
          send_ciphertexts(count);
        join
        traffic_done = 1'b1;
      end
    join_none
  endtask

  task automatic idle_inputs();
    ct_valid = 1'b0;
    ct_last  = 1'b0;
    wt_valid = 1'b0;
    wt_last  = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------
  // Frames wait in a byte queue, bit 8 marking the last byte of a frame. In
  // reset and up to the third edge after release the master sends random
  // bytes, which the node drops. It then keeps ring_i_valid low for two
  // cycles, and throws away the rest of a frame that the reset cut.
  logic [8:0] ring_queue [$];
  bit         ring_in_reset;
  bit         ring_gap_due;
  bit         ring_dropping;
  bit         ring_in_frame;
  bit         ring_chatter;
  longint     ring_release;
  longint     ring_frames;
  longint     ring_cut_frames;
  logic [7:0] ring_values [logic [7:0]];

  initial begin : ring_master
    logic [8:0] entry;
    ring_i_valid  = 1'b0;
    ring_i_data   = 8'h00;
    ring_release  = -100;
    ring_dropping = 1'b0;
    ring_in_frame = 1'b0;
    forever begin
      @(posedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        ring_in_reset = 1'b1;
      end else if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_release  = ring_cycle;
      end
      if (ring_in_reset || ring_cycle < ring_release + 2) begin
        ring_i_valid  <= random_below(2);
        ring_i_data   <= 8'(random_word());
        ring_cut_frames += ring_in_frame;
        ring_dropping    = ring_dropping || ring_in_frame;
        ring_in_frame  = 1'b0;
        ring_gap_due   = 1'b0;
      end else if (ring_cycle < ring_release + 4 || ring_gap_due || ring_queue.size() == 0) begin
        ring_i_valid <= 1'b0;
        ring_i_data  <= 8'(random_word());
        ring_gap_due  = 1'b0;
      end else begin
        entry = ring_queue.pop_front();
        if (ring_dropping) begin
          ring_i_valid <= 1'b0;
          ring_dropping = !entry[8];
        end else begin
          ring_i_valid  <= 1'b1;
          ring_i_data   <= entry[7:0];
          ring_gap_due   = entry[8];
          ring_in_frame  = !entry[8];
          ring_frames   += entry[8];
        end
      end
    end
  end

  function automatic void ring_frame(input logic [7:0] bytes [$]);
    foreach (bytes[k]) begin
      ring_queue.push_back({k == bytes.size() - 1, bytes[k]});
    end
  endfunction

  task automatic ring_drain();
    while (ring_queue.size() > 0 || ring_i_valid === 1'b1) begin
      @(posedge ring_clk);
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address);
    ring_frame('{{NODE_ID, 4'b0000}, address, 8'(random_word())});
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_frame('{{NODE_ID, 4'b1000}, address, data});
  endtask

  // Replies of read frames for this node, as they leave the node
  initial begin : ring_monitor
    int         position;
    logic [7:0] head;
    logic [7:0] address;
    position = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_o_valid !== 1'b1) begin
        position = 0;
      end else begin
        case (position)
          0: head = ring_o_data;
          1: address = ring_o_data;
          2: if (head == {NODE_ID, 4'b0000}) ring_values[address] = ring_o_data;
          default: ;
        endcase
        position++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Target register traffic
  // --------------------------------------------------------------------------
  // With +ring_target=AA half of the chatter is frames at address AA. Only
  // that address is written, so it must be one whose writes have no effect.
  bit         target_traffic;
  logic [7:0] target_address;
  longint     target_counts [string];

  initial begin
    target_traffic = $value$plusargs("ring_target=%h", target_address);
  end

  task automatic target_frame();
    logic [3:0] other_node;
    logic [7:0] other_address;
    other_node = 4'(random_below(15));
    if (other_node >= NODE_ID) begin
      other_node++;
    end
    do begin
      other_address = random_below(2) == 0 ? 8'(random_below(8)) : 8'(random_word());
    end while (other_address == target_address);

    case (random_below(10))
      0, 1, 2: begin
        ring_read(target_address);
        target_counts["reads"]++;
      end
      3: begin
        ring_read(other_address);
        target_counts["reads of other addresses"]++;
      end
      4: begin
        ring_write(target_address, 8'(random_word()));
        target_counts["writes"]++;
      end
      5: begin
        ring_frame('{{other_node, 4'b0000}, target_address, 8'(random_word())});
        target_counts["reads for other nodes"]++;
      end
      6: begin
        ring_frame('{{other_node, 4'b1000}, target_address, 8'(random_word())});
        target_counts["writes for other nodes"]++;
      end
      7: begin
        ring_frame('{{NODE_ID, 1'b0, 3'(1 + random_below(7))}, target_address, 8'(random_word())});
        target_counts["headers with bits 2 to 0 set"]++;
      end
      8: begin
        ring_frame('{{NODE_ID, 4'b0000}, target_address});
        target_counts["short reads"]++;
      end
      default: begin
        ring_frame('{{NODE_ID, 4'b0000}, target_address, 8'(random_word()), 8'(random_word()), 8'(random_word())});
        target_counts["long reads"]++;
      end
    endcase
  endtask

  function automatic void show_target_counts();
    string line;
    line = $sformatf("ring target %h:", target_address);
    foreach (target_counts[kind]) begin
      line = {line, $sformatf(" %0d %s,", target_counts[kind], kind)};
    end
    $display("%s", line.substr(0, line.len() - 2));
  endfunction

  localparam logic [7:0] CHATTER_REGS [4] = '{REG_STATUS, REG_ERR, REG_DONE_CNT, REG_ID};

  initial begin : chatter
    forever begin
      @(posedge ring_clk);
      if (ring_chatter && ring_queue.size() == 0) begin
        if (!target_traffic) begin
          ring_read(CHATTER_REGS[random_below(4)]);
        end else if (random_below(2) == 0) begin
          ring_read(CHATTER_REGS[random_below(4)]);
        end else begin
          target_frame();
        end
        repeat (random_below(12)) @(posedge ring_clk);
      end
    end
  end

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    ring_values.delete(address);
    ring_read(address);
    ring_drain();
    value = ring_values.exists(address) ? ring_values[address] : 8'hxx;
  endtask

  task automatic show_registers(input string when);
    ring_values.delete();
    for (int address = 0; address < 8; address++) begin
      ring_read(8'(address));
    end
    ring_drain();
    $display("registers %s: ID %h CTRL %h STATUS %h ERR %h DONE_CNT %h LAYERS %h, unused 0x07 %h", when,
             ring_values[REG_ID], ring_values[REG_CTRL], ring_values[REG_STATUS], ring_values[REG_ERR],
             ring_values[REG_DONE_CNT], ring_values[REG_LAYERS], ring_values[8'h07]);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each reset is asserted at a random phase between edges and held for at
  // least 4 cycles of its clock.
  task automatic on_core_reset();
    idle_inputs();
    key_ready  = 1'b0;
    ct_pending = 0;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(core_period_ns * (0.2 + 0.6 * random_fraction()));
    core_rst_n = 1'b0;
    on_core_reset();
    #(core_period_ns * (4 + random_below(3)));
    core_rst_n = 1'b1;
  endtask

  // A ring reset alone always cuts a frame. With target traffic it cuts a
  // long read of the target at a random byte, so the reset can fall before,
  // during or after the node's reply.
  task automatic ring_reset_pulse();
    if (target_traffic) begin
      ring_chatter = 1'b0;
      ring_drain();
      ring_frame('{{NODE_ID, 4'b0000}, target_address, 8'(random_word()), 8'(random_word()), 8'(random_word()),
                   8'(random_word()), 8'(random_word()), 8'(random_word())});
      target_counts["long reads cut by a reset"]++;
    end
    ring_chatter = 1'b1;
    do @(posedge ring_clk); while (!ring_in_frame);
    if (target_traffic) begin
      repeat (random_below(5)) @(posedge ring_clk);
    end
    #(ring_period_ns * (0.2 + 0.6 * random_fraction()));
    ring_rst_n = 1'b0;
    #(ring_period_ns * (4 + random_below(2)));
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(posedge ring_clk);
    #(ring_period_ns * (0.2 + 0.6 * random_fraction()));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    on_core_reset();
    #(ring_period_ns * (4 + random_below(2)));
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  string  phase_name;
  longint phase_cycle;
  longint phase_beats;
  longint phase_results;
  longint phase_starts;

  task automatic begin_phase(input string name);
    phase_name    = name;
    phase_cycle   = core_cycle;
    phase_beats   = beats;
    phase_results = results;
    phase_starts  = starts_issued;
  endtask

  // Waits for the traffic and for a result of every counted start, and gives
  // up after QUIET_LIMIT cycles without a beat or a start.
  task automatic end_phase(input bit counted);
    longint quiet_from;
    quiet_from = core_cycle;
    while (counted && !(traffic_done && ct_pending == 0 && results - phase_results == starts_issued - phase_starts)) begin
      @(posedge core_clk);
      if (last_beat_cycle > quiet_from) quiet_from = last_beat_cycle;
      if (last_start_cycle > quiet_from) quiet_from = last_start_cycle;
      if (core_cycle - quiet_from > QUIET_LIMIT) begin
        break;
      end
    end
    $display("phase %s: %0d beats, %0d results of %0d starts, %0d core cycles", phase_name,
             beats - phase_beats, results - phase_results, starts_issued - phase_starts, core_cycle - phase_cycle);
    if (counted && beats == phase_beats) begin
      fail($sformatf("phase %s gave no syndrome beat", phase_name));
    end
    if (counted && results - phase_results != starts_issued - phase_starts) begin
      fail($sformatf("phase %s stalled with %0d of %0d results", phase_name, results - phase_results,
                     starts_issued - phase_starts));
    end
  endtask

  task automatic wait_beats(input int count);
    longint target;
    target = beats + count;
    while (beats < target) begin
      @(posedge core_clk);
      if (core_cycle - phase_cycle > 20000) begin
        fail($sformatf("phase %s: no beats to reset in", phase_name));
      end
    end
  endtask

  task automatic phase_traffic();
    begin_phase("traffic");
    ready_mode = READY_RANDOM;
    ready_pct  = 70;
    request_extra_start();
    start_traffic(ciphertexts, 1'b1);
    wait (ct_pending > 0);
    if (!key_ready) begin
      request_extra_start();
    end
    end_phase(1'b1);
  endtask

  task automatic phase_stall();
    begin_phase("stall");
    request_extra_start();
    ready_mode = READY_LOW;
    start_traffic(3, 1'b0);
    wait (syn_valid === 1'b1);
    repeat (STALL_CYCLES) @(posedge core_clk);
    if (beats != phase_beats) begin
      fail("a beat was taken in the stall");
    end
    ready_mode = READY_RANDOM;
    ready_pct  = 40;
    end_phase(1'b1);
  endtask

  task automatic phase_key_change();
    begin_phase("key change");
    ready_mode = READY_RANDOM;
    ready_pct  = 85;
    fork
      send_ciphertexts(2);
    join_none
    wait (starts_issued - phase_starts == 2);
    start_traffic(2, 1'b1);
    end_phase(1'b1);
  endtask

  task automatic phase_ring();
    logic [7:0] err;
    begin_phase("ring");
    ready_mode = READY_HIGH;
    ring_chatter = 1'b0;
    ring_drain();
    show_registers("before the ring phase");
    start_traffic(ciphertexts, 1'b0);

    // Frames with no effect here
    ring_frame('{8'h38, REG_CTRL, 8'h00});
    ring_frame('{8'hA0, REG_ID, 8'h00});
    ring_frame('{{NODE_ID, 4'b1000}, REG_CTRL});
    ring_frame('{{NODE_ID, 4'b1000}, REG_ID, 8'h00});
    ring_frame('{{NODE_ID, 4'b0000}, 8'h80, 8'h00});
    ring_frame('{{NODE_ID, 4'b0000}, REG_LAYERS, 8'h00, 8'h55, 8'hAA});
    ring_drain();

    // Starts disabled for a while, then a dropped start
    starts_enabled = 1'b0;
    ring_write(REG_CTRL, 8'h00);
    ring_drain();
    repeat (12) @(posedge ring_clk);
    request_extra_start();
    repeat (12) @(posedge ring_clk);
    read_register(REG_ERR, err);
    $display("ring: ERR %h after a start with START_EN at 0", err);
    ring_write(REG_ERR_CLR, 8'h1F);
    ring_read(REG_ERR);
    ring_write(REG_CTRL, 8'hFF);
    ring_drain();
    repeat (12) @(posedge ring_clk);
    starts_enabled = 1'b1;

    ring_chatter = 1'b1;
    end_phase(1'b1);
    ring_chatter = 1'b0;
    ring_drain();
    show_registers("after the ring phase");
    ring_chatter = 1'b1;
  endtask

  task automatic phase_reset(input string name, input int which);
    begin_phase({name, " traffic"});
    ready_mode = READY_RANDOM;
    ready_pct  = 60;
    start_traffic(ciphertexts, 1'b0);
    // In the first result's stream, or earlier while ciphertexts load and
    // the first passes run
    if (random_below(2) == 0) begin
      wait_beats(1 + random_below(60));
    end else begin
      repeat (600 + random_below(2400)) @(posedge core_clk);
    end
    $display("phase %s: reset at core cycle %0d, %0d beats and %0d of %0d results in", phase_name,
             core_cycle - phase_cycle, beats - phase_beats, results - phase_results, starts_issued - phase_starts);
    case (which)
      0: core_reset_pulse();
      1: ring_reset_pulse();
      default: both_reset_pulse();
    endcase
    if (which == 1) begin
      end_phase(1'b1);
    end else begin
      disable fork;
      idle_inputs();
      traffic_done = 1'b1;
      end_phase(1'b0);
      repeat (4 + random_below(8)) @(posedge core_clk);
      begin_phase({name, " resume"});
      start_traffic(ciphertexts, 1'b1);
      end_phase(1'b1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin : run
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'h00;
    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    idle_inputs();
    ct_data        = 16'h0000;
    wt_data        = 64'h0;
    gap_pct        = 10;
    ready_mode     = READY_HIGH;
    starts_enabled = 1'b1;
    key_ready      = 1'b0;
    ct_pending     = 0;
    traffic_done   = 1'b1;
    ring_chatter   = 1'b0;
    #1;
    $display("lockstep_tb: seed %0d, %0d ciphertexts a traffic phase, core period %.2f ns, ring phase %.1f ns",
             seed, ciphertexts, core_period_ns, ring_phase_ns);

    repeat (5) @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_chatter = 1'b1;

    phase_traffic();
    phase_stall();
    phase_key_change();
    phase_ring();
    phase_reset("reset_core", 0);
    phase_reset("reset_ring", 1);
    phase_reset("reset_both", 2);

    ring_chatter = 1'b0;
    ring_drain();
    show_registers("at the end");
    if (target_traffic) begin
      show_target_counts();
    end
    $display("LOCKSTEP_TB DONE: %0d beats, %0d results of %0d counted and %0d dropped starts, %0d ring frames (%0d cut by a reset), %0d core cycles",
             beats, results, starts_issued, extra_starts, ring_frames, ring_cut_frames, core_cycle);
    $finish;
  end

endmodule
