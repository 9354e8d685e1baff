// ============================================================================
// marcy_syn_tb.sv - self-checking top-level testbench of the syndrome engine
// ============================================================================

`define WAIT_CORE(cond, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(cond)) begin \
      @(posedge core_clk); \
      waited++; \
      if (waited > (limit)) begin \
        fail($sformatf("timed out after %0d core cycles waiting for %s", waited, what)); \
      end \
    end \
  end

module marcy_syn_tb;

  import syn_ref_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int          GUARD_CYCLES   = 8;
  localparam int          COUNT_EDGES    = 2;
  localparam int          GOAL_CYCLES    = 3300;
  localparam int          CT_SLOTS       = 16;
  localparam int          KEY_SLOTS      = 8;
  localparam int          BUFFER_SLOTS   = 4;
  localparam int          MAX_CASES      = 8;
  localparam int          TAIL_CYCLES    = 1000;
  localparam int          IDLE_LATENCY_L3 = 2299;
  localparam logic [3:0]  NODE_ID        = 4'h5;
  localparam logic [7:0]  ID_VALUE       = 8'h5C;
  localparam logic [7:0]  CTRL_RESET     = 8'h01;

  localparam logic [7:0]  REG_ID         = 8'h00;
  localparam logic [7:0]  REG_CTRL       = 8'h01;
  localparam logic [7:0]  REG_STATUS     = 8'h02;
  localparam logic [7:0]  REG_ERR        = 8'h03;
  localparam logic [7:0]  REG_ERR_CLR    = 8'h04;
  localparam logic [7:0]  REG_DONE_CNT   = 8'h05;
  localparam logic [7:0]  REG_LAYERS     = 8'h06;

  localparam int          ERR_CT_FRAME   = 0;
  localparam int          ERR_WT_FRAME   = 1;
  localparam int          ERR_NO_KEY     = 2;
  localparam int          ERR_NO_CT      = 3;
  localparam int          ERR_DISABLED   = 4;

  localparam int          START_ACCEPTED = 0;
  localparam int          START_NO_KEY   = 1;
  localparam int          START_NO_CT    = 2;
  localparam int          START_DISABLED = 3;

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

  marcy_syn dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ct_valid     (ct_valid),
    .ct_ready     (ct_ready),
    .ct_data      (ct_data),
    .ct_last      (ct_last),
    .seq_start    (seq_start),
    .seq_done     (seq_done),
    .wt_valid     (wt_valid),
    .wt_ready     (wt_ready),
    .wt_data      (wt_data),
    .wt_last      (wt_last),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .syn_last     (syn_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string       test_name;
  string       case_list;
  string       case_folder;
  int unsigned seed;
  real         core_period_ns;
  real         ring_period_ns;
  real         ring_phase_ns;
  bit          skip_reset;
  bit          verbose;
  longint      watchdog_cycles;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.70;
    end
    if (!$value$plusargs("cases=%s", case_list)) begin
      case_list = "realistic,all_bits_set,single_bit_0,single_bit_8191,random_dense,unit_weights";
    end
    if (!$value$plusargs("case_dir=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    skip_reset     = $test$plusargs("no_reset");
    verbose        = $test$plusargs("verbose");
    ring_period_ns = 50.0;
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // A private xorshift generator keeps every simulator on the same sequence.
  longint unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Failure and end of run
  // --------------------------------------------------------------------------
  longint core_cycle;
  longint ring_cycle;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, core_cycle, $time);
    $finish;
    wait (1'b0);
  endtask

  initial begin : watchdog
    #1;
    while (core_cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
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

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus store
  // --------------------------------------------------------------------------
  logic [15:0] ct_stim  [CT_SLOTS][CT_BEATS];
  logic [63:0] key_stim [KEY_SLOTS][KEY_BEATS];
  logic [51:0] case_syn [MAX_CASES][SYN_BEATS];
  bit          case_loaded [MAX_CASES];

  task automatic random_ciphertext(input int slot, input int density_pct);
    for (int n = 0; n < CT_BEATS; n++) begin
      for (int k = 0; k < 16; k++) begin
        ct_stim[slot][n][k] = (random_below(100) < density_pct);
      end
    end
  endtask

  // About one element in eight lies outside the support and has weight 0
  task automatic random_key(input int slot);
    logic [12:0] weight;
    for (int n = 0; n < KEY_BEATS; n++) begin
      key_stim[slot][n] = '0;
      for (int q = 0; q < 4; q++) begin
        weight = (random_below(8) == 0) ? 13'd0 : 13'(random_word());
        key_stim[slot][n][16*q +: 13] = weight;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Ciphertext source
  // --------------------------------------------------------------------------
  // A job sends beats of one stimulus slot, with ct_last on beat last_at
  // (1-based, 0 for none). Beats past 512 carry random data.
  int ct_job_slot  [$];
  int ct_job_beats [$];
  int ct_job_last  [$];
  int ct_gap_pct;
  int ct_slot_now;
  int ct_beats_now;
  int ct_last_now;
  int ct_index;
  int ct_slot_on_port;
  bit ct_busy;
  bit start_with_ct_last;

  task automatic queue_ciphertext(input int slot, input int beats = CT_BEATS, input int last_at = CT_BEATS);
    ct_job_slot.push_back(slot);
    ct_job_beats.push_back(beats);
    ct_job_last.push_back(last_at);
  endtask

  function automatic bit ct_source_idle();
    return !ct_busy && ct_job_slot.size() == 0 && !ct_valid;
  endfunction

  always @(posedge core_clk) begin : ct_source
    bit sent;
    sent = ct_valid && ct_ready;
    if (sent) begin
      ct_index = ct_index + 1;
      if (ct_index == ct_beats_now) begin
        ct_busy = 1'b0;
      end
    end
    if (!ct_valid || sent) begin
      if (!ct_busy && ct_job_slot.size() > 0) begin
        ct_slot_now  = ct_job_slot.pop_front();
        ct_beats_now = ct_job_beats.pop_front();
        ct_last_now  = ct_job_last.pop_front();
        ct_index     = 0;
        ct_busy      = 1'b1;
      end
      if (ct_busy && random_below(100) >= ct_gap_pct) begin
        ct_valid <= 1'b1;
        ct_data  <= (ct_index < CT_BEATS) ? ct_stim[ct_slot_now][ct_index] : 16'(random_word());
        ct_last  <= (ct_index + 1 == ct_last_now);
        ct_slot_on_port <= ct_slot_now;
        if (start_with_ct_last && ct_index + 1 == ct_last_now) begin
          seq_start          <= 1'b1;
          start_with_ct_last  = 1'b0;
        end
      end else begin
        ct_valid <= 1'b0;
        ct_data  <= 16'(random_word());
        ct_last  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key source
  // --------------------------------------------------------------------------
  int key_job_slot  [$];
  int key_job_beats [$];
  int key_job_last  [$];
  int wt_gap_pct;
  int key_slot_now;
  int key_beats_now;
  int key_last_now;
  int key_index;
  int key_slot_on_port;
  bit key_busy;
  bit start_with_next_key;
  bit start_with_key_last;

  task automatic queue_key(input int slot, input int beats = KEY_BEATS, input int last_at = KEY_BEATS);
    key_job_slot.push_back(slot);
    key_job_beats.push_back(beats);
    key_job_last.push_back(last_at);
  endtask

  function automatic bit key_source_idle();
    return !key_busy && key_job_slot.size() == 0 && !wt_valid;
  endfunction

  // start_with_next_key drives seq_start in the same cycle as the first beat
  // of the next key job, which is the tightest case of the key rule.
  always @(posedge core_clk) begin : key_source
    bit sent;
    bit new_job;
    sent    = wt_valid && wt_ready;
    new_job = 1'b0;
    if (sent) begin
      key_index = key_index + 1;
      if (key_index == key_beats_now) begin
        key_busy = 1'b0;
      end
    end
    if (!wt_valid || sent) begin
      if (!key_busy && key_job_slot.size() > 0) begin
        key_slot_now  = key_job_slot.pop_front();
        key_beats_now = key_job_beats.pop_front();
        key_last_now  = key_job_last.pop_front();
        key_index     = 0;
        key_busy      = 1'b1;
        new_job       = 1'b1;
      end
      if (key_busy && (new_job || random_below(100) >= wt_gap_pct)) begin
        wt_valid <= 1'b1;
        wt_data  <= (key_index < KEY_BEATS) ? key_stim[key_slot_now][key_index] : {2{random_word()}};
        wt_last  <= (key_index + 1 == key_last_now);
        key_slot_on_port <= key_slot_now;
        if (start_with_key_last && key_index + 1 == key_last_now) begin
          seq_start           <= 1'b1;
          start_with_key_last  = 1'b0;
        end
      end else begin
        wt_valid <= 1'b0;
        wt_data  <= {2{random_word()}};
        wt_last  <= 1'b0;
      end
      if (new_job && start_with_next_key) begin
        seq_start           <= 1'b1;
        start_with_next_key  = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Starts and syndrome sink
  // --------------------------------------------------------------------------
  int     syn_ready_pct;
  bit     syn_stall;
  bit     start_request;
  longint start_at_cycle;

  // start_at_cycle names the edge that samples the pulse
  always @(posedge core_clk) begin : start_driver
    if (start_request || core_cycle + 1 == start_at_cycle) begin
      seq_start     <= 1'b1;
      start_request  = 1'b0;
    end else if (seq_start) begin
      seq_start <= 1'b0;
    end
  end

  always @(posedge core_clk) begin : syn_sink
    syn_ready <= !syn_stall && (random_below(100) < syn_ready_pct);
  end

  // --------------------------------------------------------------------------
  // Port-level prediction
  // --------------------------------------------------------------------------
  // Intake, key and start rules of the specification, applied to what
  // crosses the ports. A buffer or key counts for a start from the second
  // edge after its last beat. While a CTRL change crosses, a start may see
  // either START_EN, and its outcome stays undecided until ERR is read.
  logic [15:0] ct_capture [CT_BEATS];
  logic [15:0] ct_buffer  [BUFFER_SLOTS][CT_BEATS];
  int          ct_buffer_tag   [BUFFER_SLOTS];
  longint      ct_buffer_time  [BUFFER_SLOTS];
  int          ct_complete_q [$];
  int          ct_next_slot;
  int          ct_count;
  bit          ct_dropping;
  int          ct_capture_tag;
  longint      ct_first_time;

  logic [63:0] key_capture [KEY_BEATS];
  logic [63:0] key_current [KEY_BEATS];
  int          key_capture_tag;
  int          key_current_tag;
  int          wt_count;
  bit          wt_dropping;
  bit          key_complete;
  longint      key_complete_time;
  longint      key_first_time;
  longint      key_offer_time;

  bit          start_enable_core;
  realtime     ctrl_crossing_end;
  logic [7:0]  err_model;
  int          done_model;
  int          accepted_starts;
  int          lost_starts;
  int          rejected_starts;
  int          last_start_outcome;
  longint      last_start_cycle;
  bit          start_undecided;
  int          undecided_outcome;
  int          undecided_buffer;

  logic [51:0] expect_beats [$];
  int          expect_tag   [$];
  int          beat_in_result;
  bit          done_due;
  longint      done_cycles [$];
  longint      start_cycles [$];

  logic [12:0] syndromes_now [SYN_COUNT];

  function automatic int case_of_tags(input int ct_tag, input int key_tag);
    if (ct_tag == key_tag && ct_tag >= 0 && ct_tag < MAX_CASES && case_loaded[ct_tag]) begin
      return ct_tag;
    end
    return -1;
  endfunction

  function automatic bit ctrl_crossing();
    return $realtime < ctrl_crossing_end && start_enable_may_0 && start_enable_may_1;
  endfunction

  function automatic bit key_counts();
    return key_complete && !(wt_valid && wt_count == 0 && !wt_dropping)
        && core_cycle >= key_complete_time + COUNT_EDGES;
  endfunction

  function automatic bit buffer_counts();
    return ct_complete_q.size() > 0 && core_cycle >= ct_buffer_time[ct_complete_q[0]] + COUNT_EDGES;
  endfunction

  task automatic accept_start();
    int buffer;
    int case_index;
    accepted_starts++;
    start_cycles.push_back(core_cycle);
    buffer = ct_complete_q.pop_front();
    undecided_buffer = buffer;
    direct_sums(ct_buffer[buffer], key_current, syndromes_now);
    case_index = case_of_tags(ct_buffer_tag[buffer], key_current_tag);
    for (int k = 0; k < SYN_BEATS; k++) begin
      if (case_index >= 0 && stream_beat(syndromes_now, k) != case_syn[case_index][k]) begin
        fail($sformatf("case %0d: direct sum and model differ at beat %0d (%013h against %013h)",
                       case_index, k, stream_beat(syndromes_now, k), case_syn[case_index][k]));
      end
      expect_beats.push_back(stream_beat(syndromes_now, k));
      expect_tag.push_back(ct_buffer_tag[buffer]);
    end
  endtask

  task automatic reject_start(input int outcome);
    rejected_starts++;
    case (outcome)
      START_DISABLED: err_model[ERR_DISABLED] = 1'b1;
      START_NO_KEY:   err_model[ERR_NO_KEY]   = 1'b1;
      default:        err_model[ERR_NO_CT]    = 1'b1;
    endcase
  endtask

  task automatic predict_start();
    int outcome;
    last_start_cycle = core_cycle;
    if (start_undecided) begin
      fail("bench: start issued while an earlier start is undecided");
    end
    if (!key_counts()) begin
      outcome = START_NO_KEY;
    end else if (!buffer_counts()) begin
      outcome = START_NO_CT;
    end else begin
      outcome = START_ACCEPTED;
    end

    // An accepted start that may yet turn out disabled is entered now and
    // taken back when ERR shows DISABLED.
    if (ctrl_crossing()) begin
      if (err_model[ERR_DISABLED]) begin
        fail("bench: ERR.DISABLED must be clear before a start beside a CTRL change");
      end
      start_undecided   = 1'b1;
      undecided_outcome = outcome;
      if (outcome == START_ACCEPTED) begin
        accept_start();
      end
    end else if (!start_enable_core) begin
      outcome = START_DISABLED;
      reject_start(outcome);
    end else if (outcome == START_ACCEPTED) begin
      accept_start();
    end else begin
      reject_start(outcome);
    end
    last_start_outcome = outcome;
    if (verbose) begin
      $display("%0d: start, outcome %0d%0s, key %0d, %0d buffers complete", core_cycle, outcome,
               start_undecided ? " or disabled" : "", key_current_tag, ct_complete_q.size());
    end
  endtask

  // Settles an undecided start from the ERR value read back
  task automatic decide_start(input logic [7:0] err_read);
    if (!start_undecided) begin
      return;
    end
    start_undecided = 1'b0;
    if (err_read[ERR_DISABLED]) begin
      if (undecided_outcome == START_ACCEPTED) begin
        accepted_starts--;
        void'(start_cycles.pop_back());
        repeat (SYN_BEATS) begin
          void'(expect_beats.pop_back());
          void'(expect_tag.pop_back());
        end
        ct_complete_q.push_front(undecided_buffer);
      end
      last_start_outcome = START_DISABLED;
      reject_start(START_DISABLED);
    end else if (undecided_outcome != START_ACCEPTED) begin
      last_start_outcome = undecided_outcome;
      reject_start(undecided_outcome);
    end else begin
      last_start_outcome = START_ACCEPTED;
    end
  endtask

  task automatic predict_ct_beat();
    if (ct_dropping) begin
      if (ct_last) begin
        ct_dropping = 1'b0;
        ct_count    = 0;
      end
      return;
    end
    if (ct_count == 0) begin
      ct_capture_tag = ct_slot_on_port;
      ct_first_time  = core_cycle;
    end
    ct_capture[ct_count] = ct_data;
    ct_count++;
    if (ct_last) begin
      if (ct_count == CT_BEATS) begin
        ct_buffer[ct_next_slot]      = ct_capture;
        ct_buffer_tag[ct_next_slot]  = ct_capture_tag;
        ct_buffer_time[ct_next_slot] = core_cycle;
        ct_complete_q.push_back(ct_next_slot);
        if (verbose) $display("%0d: ciphertext %0d complete", core_cycle, ct_capture_tag);
        ct_next_slot = (ct_next_slot + 1) % BUFFER_SLOTS;
        if (ct_complete_q.size() > 2) begin
          fail("ct_ready allowed a third complete ciphertext");
        end
      end else begin
        err_model[ERR_CT_FRAME] = 1'b1;
      end
      ct_count = 0;
    end else if (ct_count == CT_BEATS) begin
      err_model[ERR_CT_FRAME] = 1'b1;
      ct_dropping = 1'b1;
      ct_count    = 0;
    end
  endtask

  task automatic predict_wt_beat();
    if (wt_dropping) begin
      if (wt_last) begin
        wt_dropping = 1'b0;
        wt_count    = 0;
      end
      return;
    end
    if (wt_count == 0) begin
      key_capture_tag = key_slot_on_port;
      key_first_time  = core_cycle;
    end
    key_complete = 1'b0;
    key_capture[wt_count] = wt_data;
    wt_count++;
    if (wt_last) begin
      if (wt_count == KEY_BEATS) begin
        key_current       = key_capture;
        key_current_tag   = key_capture_tag;
        key_complete      = 1'b1;
        key_complete_time = core_cycle;
        key_offer_time    = -1;
        if (verbose) $display("%0d: key %0d complete", core_cycle, key_capture_tag);
      end else begin
        err_model[ERR_WT_FRAME] = 1'b1;
      end
      wt_count = 0;
    end else if (wt_count == KEY_BEATS) begin
      err_model[ERR_WT_FRAME] = 1'b1;
      wt_dropping = 1'b1;
      wt_count    = 0;
    end
  endtask

  task automatic clear_core_prediction();
    lost_starts = lost_starts + results_outstanding();
    ct_complete_q.delete();
    ct_count       = 0;
    ct_dropping    = 1'b0;
    wt_count       = 0;
    wt_dropping    = 1'b0;
    key_complete   = 1'b0;
    err_model      = '0;
    done_model     = 0;
    expect_beats.delete();
    expect_tag.delete();
    beat_in_result = 0;
    done_due       = 1'b0;
    if (start_undecided) begin
      fail("bench: core reset while a start is undecided");
    end
  endtask

  // --------------------------------------------------------------------------
  // Core-side checker
  // --------------------------------------------------------------------------
  // core_since_release counts edges since core_rst_n was last seen low; 0
  // means the reset was low at this edge or at some time since the last one.
  bit          core_reset_seen;
  bit          core_reset_applied;
  int          core_since_release;
  int          ct_ready_first;
  int          wt_ready_first;
  bit          watch_release;
  logic        syn_valid_before;
  logic        syn_ready_before;
  logic [51:0] syn_data_before;
  logic        syn_last_before;
  int          results_done;
  int          starts_seen;

  always @(negedge core_rst_n) begin
    core_reset_seen    = 1'b1;
    core_reset_applied = 1'b1;
  end

  always @(posedge core_clk) begin : core_checker
    bit in_reset_window;
    if (!core_rst_n || core_reset_seen) begin
      core_since_release = 0;
    end else if (core_since_release < 1000) begin
      core_since_release++;
    end
    core_reset_seen = 1'b0;
    in_reset_window = core_reset_applied && core_since_release < 3;

    // No unknown controls after reset
    if (core_reset_applied || (skip_reset && core_cycle > 4)) begin
      if ($isunknown({ct_ready, wt_ready, syn_valid, syn_last, seq_done})) begin
        fail($sformatf("unknown control output: ct_ready %b wt_ready %b syn_valid %b syn_last %b seq_done %b",
                       ct_ready, wt_ready, syn_valid, syn_last, seq_done));
      end
    end

    // Outputs held low through reset and its first cycle
    if (skip_reset && core_cycle <= 4) begin
    end else if (in_reset_window) begin
      if (ct_ready || wt_ready || syn_valid || seq_done) begin
        fail($sformatf("port active %0d edges after core reset: ct_ready %b wt_ready %b syn_valid %b seq_done %b",
                       core_since_release, ct_ready, wt_ready, syn_valid, seq_done));
      end
      if (core_since_release == 0) begin
        clear_core_prediction();
        watch_release  = 1'b1;
        ct_ready_first = 0;
        wt_ready_first = 0;
      end
    end else begin

      // Ready after release, not before the third edge and no later than the fourth
      if (watch_release) begin
        if (ct_ready && ct_ready_first == 0) begin
          ct_ready_first = core_since_release;
        end
        if (wt_ready && wt_ready_first == 0) begin
          wt_ready_first = core_since_release;
        end
        if (core_since_release == 4) begin
          if (ct_ready_first == 0 || wt_ready_first == 0) begin
            fail($sformatf("ports not ready 4 edges after core reset (ct_ready first at %0d, wt_ready at %0d)",
                           ct_ready_first, wt_ready_first));
          end
          watch_release = 1'b0;
        end
      end

      // Start outcome, before this edge's transfers
      if (seq_start) begin
        starts_seen++;
        predict_start();
      end

      // A valid key holds wt_ready low until three edges after the next offer
      if (key_complete && core_cycle > key_complete_time) begin
        if (wt_valid && key_offer_time < 0) begin
          key_offer_time = core_cycle;
        end
        if (wt_ready && (key_offer_time < 0 || core_cycle < key_offer_time + 3)) begin
          fail($sformatf("wt_ready high with a valid key, %0s", key_offer_time < 0 ? "no new key offered"
                         : $sformatf("%0d edges after the next key was offered", core_cycle - key_offer_time)));
        end
      end

      // Intake transfers
      if (ct_valid && ct_ready) begin
        predict_ct_beat();
      end
      if (wt_valid && wt_ready) begin
        predict_wt_beat();
      end

      // seq_done exactly one cycle after the last beat
      if (seq_done !== done_due) begin
        fail($sformatf("seq_done is %b where %0s", seq_done,
                       done_due ? "the last beat was accepted one cycle before" : "no result ended"));
      end
      if (seq_done) begin
        if (verbose) $display("%0d: seq_done", core_cycle);
        done_model = (done_model + 1) % 256;
        results_done++;
        done_cycles.push_back(core_cycle);
      end
      done_due = 1'b0;

      // Stream rules
      if (syn_valid_before && !syn_ready_before && core_since_release > 3) begin
        if (!syn_valid) begin
          fail("syn_valid fell before its beat was accepted");
        end
        if (syn_data !== syn_data_before || syn_last !== syn_last_before) begin
          fail("syn_data or syn_last changed while the beat waited for syn_ready");
        end
      end
      if (syn_valid && syn_ready) begin
        if (expect_beats.size() == 0) begin
          fail($sformatf("syndrome beat %013h with no accepted start outstanding", syn_data));
        end
        if (syn_data !== expect_beats[0]) begin
          fail($sformatf("ciphertext %0d beat %0d: syn_data %013h, expected %013h",
                         expect_tag[0], beat_in_result, syn_data, expect_beats[0]));
        end
        if (syn_last !== (beat_in_result == SYN_BEATS - 1)) begin
          fail($sformatf("syn_last is %b on beat %0d", syn_last, beat_in_result));
        end
        void'(expect_beats.pop_front());
        void'(expect_tag.pop_front());
        beat_in_result++;
        if (beat_in_result == SYN_BEATS) begin
          beat_in_result = 0;
          done_due       = 1'b1;
        end
      end
    end

    syn_valid_before = syn_valid;
    syn_ready_before = syn_ready;
    syn_data_before  = syn_data;
    syn_last_before  = syn_last;
  end

  function automatic int results_outstanding();
    return (expect_beats.size() + SYN_BEATS - 1) / SYN_BEATS + (done_due ? 1 : 0);
  endfunction

  // --------------------------------------------------------------------------
  // Core-side test actions
  // --------------------------------------------------------------------------
  function automatic bit start_would_accept();
    return start_enable_core && !ctrl_crossing() && key_counts() && key_source_idle() && buffer_counts();
  endfunction

  task automatic pulse_start();
    int starts_earlier;
    starts_earlier = starts_seen;
    start_request = 1'b1;
    `WAIT_CORE(starts_seen != starts_earlier, 4, "the start pulse")
  endtask

  task automatic start_expect(input int outcome, input string what);
    pulse_start();
    if (last_start_outcome != outcome) begin
      fail($sformatf("bench: %s predicted outcome %0d, test meant %0d", what, last_start_outcome, outcome));
    end
  endtask

  task automatic start_when_ready(input int limit = 20000);
    `WAIT_CORE(start_would_accept(), limit, "a start to become acceptable")
    start_expect(START_ACCEPTED, "start");
  endtask

  task automatic load_key(input int slot);
    queue_key(slot);
    `WAIT_CORE(key_complete && key_current_tag == slot && key_source_idle()
               && core_cycle >= key_complete_time + GUARD_CYCLES, 12000, "a key load")
  endtask

  task automatic wait_results(input int limit = 20000);
    `WAIT_CORE(results_outstanding() == 0, limit, "results outstanding")
  endtask

  task automatic wait_ciphertext_complete(input int count, input int limit = 6000);
    `WAIT_CORE(ct_complete_q.size() >= count && ct_source_idle()
               && core_cycle >= ct_buffer_time[ct_complete_q[ct_complete_q.size()-1]] + GUARD_CYCLES,
               limit, "a ciphertext to complete")
  endtask

  // Keeps starting while ciphertexts are complete and a key is valid
  bit auto_start;

  initial begin : auto_starter
    forever begin
      @(posedge core_clk);
      if (auto_start && start_would_accept() && !start_request && !seq_start) begin
        start_request = 1'b1;
        @(posedge core_clk);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------------
  // Each queue entry is one ring cycle (bit 8 valid, bits 7:0 data). In junk
  // mode the master sends random bytes through the ring reset and up to the
  // third edge after release, idles for the fourth and fifth, and sends its
  // next frame byte to the sixth.
  logic [8:0] ring_tx_q [$];
  logic [7:0] ring_reply_q [$];
  logic [7:0] ctrl_model;
  bit         ring_junk_mode;
  bit         ring_driver_reset_seen;
  int         ring_driver_since;

  always @(negedge ring_rst_n) begin
    ring_driver_reset_seen = 1'b1;
  end

  always @(posedge ring_clk) begin : ring_driver
    logic [8:0] entry;
    if (!ring_rst_n || ring_driver_reset_seen) begin
      ring_driver_since = 0;
    end else if (ring_driver_since < 1000) begin
      ring_driver_since++;
    end
    ring_driver_reset_seen = 1'b0;
    if (ring_junk_mode && ring_driver_since >= 5) begin
      ring_junk_mode = 1'b0;
    end
    if (ring_junk_mode) begin
      ring_i_valid <= (ring_driver_since <= 2);
      ring_i_data  <= 8'(random_word());
    end else if (ring_tx_q.size() > 0) begin
      entry = ring_tx_q.pop_front();
      ring_i_valid <= entry[8];
      ring_i_data  <= entry[7:0];
    end else begin
      ring_i_valid <= 1'b0;
      ring_i_data  <= 8'(random_word());
    end
  end

  function automatic logic [7:0] header(input logic [3:0] node, input bit write);
    return {node, write, 3'b000};
  endfunction

  task automatic ring_push(input logic [7:0] data);
    ring_tx_q.push_back({1'b1, data});
  endtask

  task automatic ring_gap(input int cycles = 1);
    repeat (cycles) ring_tx_q.push_back({1'b0, 8'(random_word())});
  endtask

  task automatic ring_drain();
    int waited;
    waited = 0;
    while (ring_tx_q.size() > 0 || ring_i_valid) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail("ring transmit queue did not drain");
      end
    end
    ring_cycles(3);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_push(header(NODE_ID, 1'b1));
    ring_push(address);
    ring_push(data);
    ring_gap();
    ring_drain();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_reply_q.delete();
    ring_push(header(NODE_ID, 1'b0));
    ring_push(address);
    ring_push(8'(random_word()));
    ring_gap();
    ring_drain();
    if (ring_reply_q.size() != 1) begin
      fail($sformatf("register read of 0x%02h gave %0d replaced bytes", address, ring_reply_q.size()));
    end
    data = ring_reply_q.pop_front();
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] data;
    ring_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, address, data, expected));
    end
  endtask

  task automatic write_ctrl(input logic [7:0] value);
    ring_write(REG_CTRL, value);
    `WAIT_CORE($realtime >= ctrl_crossing_end, 200, "CTRL to cross")
  endtask

  task automatic clear_errors(input logic [7:0] bits);
    ring_write(REG_ERR_CLR, bits);
    err_model = err_model & ~bits;
    core_cycles(12);
    ring_cycles(4);
  endtask

  // The status snapshot can be 8 ring cycles plus 8 core cycles old
  task automatic settle_status();
    ring_cycles(16);
  endtask

  // --------------------------------------------------------------------------
  // Ring checker
  // --------------------------------------------------------------------------
  // Models the two-cycle forwarding pipeline, the drop window after a ring
  // reset and the frame parser, and collects the bytes that the node replaces.
  bit         ring_reset_seen;
  bit         ring_reset_applied;
  int         ring_since_release;
  logic [9:0] ring_model_mid;
  logic [9:0] ring_model_out;
  int         ring_byte_index;
  logic [7:0] ring_frame_header;
  logic [7:0] ring_frame_address;
  bit         start_enable_may_0;
  bit         start_enable_may_1;
  realtime    ctrl_write_time;

  function automatic realtime ring_and_core(input int ring, input int core);
    return ring * ring_period_ns + core * core_period_ns;
  endfunction

  // Until the crossing ends the core may hold any value seen since it began
  task automatic ctrl_change(input bit value, input realtime crossing_end);
    if ($realtime >= ctrl_crossing_end) begin
      start_enable_may_0 = !start_enable_core;
      start_enable_may_1 = start_enable_core;
    end
    start_enable_core = value;
    if (value) start_enable_may_1 = 1'b1;
    else       start_enable_may_0 = 1'b1;
    if (crossing_end > ctrl_crossing_end) ctrl_crossing_end = crossing_end;
    ctrl_model = {7'd0, value};
  endtask

  // CTRL returns to 0x01 with the reset and crosses after release
  always @(negedge ring_rst_n) begin
    ctrl_change(1'b1, 1.0e15);
  end

  always @(posedge ring_rst_n) begin
    ctrl_crossing_end = $realtime + ring_and_core(4, 12);
  end

  always @(negedge ring_rst_n) begin
    ring_reset_seen    = 1'b1;
    ring_reset_applied = 1'b1;
  end

  always @(posedge ring_clk) begin : ring_checker
    bit         in_reset;
    logic [9:0] incoming;
    in_reset = !ring_rst_n || ring_reset_seen;
    ring_reset_seen = 1'b0;

    if (ring_reset_applied || (skip_reset && ring_cycle > 4)) begin
      if ($isunknown(ring_o_valid)) begin
        fail("unknown ring_o_valid");
      end
    end

    if (ring_reset_applied) begin
      if (in_reset) begin
        if (ring_o_valid) begin
          fail("ring_o_valid high during ring reset");
        end
      end else if (ring_o_valid !== ring_model_out[9]) begin
        fail($sformatf("ring_o_valid is %b, expected %b (%0d ring cycles after reset)",
                       ring_o_valid, ring_model_out[9], ring_since_release));
      end else if (ring_o_valid) begin
        if (ring_model_out[8]) begin
          ring_reply_q.push_back(ring_o_data);
        end else if (ring_o_data !== ring_model_out[7:0]) begin
          fail($sformatf("ring_o_data is 0x%02h, forwarded byte was 0x%02h", ring_o_data, ring_model_out[7:0]));
        end
      end
    end

    if (in_reset) begin
      ring_since_release = 0;
      ring_model_mid     = '0;
      ring_model_out     = '0;
      ring_byte_index    = 0;
    end else begin
      if (ring_since_release < 1000) begin
        ring_since_release++;
      end
      ring_model_out = ring_model_mid;
      incoming       = '0;
      if (ring_since_release > 3 && ring_i_valid) begin
        incoming = {1'b1, 1'b0, ring_i_data};
        if (ring_byte_index == 0) begin
          ring_frame_header = ring_i_data;
        end
        if (ring_byte_index == 1) begin
          ring_frame_address = ring_i_data;
        end
        if (ring_byte_index == 2 && ring_frame_header == header(NODE_ID, 1'b1) && ring_frame_address == REG_CTRL) begin
          ctrl_change(ring_i_data[0], $realtime + ring_and_core(8, 12));
          ctrl_write_time = $realtime;
        end
        if (ring_byte_index == 2 && ring_frame_header[7:4] == NODE_ID && !ring_frame_header[3]) begin
          incoming[8] = 1'b1;
        end
        ring_byte_index++;
      end else begin
        ring_byte_index = 0;
      end
      ring_model_mid = incoming;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each reset is asserted and released between edges, at a random phase,
  // and held for exactly the minimum of 4 cycles of its clock.
  task automatic core_reset_pulse(input int cycles = 4);
    @(posedge core_clk);
    #(core_period_ns * (0.2 + 0.6 * random_below(1000) / 1000.0));
    core_rst_n = 1'b0;
    #(core_period_ns * cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int cycles = 4);
    @(posedge ring_clk);
    #(ring_period_ns * (0.2 + 0.6 * random_below(1000) / 1000.0));
    ring_rst_n     = 1'b0;
    ring_junk_mode = 1'b1;
    ring_tx_q.delete();
    #(ring_period_ns * cycles);
    ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Register audit
  // --------------------------------------------------------------------------
  int layers;

  // Passes and boundary stalls, 520 cycles a pass, with 1% margin
  function automatic int interval_budget(input int layers_per_pass);
    return (520 * ((8 + layers_per_pass - 1) / layers_per_pass) * 101 + 99) / 100;
  endfunction

  // From an idle engine to the first beat: the interval and the tail
  function automatic int latency_limit(input int layers_per_pass);
    return interval_budget(layers_per_pass) + TAIL_CYCLES + 200;
  endfunction

  // Both CT_FULL bits count, since which buffer fills first is not stated
  task automatic check_status(input string what);
    logic [7:0] status;
    settle_status();
    ring_read(REG_STATUS, status);
    if (status[0] !== key_complete || status[1] !== 1'b0 || status[4] !== 1'b0 || status[5] !== 1'b0
        || status[7:6] !== 2'b00 || (int'(status[2]) + int'(status[3])) != ct_complete_q.size()) begin
      fail($sformatf("%s: STATUS 0x%02h, expected KEY_VALID %b, %0d full buffers, idle",
                     what, status, key_complete, ct_complete_q.size()));
    end
  endtask

  task automatic check_errors(input string what);
    settle_status();
    ring_expect(REG_ERR, {3'b000, err_model[4:0]}, what);
  endtask

  task automatic final_audit();
    wait_results(30000);
    core_cycles(20);
    settle_status();
    ring_expect(REG_ID, ID_VALUE, "audit");
    ring_expect(REG_LAYERS, 8'(layers), "audit");
    ring_expect(REG_CTRL, ctrl_model, "audit");
    ring_expect(REG_DONE_CNT, 8'(done_model), "audit");
    check_errors("audit");
    check_status("audit");
    if (accepted_starts != results_done + lost_starts) begin
      fail($sformatf("%0d starts accepted, %0d results done, %0d lost to core resets",
                     accepted_starts, results_done, lost_starts));
    end
    $display("test %s: %0d results checked, %0d starts rejected as predicted, %0d core cycles",
             test_name, results_done, rejected_starts, core_cycle);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string case_names [$];

  task automatic split_case_list();
    int from;
    from = 0;
    for (int k = 0; k <= case_list.len(); k++) begin
      if (k == case_list.len() || case_list[k] == ",") begin
        if (k > from) begin
          case_names.push_back(case_list.substr(from, k - 1));
        end
        from = k + 1;
      end
    end
  endtask

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("missing case file %s", path));
    end
    $fclose(handle);
  endtask

  // Each record starts with a marker bit above the data, so that a short
  // file leaves a record that is caught.
  task automatic load_case(input int index, input string name);
    logic [16:0] ct_words  [CT_BEATS];
    logic [64:0] key_words [KEY_BEATS];
    logic [52:0] syn_words [SYN_BEATS];
    string       folder;
    folder = {case_folder, "/", name, "/"};
    require_file({folder, "ct.hex"});
    require_file({folder, "weights.hex"});
    require_file({folder, "syndromes.hex"});
    foreach (ct_words[n])  ct_words[n]  = {1'b1, 16'h0};
    foreach (key_words[n]) key_words[n] = {1'b1, 64'h0};
    foreach (syn_words[n]) syn_words[n] = {1'b1, 52'h0};
    $readmemh({folder, "ct.hex"}, ct_words);
    $readmemh({folder, "weights.hex"}, key_words);
    $readmemh({folder, "syndromes.hex"}, syn_words);
    for (int n = 0; n < CT_BEATS; n++) begin
      if (ct_words[n][16] !== 1'b0) fail($sformatf("%sct.hex has fewer than 512 lines", folder));
      ct_stim[index][n] = ct_words[n][15:0];
    end
    for (int n = 0; n < KEY_BEATS; n++) begin
      if (key_words[n][64] !== 1'b0) fail($sformatf("%sweights.hex has fewer than 2048 lines", folder));
      key_stim[index][n] = key_words[n][63:0];
    end
    for (int n = 0; n < SYN_BEATS; n++) begin
      if (syn_words[n][52] !== 1'b0) fail($sformatf("%ssyndromes.hex has fewer than 64 lines", folder));
      case_syn[index][n] = syn_words[n][51:0];
    end
    case_loaded[index] = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint interval;
    longint figure;
    int     count;
    count = 10;
    random_key(0);
    for (int k = 0; k < count; k++) begin
      random_ciphertext(k, 50);
      queue_ciphertext(k);
    end
    load_key(0);
    auto_start = 1'b1;
    `WAIT_CORE(results_done == count, 40000, "the workload")
    auto_start = 1'b0;

    // Steady state from the third result on
    figure = 0;
    for (int k = 2; k < count; k++) begin
      interval = done_cycles[k] - done_cycles[k-1];
      if (interval > figure) figure = interval;
    end
    $display("first result after %0d core cycles, steady intervals up to %0d",
             done_cycles[0] - start_cycles[0], figure);
    $display("FIGURE ciphertext_cycles %0d", figure);
    if (figure > GOAL_CYCLES) begin
      fail($sformatf("%0d cycles per ciphertext is over the goal of %0d", figure, GOAL_CYCLES));
    end
    if (figure > interval_budget(layers)) begin
      fail($sformatf("%0d cycles per ciphertext is over the stated interval of %0d", figure, interval_budget(layers)));
    end
  endtask

  task automatic test_cases();
    split_case_list();
    if (case_names.size() == 0 || case_names.size() > MAX_CASES) begin
      fail($sformatf("%0d case names given", case_names.size()));
    end
    foreach (case_names[k]) begin
      load_case(k, case_names[k]);
    end
    syn_ready_pct = 100;
    foreach (case_names[k]) begin
      load_key(k);
      queue_ciphertext(k);
      wait_ciphertext_complete(1);
      start_when_ready();
      $display("case %s started", case_names[k]);
    end
  endtask

  task automatic test_backpressure();
    int count;
    count = 5;
    random_key(0);
    load_key(0);
    for (int k = 0; k < count; k++) begin
      random_ciphertext(k, 20 + 15 * k);
      queue_ciphertext(k);
    end
    syn_ready_pct = 40 + random_below(30);
    auto_start    = 1'b1;

    // Long stall with both buffers claimed or full
    `WAIT_CORE(results_done == 1 && syn_valid, 20000, "the second result")
    syn_stall = 1'b1;
    core_cycles(2000);
    if (!syn_valid) fail("syn_valid fell during the stall");
    syn_stall = 1'b0;
    `WAIT_CORE(results_done == count, 30000, "the results after the stall")
    auto_start = 1'b0;
    sweep_start_at_release();
  endtask

  // A second start at each cycle from 512 to 530 after a start on an idle
  // engine, the stated time at which the first start frees its buffer
  task automatic sweep_start_at_release();
    int slot;
    slot = 8;
    syn_ready_pct = 100;
    for (int offset = 512; offset <= 530; offset++) begin
      for (int k = ct_complete_q.size(); k < 2; k++) begin
        random_ciphertext(slot, 5);
        queue_ciphertext(slot);
        slot = (slot == CT_SLOTS - 1) ? 8 : slot + 1;
      end
      wait_ciphertext_complete(2, 8000);
      `WAIT_CORE(core_cycle >= start_cycles[start_cycles.size() - 1] + 3300, 4000, "an idle engine")
      start_expect(START_ACCEPTED, "first start of a release sweep");
      start_at_cycle = last_start_cycle + offset;
      `WAIT_CORE(core_cycle > start_at_cycle, 600, "the start near a release")
      start_at_cycle = -1;
      if (last_start_cycle != start_cycles[start_cycles.size() - 2] + offset || last_start_outcome != START_ACCEPTED) begin
        fail($sformatf("bench: start %0d cycles after the first, outcome %0d", offset, last_start_outcome));
      end
    end
    wait_results();
  endtask

  task automatic test_keychange();
    logic [7:0] status;
    int         starts_before;
    for (int k = 0; k < 6; k++) random_key(k);
    for (int k = 0; k < 5; k++) random_ciphertext(k, 50);
    load_key(0);

    // A and B queued under key 0, then key 1 offered
    queue_ciphertext(0);
    queue_ciphertext(1);
    wait_ciphertext_complete(1);
    start_when_ready();
    wait_ciphertext_complete(1);
    start_when_ready();
    queue_key(1);
    `WAIT_CORE(wt_valid, 10, "the new key's first beat")

    // C meets the offered first beat
    queue_ciphertext(2);
    wait_ciphertext_complete(1);
    if (wt_count != 0) begin
      $display("note: the first beat of key 1 was accepted before C was complete");
    end
    start_expect(START_NO_KEY, "start during the offered first beat");
    `WAIT_CORE(key_complete && key_current_tag == 1 && key_source_idle(), 12000, "key 1")
    wait_results();
    core_cycles(GUARD_CYCLES);

    // A start in the very cycle the next key's first beat is offered
    starts_before       = starts_seen;
    start_with_next_key = 1'b1;
    queue_key(2);
    `WAIT_CORE(starts_seen == starts_before + 1 && !seq_start, 10, "the start beside the first beat")
    if (last_start_outcome != START_NO_KEY) fail("bench: start beside the first beat not predicted as NO_KEY");
    `WAIT_CORE(key_complete && key_current_tag == 2 && key_source_idle(), 12000, "key 2")
    core_cycles(GUARD_CYCLES);
    start_when_ready();
    wait_results();
    check_errors("after the key change");
    clear_errors(8'h1F);

    // wt_last early, then late, then a good key
    queue_ciphertext(3);
    wait_ciphertext_complete(1);
    queue_key(3, 1000, 1000);
    `WAIT_CORE(key_source_idle(), 3000, "the short key")
    core_cycles(GUARD_CYCLES);
    start_expect(START_NO_KEY, "start after an early wt_last");
    queue_key(4, 2100, 2100);
    `WAIT_CORE(key_source_idle(), 5000, "the long key")
    core_cycles(GUARD_CYCLES);
    settle_status();
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail("KEY_VALID set after a key without wt_last on beat 2048");
    start_expect(START_NO_KEY, "start after a late wt_last");
    load_key(5);
    start_when_ready();
    wait_results();
    sweep_start_near_key();
  endtask

  // Starts from 8 edges before to 8 edges after the last beat of a key.
  // Each key is offered with no gap, so the span from its first transfer to
  // its last is learnt once and repeats.
  task automatic sweep_start_near_key();
    longint span;
    int     starts_before;
    int     key_slot;
    int     ct_slot;
    int     expected;
    ct_slot = 8;
    random_key(6);
    random_key(7);
    load_key(6);
    span = key_complete_time - key_first_time;
    for (int offset = -8; offset <= 8; offset++) begin
      if (ct_complete_q.size() == 0) begin
        random_ciphertext(ct_slot, 15);
        queue_ciphertext(ct_slot);
        ct_slot = (ct_slot == CT_SLOTS - 1) ? 8 : ct_slot + 1;
        wait_ciphertext_complete(1);
      end
      key_slot      = (offset % 2 == 0) ? 7 : 6;
      starts_before = starts_seen;
      queue_key(key_slot);
      `WAIT_CORE(wt_count > 0, 3000, "the first beat of a sweep key")
      start_at_cycle = key_first_time + span + offset;
      `WAIT_CORE(starts_seen != starts_before, 2200, "the start near the last key beat")
      start_at_cycle = -1;
      `WAIT_CORE(key_complete && key_current_tag == key_slot && key_source_idle(), 100, "a sweep key")
      if (last_start_cycle - key_complete_time != offset) begin
        fail($sformatf("bench: start %0d edges from the last key beat, meant %0d",
                       last_start_cycle - key_complete_time, offset));
      end
      expected = (offset < COUNT_EDGES) ? START_NO_KEY : START_ACCEPTED;
      if (last_start_outcome != expected) begin
        fail($sformatf("bench: start at key offset %0d predicted outcome %0d", offset, last_start_outcome));
      end
      check_errors($sformatf("start %0d edges from the last key beat", offset));
      if (expected != START_ACCEPTED) clear_errors(8'h04);
    end
    wait_results();
  endtask

  // Starts from 8 edges before to 8 edges after the last beat of a
  // ciphertext, with no other buffer complete. Each buffer is claimed and
  // freed before the next ciphertext ends, so its beats never wait.
  task automatic sweep_start_near_buffer();
    longint span;
    int     starts_before;
    int     ct_slot;
    int     expected;
    random_key(5);
    load_key(5);
    wait_results();
    random_ciphertext(8, 50);
    queue_ciphertext(8);
    wait_ciphertext_complete(1);
    span = ct_buffer_time[ct_complete_q[0]] - ct_first_time;
    start_when_ready();
    for (int offset = -8; offset <= 8; offset++) begin
      ct_slot = 9 + (offset + 8) % 7;
      random_ciphertext(ct_slot, 5 + 5 * ((offset + 8) % 4));
      `WAIT_CORE(core_cycle >= start_cycles[start_cycles.size() - 1] + 1700, 4000, "the engine to free the buffer")
      starts_before = starts_seen;
      queue_ciphertext(ct_slot);
      `WAIT_CORE(ct_count > 0, 100, "the first beat of a sweep ciphertext")
      start_at_cycle = ct_first_time + span + offset;
      `WAIT_CORE(starts_seen != starts_before, 600, "the start near the last ciphertext beat")
      start_at_cycle = -1;
      `WAIT_CORE(ct_source_idle() && ct_count == 0, 100, "a sweep ciphertext")
      if (last_start_cycle - ct_buffer_time[(ct_next_slot + BUFFER_SLOTS - 1) % BUFFER_SLOTS] != offset) begin
        fail($sformatf("bench: start %0d edges from the last ciphertext beat, meant %0d",
                       last_start_cycle - ct_buffer_time[(ct_next_slot + BUFFER_SLOTS - 1) % BUFFER_SLOTS], offset));
      end
      expected = (offset < COUNT_EDGES) ? START_NO_CT : START_ACCEPTED;
      if (last_start_outcome != expected) begin
        fail($sformatf("bench: start at ciphertext offset %0d predicted outcome %0d", offset, last_start_outcome));
      end
      check_errors($sformatf("start %0d edges from the last ciphertext beat", offset));
      if (expected != START_ACCEPTED) begin
        clear_errors(8'h08);
        start_when_ready();
      end
    end
    wait_results();
  endtask

  task automatic test_single();
    longint latency;
    longint first_beat;
    random_key(0);
    random_ciphertext(0, 50);
    load_key(0);
    queue_ciphertext(0);
    wait_ciphertext_complete(1);
    start_when_ready();
    `WAIT_CORE(syn_valid, latency_limit(layers) + 10, "the first syndrome beat")
    first_beat = core_cycle - start_cycles[0];
    wait_results(200);
    latency = done_cycles[0] - start_cycles[0];
    $display("single ciphertext: first beat %0d and seq_done %0d core cycles after the start", first_beat, latency);
    if (first_beat > latency_limit(layers)) begin
      fail($sformatf("first beat %0d cycles after the start, limit %0d", first_beat, latency_limit(layers)));
    end
    if (layers == 3 && first_beat != IDLE_LATENCY_L3) begin
      fail($sformatf("first beat %0d cycles after the start, stated %0d", first_beat, IDLE_LATENCY_L3));
    end
    if (latency != first_beat + SYN_BEATS) begin
      fail($sformatf("64 beats with syn_ready high took %0d cycles", latency - first_beat));
    end

    // Idle afterwards: ciphertext port free, key port waiting for an offer
    core_cycles(3000);
    if (!ct_ready || wt_ready) fail($sformatf("intake ports wrong when idle with a valid key (ct_ready %b, wt_ready %b)", ct_ready, wt_ready));
    check_status("idle after one ciphertext");
  endtask

  task automatic test_protocol();
    int starts_before;
    longint clear_deadline;
    random_key(0);
    random_key(1);
    for (int k = 0; k < 8; k++) random_ciphertext(k, 50);

    // A start beside ct_last does not see that buffer, and with no key the
    // key is judged first
    start_with_ct_last = 1'b1;
    queue_ciphertext(0);
    `WAIT_CORE(starts_seen == 1 && !seq_start, 2000, "the start beside ct_last")
    if (last_start_outcome != START_NO_KEY) fail("bench: start beside ct_last not predicted as NO_KEY");
    wait_ciphertext_complete(1);
    start_expect(START_NO_KEY, "start without a key");
    check_errors("no key");
    clear_errors(8'h04);
    check_errors("no key cleared");

    // Errors raised on every cycle until the clear has surely reached the
    // core: the last ones come after it, so the bit must stay set. The data
    // byte went out one ring cycle before ring_write returns.
    for (int trial = 0; trial < 4; trial++) begin
      ring_write(REG_ERR_CLR, 8'h04);
      err_model = err_model & ~8'h04;
      clear_deadline = core_cycle + 12 + $rtoi(3.0 * ring_period_ns / core_period_ns) + 1;
      while (core_cycle <= clear_deadline) begin
        start_expect(START_NO_KEY, "start around a clear");
      end
      check_errors("no key raised after its clear");
    end
    clear_errors(8'h04);

    // A start beside wt_last does not see that key
    starts_before = starts_seen;
    start_with_key_last = 1'b1;
    queue_key(1);
    `WAIT_CORE(starts_seen == starts_before + 1 && !seq_start, 3000, "the start beside wt_last")
    if (last_start_outcome != START_NO_KEY) fail("bench: start beside wt_last not predicted as NO_KEY");
    core_cycles(GUARD_CYCLES);
    start_expect(START_ACCEPTED, "start once the key is complete");
    wait_results();

    // Disabled, checked ahead of the key
    queue_ciphertext(0);
    wait_ciphertext_complete(1);
    write_ctrl(8'h00);
    ring_expect(REG_CTRL, 8'h00, "CTRL written");
    load_key(0);
    start_expect(START_DISABLED, "start while disabled");
    write_ctrl(8'h01);

    // Two starts for one buffer
    start_expect(START_ACCEPTED, "first start of a buffer");
    core_cycles(3);
    start_expect(START_NO_CT, "second start of the same buffer");
    wait_results();
    check_errors("two starts");
    clear_errors(8'h1F);

    // ct_last early, then missing
    queue_ciphertext(1, 300, 300);
    queue_ciphertext(2);
    wait_ciphertext_complete(1);
    start_when_ready();
    queue_ciphertext(3, 552, 552);
    queue_ciphertext(4);
    wait_ciphertext_complete(1);
    start_when_ready();
    wait_results();
    check_errors("ct_last early and missing");
    clear_errors(8'h1F);

    // Core reset after 200 beats: the rest of the ciphertext is a fragment
    queue_ciphertext(5);
    `WAIT_CORE(ct_count == 200, 2000, "200 beats")
    core_reset_pulse();
    queue_ciphertext(6);
    queue_ciphertext(7);
    load_key(1);
    wait_ciphertext_complete(2);
    start_when_ready();
    start_when_ready();
    wait_results();
    check_errors("fragment after core reset");
    sweep_start_near_buffer();
  endtask

  task automatic test_ring();
    logic [7:0] data;

    // Every register from reset
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CTRL, CTRL_RESET, "CTRL");
    ring_expect(REG_STATUS, 8'h00, "STATUS");
    ring_expect(REG_ERR, 8'h00, "ERR");
    ring_expect(REG_DONE_CNT, 8'h00, "DONE_CNT");
    ring_read(REG_LAYERS, data);
    if (data != 8'(layers)) fail("LAYERS changed");
    ring_expect(REG_ERR_CLR, 8'h00, "ERR_CLR");
    for (int address = 8'h07; address < 256; address += 1 + random_below(40)) begin
      ring_expect(8'(address), 8'h00, "unused address");
    end
    ring_expect(8'hFF, 8'h00, "unused address");

    // Writes to read-only and unused addresses do nothing
    ring_write(REG_ID, 8'h00);
    ring_write(REG_STATUS, 8'hFF);
    ring_write(REG_LAYERS, 8'h00);
    ring_write(8'h40, 8'hFF);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(REG_STATUS, 8'h00, "STATUS after a write");
    ring_expect(REG_LAYERS, 8'(layers), "LAYERS after a write");
    ring_expect(8'h40, 8'h00, "unused address after a write");

    // CTRL holds bit 0 alone
    write_ctrl(8'hFE);
    ring_expect(REG_CTRL, 8'h00, "CTRL after 0xFE");
    write_ctrl(8'hFF);
    ring_expect(REG_CTRL, 8'h01, "CTRL after 0xFF");

    // Frames for other nodes pass unchanged and act nowhere here
    for (int node = 0; node < 16; node++) begin
      if (node == NODE_ID) continue;
      ring_push(header(4'(node), 1'b1));
      ring_push(REG_CTRL);
      ring_push(8'h00);
      ring_gap();
      ring_push(header(4'(node), 1'b0));
      ring_push(REG_ID);
      ring_push(8'hA5);
      ring_gap();
    end
    ring_drain();
    if (ring_reply_q.size() != 0) fail("a byte of another node's frame was replaced");
    ring_expect(REG_CTRL, 8'h01, "CTRL after other nodes' writes");

    // Short frames do nothing
    ring_push(header(NODE_ID, 1'b1));
    ring_gap();
    ring_push(header(NODE_ID, 1'b1));
    ring_push(REG_CTRL);
    ring_gap();
    ring_push(header(NODE_ID, 1'b0));
    ring_push(REG_ID);
    ring_gap();
    ring_drain();
    if (ring_reply_q.size() != 0) fail("a short frame had a byte replaced");
    ring_expect(REG_CTRL, 8'h01, "CTRL after short frames");

    // A gap ends a frame: the byte after it is a header, not data
    ring_push(header(NODE_ID, 1'b1));
    ring_push(REG_CTRL);
    ring_gap();
    ring_push(8'h00);
    ring_push(8'h00);
    ring_push(8'h00);
    ring_gap();
    ring_drain();
    ring_expect(REG_CTRL, 8'h01, "CTRL after a frame cut by a gap");

    // Long frames act on their first three bytes alone
    ring_reply_q.delete();
    ring_push(header(NODE_ID, 1'b0));
    ring_push(REG_ID);
    ring_push(8'h00);
    for (int k = 0; k < 5; k++) ring_push(8'(random_word()));
    ring_gap();
    ring_drain();
    if (ring_reply_q.size() != 1 || ring_reply_q[0] != ID_VALUE) fail("long read frame");
    ring_reply_q.delete();
    ring_push(header(NODE_ID, 1'b1));
    ring_push(REG_CTRL);
    ring_push(8'h00);
    ring_push(header(NODE_ID, 1'b1));
    ring_push(REG_CTRL);
    ring_push(8'h01);
    ring_gap();
    ring_drain();
    ring_expect(REG_CTRL, 8'h00, "CTRL after a long write frame");
    write_ctrl(8'h01);

    // Back-to-back frames with one-cycle gaps
    ring_reply_q.delete();
    for (int k = 0; k < 6; k++) begin
      ring_push(header(NODE_ID, 1'b0));
      ring_push(k[0] ? REG_ID : REG_CTRL);
      ring_push(8'h00);
      ring_gap();
    end
    ring_drain();
    if (ring_reply_q.size() != 6) fail("back-to-back reads lost a reply");
    foreach (ring_reply_q[k]) begin
      if (ring_reply_q[k] != (k[0] ? ID_VALUE : 8'h01)) fail("back-to-back read gave a wrong value");
    end

    // Ring reset once two bytes of a four-byte write are forwarded, for a
    // node downstream and for this one
    for (int target = 0; target < 2; target++) begin
      ring_push(header(target == 0 ? 4'h3 : NODE_ID, 1'b1));
      ring_push(REG_CTRL);
      ring_push(8'h00);
      ring_push(8'h00);
      @(posedge ring_clk iff ring_o_valid);
      @(posedge ring_clk iff ring_o_valid);
      #(ring_period_ns * 0.3);
      ring_rst_n     = 1'b0;
      ring_junk_mode = 1'b1;
      ring_tx_q.delete();
      #(ring_period_ns * 4);
      ring_rst_n = 1'b1;
      @(posedge ring_clk iff !ring_junk_mode);
      ring_push(header(4'h3, 1'b1));
      ring_push(REG_CTRL);
      ring_push(8'h5A);
      ring_gap();
      ring_expect(REG_ID, ID_VALUE, "first read after a ring reset in mid-frame");
      ring_expect(REG_CTRL, CTRL_RESET, "CTRL after a ring reset in mid-frame");
    end

    sweep_start_near_ctrl_write();
    ctrl_clear_with_queued_start();
  endtask

  // Starts at every other core cycle from about one ring cycle before the
  // edge that takes a CTRL write of 0. With a key and no buffer the old
  // START_EN gives ERR.NO_CT and the new one ERR.DISABLED. From every
  // fourth start on a buffer waits until a start is accepted. The handshake repeats
  // on its own, so where the new value lands differs from write to write.
  task automatic sweep_start_near_ctrl_write();
    logic [7:0] err_read;
    realtime    delay;
    realtime    last_old;
    realtime    first_new;
    int         ct_slot;
    last_old  = -1.0e9;
    first_new = 1.0e9;
    ct_slot   = 0;
    random_key(1);
    load_key(1);
    for (int offset = 0; offset < 72; offset += 2) begin
      if (offset % 8 == 6 && ct_complete_q.size() == 0) begin
        random_ciphertext(ct_slot, 10);
        queue_ciphertext(ct_slot);
        ct_slot = (ct_slot + 1) % CT_SLOTS;
        wait_ciphertext_complete(1);
      end
      ring_push(header(NODE_ID, 1'b1));
      ring_push(REG_CTRL);
      ring_push(8'h00);
      ring_gap();
      @(posedge ring_clk iff ring_tx_q.size() == 1);
      core_cycles(offset);
      pulse_start();
      delay = $realtime - ctrl_write_time;
      settle_status();
      ring_read(REG_ERR, err_read);
      decide_start(err_read);
      if (last_start_outcome == START_DISABLED) begin
        if (delay < first_new) first_new = delay;
      end else if (delay > last_old) begin
        last_old = delay;
      end
      check_errors($sformatf("start %0d core cycles into a CTRL write", offset));
      clear_errors(8'h18);
      write_ctrl(8'h01);
    end
    $display("CTRL write of 0: old START_EN up to %0.1f ns after the data byte, new from %0.1f ns",
             last_old, first_new);

    // A disabled start leaves its buffer to the next one
    if (ct_complete_q.size() > 0) start_when_ready();
    wait_results();
  endtask

  // CTRL cleared while the second of two accepted starts waits for its run,
  // which must still give its result
  task automatic ctrl_clear_with_queued_start();
    for (int trial = 0; trial < 3; trial++) begin
      for (int k = 0; k < 2; k++) begin
        random_ciphertext(k, 10);
        queue_ciphertext(k);
      end
      wait_ciphertext_complete(1);
      start_when_ready();
      wait_ciphertext_complete(1);
      start_when_ready();
      core_cycles(1400 + 60 * trial);
      write_ctrl(8'h00);
      start_expect(START_DISABLED, "start with a queued run and START_EN at 0");
      write_ctrl(8'h01);
      wait_results();
      check_errors("CTRL cleared with a queued start");
      clear_errors(8'h10);
    end
  endtask

  // Ring read in flight while the core reset hits at each core cycle offset
  task automatic sweep_core_reset_in_read(input int offsets);
    logic [7:0] data;
    for (int offset = 0; offset < offsets; offset++) begin
      queue_ciphertext(0, 1, 1);
      `WAIT_CORE(ct_source_idle(), 100, "a one-beat fragment")
      settle_status();
      ring_reply_q.delete();
      ring_push(header(NODE_ID, 1'b0));
      ring_push(REG_ERR);
      ring_push(8'h00);
      ring_gap();
      @(posedge ring_clk iff ring_i_valid);
      core_cycles(offset);
      core_reset_pulse();
      ring_drain();
      if (ring_reply_q.size() != 1) fail("read during a core reset lost its reply");
      if (ring_reply_q[0] !== 8'h01 && ring_reply_q[0] !== 8'h00) begin
        fail($sformatf("ERR read during a core reset gave 0x%02h", ring_reply_q[0]));
      end
      ring_expect(REG_ID, ID_VALUE, "ID after a core reset");
      check_errors("ERR after a core reset");
      ring_expect(REG_DONE_CNT, 8'h00, "DONE_CNT after a core reset");
    end
  endtask

  task automatic traffic_start(input int count, input int first_slot = 0);
    random_key(7);
    for (int k = 0; k < count; k++) begin
      random_ciphertext(first_slot + k, 30 + random_below(40));
      queue_ciphertext(first_slot + k);
    end
    syn_ready_pct = 60 + random_below(41);
    auto_start    = 1'b1;
  endtask

  task automatic test_reset_core();
    // Mid-traffic, at a random point
    traffic_start(6);
    load_key(7);
    core_cycles(1500 + random_below(4000));
    auto_start = 1'b0;
    fork
      core_reset_pulse();
      begin
        @(negedge core_rst_n);
        queue_key(7);
      end
    join
    `WAIT_CORE(key_complete && key_source_idle(), 12000, "the key after the core reset")
    auto_start = 1'b1;
    `WAIT_CORE(ct_source_idle() && ct_complete_q.size() == 0 && results_outstanding() == 0, 30000,
               "traffic after the core reset")
    auto_start = 1'b0;
    $display("mid-traffic core reset: %0d results before and after", results_done);

    // Core-domain registers read 0 while the core is held in reset
    queue_ciphertext(0, 1, 1);
    `WAIT_CORE(ct_source_idle(), 100, "a one-beat fragment")
    check_errors("before a long core reset");
    @(posedge core_clk);
    #(core_period_ns * 0.4);
    core_rst_n = 1'b0;
    settle_status();
    ring_expect(REG_STATUS, 8'h00, "STATUS during core reset");
    ring_expect(REG_ERR, 8'h00, "ERR during core reset");
    ring_expect(REG_DONE_CNT, 8'h00, "DONE_CNT during core reset");
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    core_cycles(6);

    // Read handshake in flight
    sweep_core_reset_in_read(24);

    // First access after release, with the sources idle during reset
    `WAIT_CORE(ct_source_idle() && key_source_idle(), 100, "idle sources")
    fork
      core_reset_pulse();
      begin
        @(negedge core_rst_n);
        random_ciphertext(8, 50);
        queue_ciphertext(8);
        queue_key(7);
      end
    join
    `WAIT_CORE(key_complete && key_source_idle(), 12000, "the key after release")
    wait_ciphertext_complete(1);
    start_when_ready();
  endtask

  // The first frame after the reset reaches the node on the sixth edge
  task automatic ring_reset_with_junk();
    ring_reset_pulse();
    @(posedge ring_clk iff !ring_junk_mode);
    ring_expect(REG_ID, ID_VALUE, "first frame after a ring reset");
    ring_expect(REG_CTRL, CTRL_RESET, "CTRL after a ring reset");
  endtask

  task automatic test_reset_ring();
    // Mid-traffic: the core must not notice
    traffic_start(5);
    load_key(7);
    for (int k = 0; k < 3; k++) begin
      core_cycles(1000 + random_below(2500));
      ring_reset_with_junk();
    end
    `WAIT_CORE(results_done == 5, 30000, "traffic through ring resets")
    auto_start = 1'b0;

    // Ring reset at each ring cycle of a CTRL write in flight. The reset
    // value must reach the core, and so must a write sent in the first
    // frame allowed after release.
    for (int offset = 0; offset < 10; offset++) begin
      for (int early_write = 0; early_write < 2; early_write++) begin
        ring_push(header(NODE_ID, 1'b1));
        ring_push(REG_CTRL);
        ring_push(8'h00);
        ring_gap();
        @(posedge ring_clk iff ring_tx_q.size() == 1);
        ring_cycles(offset);
        if (early_write == 0) begin
          ring_reset_with_junk();
          `WAIT_CORE($realtime >= ctrl_crossing_end, 200, "the reset CTRL to cross")
          start_expect(START_NO_CT, "start after CTRL was reset in flight");
          check_errors("CTRL reset in flight");
          clear_errors(8'h08);
        end else begin
          ring_reset_pulse();
          ring_push(header(NODE_ID, 1'b1));
          ring_push(REG_CTRL);
          ring_push(8'h00);
          ring_gap();
          ring_drain();
          `WAIT_CORE($realtime >= ctrl_crossing_end, 200, "the first CTRL write to cross")
          start_expect(START_DISABLED, "start after the first CTRL write after a ring reset");
          check_errors("first CTRL write after a ring reset");
          clear_errors(8'h10);
          write_ctrl(8'h01);
        end
      end
    end

    // Traffic again
    traffic_start(2, 8);
    `WAIT_CORE(results_done == 7, 20000, "traffic after the sweep")
    auto_start = 1'b0;
  endtask

  task automatic test_reset_both();
    // Together in mid-traffic, then staggered
    traffic_start(4);
    load_key(7);
    core_cycles(1500 + random_below(3000));
    auto_start = 1'b0;
    fork
      core_reset_pulse();
      ring_reset_with_junk();
      begin
        @(negedge core_rst_n);
        queue_key(7);
      end
    join
    `WAIT_CORE(key_complete && key_source_idle(), 12000, "the key after both resets")
    auto_start = 1'b1;
    `WAIT_CORE(ct_source_idle() && ct_complete_q.size() == 0 && results_outstanding() == 0, 30000,
               "traffic after both resets")
    auto_start = 1'b0;

    // Both resets at each ring cycle of a read in flight. The read may lose
    // its reply, so only the state afterwards is checked.
    for (int offset = 0; offset < 6; offset++) begin
      queue_ciphertext(0, 1, 1);
      `WAIT_CORE(ct_source_idle(), 100, "a one-beat fragment")
      settle_status();
      ring_push(header(NODE_ID, 1'b0));
      ring_push(REG_STATUS);
      ring_push(8'h00);
      ring_gap();
      @(posedge ring_clk iff ring_i_valid);
      ring_cycles(offset);
      fork
        core_reset_pulse();
        ring_reset_with_junk();
      join
      check_errors("ERR after both resets");
    end

    // First access after release
    fork
      core_reset_pulse();
      ring_reset_with_junk();
      begin
        @(negedge core_rst_n);
        random_ciphertext(9, 50);
        queue_ciphertext(9);
        queue_key(7);
      end
    join
    `WAIT_CORE(key_complete && key_source_idle(), 12000, "the key after release")
    wait_ciphertext_complete(1);
    start_when_ready();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin : main
    logic [7:0] data;

    // Defaults
    core_cycle         = 0;
    ring_cycle         = 0;
    watchdog_cycles    = 200000;
    random_state       = 64'h9E37_79B9_7F4A_7C15;
    #0;
    random_state       = random_state ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    for (int k = 0; k < 8; k++) void'(random_word());
    ring_phase_ns      = random_below(5000) / 100.0;
    core_rst_n         = skip_reset;
    ring_rst_n         = skip_reset;
    core_reset_seen    = !skip_reset;
    core_reset_applied = !skip_reset;
    ring_reset_seen    = !skip_reset;
    ring_reset_applied = !skip_reset;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    ct_valid           = 1'b0;
    ct_data            = '0;
    ct_last            = 1'b0;
    wt_valid           = 1'b0;
    wt_data            = '0;
    wt_last            = 1'b0;
    seq_start          = 1'b0;
    syn_ready          = 1'b0;
    ring_i_valid       = 1'b0;
    ring_i_data        = '0;
    ct_gap_pct         = 0;
    wt_gap_pct         = 0;
    syn_ready_pct      = 100;
    syn_stall          = 1'b0;
    start_enable_core  = 1'b1;
    start_enable_may_0 = 1'b0;
    start_enable_may_1 = 1'b1;
    ctrl_model         = CTRL_RESET;
    ctrl_crossing_end  = 0;
    start_at_cycle     = -1;
    ct_next_slot       = 0;
    key_current_tag    = -1;
    clear_core_prediction();

    if (build_tables() != 0) begin
      fail("reference field tables are inconsistent");
    end

    case (test_name)
      "workload":     watchdog_cycles = 60000;
      "cases":        watchdog_cycles = 60000;
      "backpressure": watchdog_cycles = 120000;
      "keychange":    watchdog_cycles = 150000;
      "single":       watchdog_cycles = 20000;
      "protocol":     watchdog_cycles = 120000;
      "ring":         watchdog_cycles = 60000;
      "reset_core":   watchdog_cycles = 90000;
      "reset_ring":   watchdog_cycles = 60000;
      "reset_both":   watchdog_cycles = 90000;
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Both resets from time zero
    if (!skip_reset) begin
      #(core_period_ns * 10.3);
      core_rst_n = 1'b1;
      #(ring_period_ns * 1.7);
      ring_rst_n = 1'b1;
    end
    ring_cycles(6);
    core_cycles(10);

    ring_read(REG_LAYERS, data);
    layers = int'(data);
    if (layers < 1 || layers > 3) begin
      fail($sformatf("LAYERS reads %0d", layers));
    end
    $display("test %s, seed %0d, %0d layers per pass, core period %0.2f ns",
             test_name, seed, layers, core_period_ns);

    case (test_name)
      "workload":     test_workload();
      "cases":        test_cases();
      "backpressure": test_backpressure();
      "keychange":    test_keychange();
      "single":       test_single();
      "protocol":     test_protocol();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    final_audit();
    $display("BENCH PASS");
    $finish;
  end

endmodule
