// ============================================================================
// core_status.sv - error flags, done count and core copy of CTRL
// ============================================================================

module core_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        err_ct_frame,
  input  logic        err_wt_frame,
  input  logic        err_no_key,
  input  logic        err_no_ct,
  input  logic        err_disabled,

  input  logic        key_valid,
  input  logic        key_loading,
  input  logic [1:0]  ct_full,
  input  logic        busy,
  input  logic        store_busy,
  input  logic        done,

  output logic        start_en,

  output logic [23:0] status_word,
  input  logic [5:0]  ctrl_word,
  input  logic        ctrl_update
);

  logic [4:0] err_q;
  logic [4:0] err_set;
  logic [4:0] err_clear;
  logic [7:0] done_count_q;
  logic [7:0] status_bits;

  // --------------------------------------------------------------------------
  // Control from the ring
  // --------------------------------------------------------------------------
  assign err_clear = ctrl_update ? ctrl_word[5:1] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_en <= 1'b1;
    end else if (ctrl_update) begin
      start_en <= ctrl_word[0];
    end
  end

  // --------------------------------------------------------------------------
  // Sticky errors
  // --------------------------------------------------------------------------

  // An error pulse in the cycle of a clear keeps its bit set.
  assign err_set = {err_disabled, err_no_ct, err_no_key, err_wt_frame, err_ct_frame};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= 5'd0;
    end else begin
      err_q <= (err_q & ~err_clear) | err_set;
    end
  end

  // --------------------------------------------------------------------------
  // Completed ciphertexts
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count_q <= 8'd0;
    end else if (done) begin
      done_count_q <= done_count_q + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot for the ring
  // --------------------------------------------------------------------------
  assign status_bits = {2'b00, store_busy, busy, ct_full, key_loading, key_valid};
  assign status_word = {status_bits, 3'b000, err_q, done_count_q};

endmodule
