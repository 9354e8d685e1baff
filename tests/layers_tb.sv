// ============================================================================
// layers_tb.sv - model cases at other layer settings
// ============================================================================

module layers_tb #(
  parameter int LAYERS = 1
);

  import syn_ref_pkg::*;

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
  logic [7:0]  scan_out;

  marcy_syn #(.LAYERS_PER_PASS(LAYERS)) dut (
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
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and end of run
  // --------------------------------------------------------------------------
  localparam real CORE_PERIOD_NS = 8.70;
  localparam real RING_PERIOD_NS = 50.0;

  longint core_cycle;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #13.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (L = %0d, core cycle %0d)", message, LAYERS, core_cycle);
    $finish;
    wait (1'b0);
  endtask

  initial begin : watchdog
    #1;
    wait (core_cycle > 80000);
    fail("watchdog");
  end

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [15:0] ciphertext [CT_BEATS];
  logic [63:0] key        [KEY_BEATS];
  logic [51:0] model_beat [SYN_BEATS];
  logic [12:0] syndromes  [SYN_COUNT];

  task automatic load_case(input string folder);
    logic [16:0] ct_words  [CT_BEATS];
    logic [64:0] key_words [KEY_BEATS];
    logic [52:0] syn_words [SYN_BEATS];
    int          handle;
    foreach (ct_words[n])  ct_words[n]  = {1'b1, 16'h0};
    foreach (key_words[n]) key_words[n] = {1'b1, 64'h0};
    foreach (syn_words[n]) syn_words[n] = {1'b1, 52'h0};
    handle = $fopen({folder, "/syndromes.hex"}, "r");
    if (handle == 0) fail($sformatf("missing case %s", folder));
    $fclose(handle);
    $readmemh({folder, "/ct.hex"}, ct_words);
    $readmemh({folder, "/weights.hex"}, key_words);
    $readmemh({folder, "/syndromes.hex"}, syn_words);
    foreach (ct_words[n]) begin
      if (ct_words[n][16] !== 1'b0) fail($sformatf("%s/ct.hex is short", folder));
      ciphertext[n] = ct_words[n][15:0];
    end
    foreach (key_words[n]) begin
      if (key_words[n][64] !== 1'b0) fail($sformatf("%s/weights.hex is short", folder));
      key[n] = key_words[n][63:0];
    end
    foreach (syn_words[n]) begin
      if (syn_words[n][52] !== 1'b0) fail($sformatf("%s/syndromes.hex is short", folder));
      model_beat[n] = syn_words[n][51:0];
    end
  endtask

  // --------------------------------------------------------------------------
  // Port actions
  // --------------------------------------------------------------------------
  task automatic send_key();
    for (int n = 0; n < KEY_BEATS; n++) begin
      wt_valid <= 1'b1;
      wt_data  <= key[n];
      wt_last  <= (n == KEY_BEATS - 1);
      @(posedge core_clk);
      while (!wt_ready) @(posedge core_clk);
    end
    wt_valid <= 1'b0;
    wt_last  <= 1'b0;
  endtask

  task automatic send_ciphertext();
    for (int n = 0; n < CT_BEATS; n++) begin
      ct_valid <= 1'b1;
      ct_data  <= ciphertext[n];
      ct_last  <= (n == CT_BEATS - 1);
      @(posedge core_clk);
      while (!ct_ready) @(posedge core_clk);
    end
    ct_valid <= 1'b0;
    ct_last  <= 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    logic [7:0] frame [3];
    frame = '{8'h50, address, 8'h00};
    fork
      begin
        for (int k = 0; k < 3; k++) begin
          @(posedge ring_clk);
          ring_i_valid <= 1'b1;
          ring_i_data  <= frame[k];
        end
        @(posedge ring_clk);
        ring_i_valid <= 1'b0;
      end
      begin
        repeat (3) @(posedge ring_clk iff ring_o_valid);
        data = ring_o_data;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin : main
    string       case_list;
    string       names [$];
    logic [7:0]  layers_read;
    logic [51:0] expected;
    bit          corrupt;
    int          from;
    longint      started;

    core_cycle   = 0;
    core_rst_n   = 1'b0;
    ring_rst_n   = 1'b0;
    ct_valid     = 1'b0;
    ct_data      = '0;
    ct_last      = 1'b0;
    wt_valid     = 1'b0;
    wt_data      = '0;
    wt_last      = 1'b0;
    seq_start    = 1'b0;
    syn_ready    = 1'b1;
    ring_i_valid = 1'b0;
    ring_i_data  = '0;
    corrupt      = $test$plusargs("wrong_expected");
    if (!$value$plusargs("cases=%s", case_list)) begin
      case_list = "tests/cases/realistic,tests/cases/random_dense";
    end
    from = 0;
    for (int k = 0; k <= case_list.len(); k++) begin
      if (k == case_list.len() || case_list[k] == ",") begin
        if (k > from) names.push_back(case_list.substr(from, k - 1));
        from = k + 1;
      end
    end
    if (build_tables() != 0) fail("reference field tables are inconsistent");

    // Resets
    #(CORE_PERIOD_NS * 10.3);
    core_rst_n = 1'b1;
    #(RING_PERIOD_NS * 4.4);
    ring_rst_n = 1'b1;
    repeat (7) @(posedge ring_clk);
    ring_read(8'h06, layers_read);
    if (layers_read != 8'(LAYERS)) fail($sformatf("LAYERS reads %0d", layers_read));

    foreach (names[c]) begin
      load_case(names[c]);
      direct_sums(ciphertext, key, syndromes);
      @(posedge core_clk);
      send_key();
      send_ciphertext();
      repeat (8) @(posedge core_clk);
      seq_start <= 1'b1;
      @(posedge core_clk);
      seq_start <= 1'b0;
      started = core_cycle;

      // 64 beats against the direct sums and the model
      for (int k = 0; k < SYN_BEATS; k++) begin
        @(posedge core_clk iff syn_valid);
        expected = stream_beat(syndromes, k);
        if (corrupt && k == 0) expected[0] = ~expected[0];
        if (expected !== model_beat[k] && !(corrupt && k == 0)) begin
          fail($sformatf("%s: direct sum and model differ at beat %0d", names[c], k));
        end
        if (syn_data !== expected) begin
          fail($sformatf("%s beat %0d: syn_data %013h, expected %013h", names[c], k, syn_data, expected));
        end
        if (syn_last !== (k == SYN_BEATS - 1)) fail($sformatf("syn_last is %b on beat %0d", syn_last, k));
      end
      @(posedge core_clk);
      if (!seq_done) fail("no seq_done after the last beat");
      $display("L = %0d, %s: 64 beats match, seq_done %0d cycles after the start",
               LAYERS, names[c], core_cycle - started);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
