// ============================================================================
// pass_sched_1k_proof.sv - eight-macro scheduler and weight intake harness
// ============================================================================

module pass_sched_1k_proof
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 2
) (
  input logic        core_clk,
  input logic        core_reset_n,

  // Sequencer and configuration
  input logic        seq_start,
  input logic        seq_done,
  input logic        start_en,

  // Ciphertext intake and folding unit
  input logic [1:0]  ct_full,
  input logic        ct_oldest,
  input logic        store_free,
  input logic        array_out_valid,

  // Key port and weight reads
  input logic        wt_valid,
  input logic [63:0] wt_data,
  input logic        wt_last,
  input logic        wt_rd_en,
  input logic [9:0]  wt_rd_addr
);

  localparam int LAST_PASS = pass_count(LAYERS_PER_PASS) - 1;
  localparam int STAGES    = 7 + LAYERS_PER_PASS;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Reset is asserted in the first cycle only and is free afterwards.
  logic first_cycle = 1'b1;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      reset_first : assume (!core_reset_n);
    end
  end

  // --------------------------------------------------------------------------
  // Units under proof
  // --------------------------------------------------------------------------
  logic wt_ready;
  logic wt_rd_req;
  logic wt_rd_gnt;
  logic hold_first;
  logic key_valid;
  logic key_loading;

  wt_intake u_wt_intake (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .wt_last      (wt_last),
    .wt_ready     (wt_ready),
    .rd_req       (wt_rd_req),
    .rd_gnt       (wt_rd_gnt),
    .hold_first   (hold_first),
    .key_valid    (key_valid),
    .key_loading  (key_loading),
    .err_wt_frame (),
    .rd_en        (wt_rd_en),
    .rd_addr      (wt_rd_addr),
    .rd_data      ()
  );

  pass_sched #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_pass_sched (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .seq_start       (seq_start),
    .seq_done        (seq_done),
    .start_en        (start_en),
    .err_no_key      (),
    .err_no_ct       (),
    .err_disabled    (),
    .busy            (),
    .ct_full         (ct_full),
    .ct_oldest       (ct_oldest),
    .release_valid   (),
    .release_buf     (),
    .wt_valid        (wt_valid),
    .key_valid       (key_valid),
    .key_loading     (key_loading),
    .wt_rd_req       (wt_rd_req),
    .wt_rd_gnt       (wt_rd_gnt),
    .hold_first      (hold_first),
    .load_valid      (),
    .load_second     (),
    .load_group      (),
    .load_buf        (),
    .bank_rd_en      (),
    .bank_rd_addr    (),
    .rd_sel_pass     (),
    .rd_sel_group    (),
    .array_clk_en    (),
    .array_in_valid  (),
    .array_in_pass   (),
    .array_in_group  (),
    .array_out_valid (array_out_valid),
    .wr_sel_valid    (),
    .wr_sel_pass     (),
    .wr_sel_group    (),
    .bank_wr_en      (),
    .bank_wr_addr    (),
    .store_free      (store_free),
    .acc_valid       (),
    .acc_first       (),
    .acc_last        (),
    .acc_group       ()
  );

  // --------------------------------------------------------------------------
  // Scheduler state
  // --------------------------------------------------------------------------
  logic                    active;
  logic [2:0]              run_pass;
  group_t                  run_group;
  logic [1:0]              entry_valid;
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0][2:0]  stage_pass;
  group_t [STAGES-1:0]     stage_group;

  assign active      = u_pass_sched.active;
  assign run_pass    = u_pass_sched.run_pass;
  assign run_group   = u_pass_sched.run_group;
  assign entry_valid = u_pass_sched.entry_valid;
  assign stage_valid = u_pass_sched.stage_valid;
  assign stage_pass  = u_pass_sched.stage_pass;
  assign stage_group = u_pass_sched.stage_group;

  // A position counts the groups of a run from pass 0, group 0
  logic [11:0] run_position;

  assign run_position = {run_pass, run_group};

  // --------------------------------------------------------------------------
  // Grant through pass 0 (mutant 2)
  // --------------------------------------------------------------------------
  always_comb begin
    grant_in_pass0 : assert (!(active && run_pass == 3'd0 && !wt_rd_gnt));
  end

  // --------------------------------------------------------------------------
  // Release of the last group of pass 0
  // --------------------------------------------------------------------------
  // The counters stay on a group for the cycle after the previous issue, so
  // stage 3 holds pass 0, group 511 without its valid flag in the cycle
  // before the release. A release with that flag stuck at 1 fires early.
  logic release_stage;

  assign release_stage = stage_pass[3] == 3'd0 && stage_group[3] == group_t'(GROUPS - 1);

  always_comb begin
    if (stage_valid[3] && release_stage) begin
      release_after_gap : assert (!stage_valid[4] && stage_pass[4] == 3'd0
                                  && stage_group[4] == group_t'(GROUPS - 1));
    end
  end

  // --------------------------------------------------------------------------
  // Strengthening invariants
  // --------------------------------------------------------------------------
  always_comb begin
    pass_range    : assert (run_pass <= 3'(LAST_PASS));
    queue_order   : assert (!entry_valid[1] || entry_valid[0]);
    head_in_pass0 : assert (!(active && run_pass == 3'd0) || entry_valid[0]);
    ready_low     : assert (!wt_rd_req || !wt_ready);
  end

  // A group of an earlier pass still in stage k was issued in this run, and
  // the counters have moved on by at least 1 and at most k + 1 groups since.
  // Groups of the last pass may outlive their run and are left out. Issues
  // are at least two cycles apart, so no two neighbouring stages are valid.
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic [11:0] lead;

    assign lead = run_position - {stage_pass[k], stage_group[k]};

    always_comb begin
      if (stage_valid[k] && stage_pass[k] != 3'(LAST_PASS)) begin
        in_run : assert (active && lead >= 12'd1 && lead <= 12'(k + 1));
      end
    end

    if (k > 0) begin : g_gap
      always_comb begin
        issue_gap : assert (!(stage_valid[k] && stage_valid[k-1]));
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Weight macro
// ----------------------------------------------------------------------------
// Read data is free, because no property depends on it.
module sram_1p_1024x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  (* anyseq *) logic [63:0] free_data;

  assign rd_data = free_data;

endmodule
