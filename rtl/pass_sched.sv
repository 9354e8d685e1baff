// ============================================================================
// pass_sched.sv - start queue, pass counters and interlocks
// ============================================================================

module pass_sched
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Sequencer and status
  input  logic                  seq_start,
  input  logic                  seq_done,
  input  logic                  start_en,
  output logic                  err_no_key,
  output logic                  err_no_ct,
  output logic                  err_disabled,
  output logic                  busy,

  // Ciphertext buffers
  input  logic [1:0]            ct_full,
  input  logic                  ct_oldest,
  output logic                  release_valid,
  output logic                  release_buf,

  // Weight RAMs
  input  logic                  wt_valid,
  input  logic                  key_valid,
  input  logic                  key_loading,
  output logic                  wt_rd_req,
  input  logic                  wt_rd_gnt,
  output logic                  hold_first,

  // Loader
  output logic                  load_valid,
  output group_t                load_group,
  output logic                  load_buf,

  // Bank reads
  output logic                  bank_rd_en,
  output logic [BANKS-1:0][8:0] bank_rd_addr,

  // Read crossbar
  output logic [2:0]            rd_sel_pass,
  output group_t                rd_sel_group,

  // Butterfly array
  output logic                  array_clk_en,
  output logic                  array_in_valid,
  output logic [2:0]            array_in_pass,
  output group_t                array_in_group,
  input  logic                  array_out_valid,

  // Write crossbar
  output logic [2:0]            wr_sel_pass,
  output group_t                wr_sel_group,

  // Bank writes
  output logic                  bank_wr_en,
  output logic [BANKS-1:0][8:0] bank_wr_addr,

  // Folding unit
  input  logic                  store_free,
  output logic                  acc_valid,
  output logic                  acc_first,
  output logic                  acc_last,
  output group_t                acc_group
);

  localparam int PASSES       = pass_count(LAYERS_PER_PASS);
  localparam int LAST_PASS    = PASSES - 1;
  localparam int SELECT_STAGE = 2;
  localparam int ARRAY_STAGE  = 4;
  localparam int OUT_STAGE    = ARRAY_STAGE + LAYERS_PER_PASS;
  localparam int STAGES       = OUT_STAGE + 1;

  // --------------------------------------------------------------------------
  // Index helpers
  // --------------------------------------------------------------------------
  // Group number of an element in a pass whose group starts at index bit low
  function automatic group_t group_number(input int low, input index_t index);
    group_t number;
    int     g;
    number = '0;
    g      = 0;
    for (int b = 1; b < INDEX_BITS; b++) begin
      if (b < low || b >= low + 3) begin
        number[g] = index[b];
        g         = g + 1;
      end
    end
    return number;
  endfunction

  function automatic logic [BANKS-1:0][8:0] bank_addresses(
    input index_t                base_index,
    input logic [2:0]            low_bit,
    input logic [BANKS-1:0][2:0] bank_pair
  );
    logic [BANKS-1:0][8:0] address;
    for (int b = 0; b < BANKS; b++) begin
      address[b] = address_of(base_index | (index_t'(bank_pair[b]) << low_bit));
    end
    return address;
  endfunction

  // --------------------------------------------------------------------------
  // Start decision
  // --------------------------------------------------------------------------
  // A start is decided in the cycle of its pulse, against the buffer and key
  // state of that cycle. While a key is valid every offered key beat is the
  // first beat of a new key, and the key counts as invalid from that cycle,
  // before the intake has registered the beat.
  logic [1:0] claimed;
  logic [1:0] free_buffers;
  logic       key_ready;
  logic       have_buffer;
  logic       pick;
  logic       accept;
  logic [1:0] claim;

  assign key_ready    = key_valid & ~key_loading & ~wt_valid;
  assign free_buffers = ct_full & ~claimed;
  assign have_buffer  = |free_buffers;
  assign pick         = (free_buffers == 2'b11) ? ct_oldest : free_buffers[1];
  assign accept       = seq_start & start_en & key_ready & have_buffer;
  assign claim        = {accept & pick, accept & ~pick};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_disabled <= 1'b0;
      err_no_key   <= 1'b0;
      err_no_ct    <= 1'b0;
    end else begin
      err_disabled <= seq_start & ~start_en;
      err_no_key   <= seq_start & start_en & ~key_ready;
      err_no_ct    <= seq_start & start_en & key_ready & ~have_buffer;
    end
  end

  // A claim is kept until the intake drops the full flag, one cycle or more
  // after the release. Clearing it at the release would let a start in that
  // cycle claim the buffer being freed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 2'b00;
    end else begin
      claimed <= (claimed & ct_full) | claim;
    end
  end

  // --------------------------------------------------------------------------
  // Start queue
  // --------------------------------------------------------------------------
  // Entry 0 is the oldest accepted start. It leaves the queue when its first
  // pass has read the last ciphertext word.
  logic [1:0] entry_valid;
  logic [1:0] entry_buf;
  logic       head_started;
  logic       pop;
  logic       waiting;
  logic       start_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_buf   <= 2'b00;
    end else if (pop && accept) begin
      entry_valid <= {entry_valid[1], 1'b1};
      entry_buf   <= entry_valid[1] ? {pick, entry_buf[1]} : {1'b0, pick};
    end else if (pop) begin
      entry_valid <= {1'b0, entry_valid[1]};
      entry_buf   <= {1'b0, entry_buf[1]};
    end else if (accept) begin
      entry_valid <= {entry_valid[0], 1'b1};
      entry_buf   <= entry_valid[0] ? {pick, entry_buf[0]} : {1'b0, pick};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_started <= 1'b0;
    end else if (pop) begin
      head_started <= 1'b0;
    end else if (start_run) begin
      head_started <= 1'b1;
    end
  end

  assign waiting    = entry_valid[0] & ~head_started;
  assign hold_first = entry_valid[0] | accept;
  assign wt_rd_req  = entry_valid[0];

  // --------------------------------------------------------------------------
  // Busy count
  // --------------------------------------------------------------------------
  logic [2:0] open_starts;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_starts <= 3'd0;
    end else begin
      open_starts <= open_starts + 3'(accept) - 3'(seq_done);
    end
  end

  assign busy = |open_starts;

  // --------------------------------------------------------------------------
  // Pass and group counters
  // --------------------------------------------------------------------------
  logic       active;
  logic [2:0] run_pass;
  group_t     run_group;
  logic       run_buf;
  logic       issue;
  logic       last_group;
  logic       end_of_run;
  logic       raw_hold;
  logic       store_hold;
  logic       grant_hold;

  assign last_group = (run_group == group_t'(GROUPS - 1));
  assign end_of_run = issue & last_group & (run_pass == 3'(LAST_PASS));
  assign start_run  = waiting & (~active | end_of_run);
  assign store_hold = (run_pass == 3'(LAST_PASS)) & (run_group == '0) & ~store_free;
  assign grant_hold = (run_pass == 3'd0) & ~wt_rd_gnt;
  assign issue      = active & ~raw_hold & ~store_hold & ~grant_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      run_pass  <= 3'd0;
      run_group <= '0;
      run_buf   <= 1'b0;
    end else if (start_run) begin
      active    <= 1'b1;
      run_pass  <= 3'd0;
      run_group <= '0;
      run_buf   <= entry_buf[0];
    end else if (end_of_run) begin
      active    <= 1'b0;
    end else if (issue && last_group) begin
      run_pass  <= run_pass + 3'd1;
      run_group <= '0;
    end else if (issue) begin
      run_group <= run_group + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  // Stage k holds the group whose read request left this unit k cycles ago.
  // Stage 0 drives the bank and loader requests, stage 2 the read crossbar
  // selects, stage 4 the array input, and the last stage the write-back and
  // the folding unit, in step with the array output.
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][2:0]  stage_pass;
  group_t [STAGES-1:0]     stage_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pass  <= '0;
      stage_group <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
      stage_pass  <= {stage_pass[STAGES-2:0], run_pass};
      stage_group <= {stage_group[STAGES-2:0], run_group};
    end
  end

  // --------------------------------------------------------------------------
  // Read addresses
  // --------------------------------------------------------------------------
  index_t                read_base;
  logic [2:0]            read_low_bit;
  logic [BANKS-1:0][2:0] read_bank_pair;
  logic [BANKS-1:0][8:0] read_address;

  group_map #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_read_map (
    .pass       (run_pass),
    .group      (run_group),
    .base_index (read_base),
    .low_bit    (read_low_bit),
    .pair_bank  (),
    .bank_pair  (read_bank_pair)
  );

  assign read_address = bank_addresses(read_base, read_low_bit, read_bank_pair);

  always_ff @(posedge clk) begin
    bank_rd_addr <= read_address;
  end

  // --------------------------------------------------------------------------
  // Read-after-write interlock
  // --------------------------------------------------------------------------
  // The newest word of a group has every lane bit set. Groups of the
  // previous pass finish their writes in group order, so a read may go once
  // no group up to that word's writer is still in the pipeline. A group in
  // the last stage writes on the next edge, before this read reaches the
  // macro, so it no longer counts. The writer is found for the next group
  // while the current one issues, which keeps the index logic out of the
  // issue path.
  logic [2:0]           next_pass;
  group_t               next_group;
  index_t               next_base;
  logic [2:0]           next_low_bit;
  index_t               newest_index;
  group_t               writer_group;
  group_t               writer_group_q;
  logic [2:0]           writer_pass_q;
  logic [OUT_STAGE-1:0] pending;

  assign next_pass  = last_group ? run_pass + 3'd1 : run_pass;
  assign next_group = run_group + 9'd1;

  group_map #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_next_map (
    .pass       (next_pass),
    .group      (next_group),
    .base_index (next_base),
    .low_bit    (next_low_bit),
    .pair_bank  (),
    .bank_pair  ()
  );

  assign newest_index = next_base | (index_t'(3'b111) << next_low_bit);

  always_comb begin
    writer_group = '0;
    for (int p = 1; p < PASSES; p++) begin
      if (next_pass == 3'(p)) begin
        writer_group = group_number(group_low_bit(LAYERS_PER_PASS, p - 1), newest_index);
      end
    end
  end

  // Loaded on every issue. The value taken into the first pass is never used,
  // because the first pass reads no bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_group_q <= '0;
      writer_pass_q  <= 3'd0;
    end else if (issue) begin
      writer_group_q <= writer_group;
      writer_pass_q  <= next_pass - 3'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < OUT_STAGE; k++) begin
      pending[k] = stage_valid[k] & (stage_pass[k] == writer_pass_q) & (stage_group[k] <= writer_group_q);
    end
  end

  assign raw_hold = (run_pass != 3'd0) & (|pending);

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  assign bank_rd_en = stage_valid[0] & (stage_pass[0] != 3'd0);
  assign load_valid = stage_valid[0] & (stage_pass[0] == 3'd0);
  assign load_group = stage_group[0];
  assign load_buf   = run_buf;

  assign release_valid = stage_valid[3] & (stage_pass[3] == 3'd0) & (stage_group[3] == group_t'(GROUPS - 1));
  assign release_buf   = run_buf;
  assign pop           = release_valid;

  assign rd_sel_pass  = stage_pass[SELECT_STAGE];
  assign rd_sel_group = stage_group[SELECT_STAGE];

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  // The gate stays open while any stage holds a group, so the array always
  // drains after the last read of a pass.
  assign array_clk_en   = |stage_valid;
  assign array_in_valid = stage_valid[ARRAY_STAGE];
  assign array_in_pass  = stage_pass[ARRAY_STAGE];
  assign array_in_group = stage_group[ARRAY_STAGE];

  // --------------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------------
  index_t                write_base;
  logic [2:0]            write_low_bit;
  logic [BANKS-1:0][2:0] write_bank_pair;

  assign wr_sel_pass  = stage_pass[OUT_STAGE-1];
  assign wr_sel_group = stage_group[OUT_STAGE-1];

  group_map #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_write_map (
    .pass       (stage_pass[OUT_STAGE]),
    .group      (stage_group[OUT_STAGE]),
    .base_index (write_base),
    .low_bit    (write_low_bit),
    .pair_bank  (),
    .bank_pair  (write_bank_pair)
  );

  assign bank_wr_en   = stage_valid[OUT_STAGE] & (stage_pass[OUT_STAGE] != 3'(LAST_PASS));
  assign bank_wr_addr = bank_addresses(write_base, write_low_bit, write_bank_pair);

  // --------------------------------------------------------------------------
  // Folding unit
  // --------------------------------------------------------------------------
  assign acc_valid = stage_valid[OUT_STAGE] & (stage_pass[OUT_STAGE] == 3'(LAST_PASS));
  assign acc_first = acc_valid & (stage_group[OUT_STAGE] == '0);
  assign acc_last  = acc_valid & (stage_group[OUT_STAGE] == group_t'(GROUPS - 1));
  assign acc_group = stage_group[OUT_STAGE];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A write request here reaches the macro one cycle later, as does a read
  // request. The group's own read left OUT_STAGE cycles before its write, and
  // any later read of the same word would meet the pending write.
  for (genvar b = 0; b < BANKS; b++) begin : g_hazard
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_wr_en && bank_rd_en && bank_rd_addr[b] == bank_wr_addr[b]))
      else $error("bank %0d read of word %0d meets its pending write", b, bank_wr_addr[b]);

    for (genvar k = 1; k < OUT_STAGE; k++) begin : g_age
      assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_wr_en && $past(bank_rd_en, k) && $past(bank_rd_addr[b], k) == bank_wr_addr[b]))
        else $error("bank %0d read of word %0d met its pending write %0d cycles early", b, bank_wr_addr[b], k);
    end
  end

  logic boundary_wait;

  assign boundary_wait = active & (run_group == '0) & (run_pass != 3'd0) & ~issue & ~store_hold;

  assert property (@(posedge clk) disable iff (!rst_n)
    !(boundary_wait && $past(boundary_wait, 1) && $past(boundary_wait, 2) && $past(boundary_wait, 3)
      && $past(boundary_wait, 4) && $past(boundary_wait, 5) && $past(boundary_wait, 6)
      && $past(boundary_wait, 7) && $past(boundary_wait, 8)))
    else $error("pass %0d waited more than 8 cycles at its boundary", run_pass);

  assert property (@(posedge clk) disable iff (!rst_n)
    array_clk_en || !(|stage_valid || array_out_valid))
    else $error("array clock gated while a stage holds a group");

endmodule
