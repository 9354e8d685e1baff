// ============================================================================
// cfg_regs.sv - ring register map
// ============================================================================

module cfg_regs #(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // Bits 7:5 of a written byte select nothing in this map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  reg_rdata,

  output logic [5:0]  ctrl_word,
  input  logic        ctrl_load,
  input  logic [23:0] status_word,
  input  logic        status_update
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h01;
  localparam logic [7:0] ADDR_STATUS   = 8'h02;
  localparam logic [7:0] ADDR_ERR      = 8'h03;
  localparam logic [7:0] ADDR_ERR_CLR  = 8'h04;
  localparam logic [7:0] ADDR_DONE_CNT = 8'h05;
  localparam logic [7:0] ADDR_LAYERS   = 8'h06;

  localparam logic [7:0] BLOCK_ID      = 8'h5C;

  // Snapshots arrive about every 8 ring cycles. After 15 without one the
  // core is taken to be in reset and its registers read as reset values.
  localparam logic [3:0] STALE_LIMIT   = 4'd15;

  logic       ctrl_q;
  logic       ctrl_next;
  logic [4:0] clear_pending_q;
  logic [4:0] clear_next;
  logic [3:0] age_q;
  logic       stale;
  logic [7:0] snapshot_status;
  logic [7:0] snapshot_err;
  logic [7:0] snapshot_done;

  // --------------------------------------------------------------------------
  // CTRL and ERR_CLR
  // --------------------------------------------------------------------------

  // The handshake takes the value being written in the same cycle, so a
  // write never waits for a launch that carries the old value.
  assign ctrl_next  = (reg_write && reg_addr == ADDR_CTRL) ? reg_wdata[0] : ctrl_q;
  assign clear_next = clear_pending_q | ((reg_write && reg_addr == ADDR_ERR_CLR) ? reg_wdata[4:0] : 5'd0);
  assign ctrl_word  = {clear_next, ctrl_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q          <= 1'b1;
      clear_pending_q <= 5'd0;
    end else begin
      ctrl_q          <= ctrl_next;
      clear_pending_q <= ctrl_load ? 5'd0 : clear_next;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot age
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= STALE_LIMIT;
    end else if (status_update) begin
      age_q <= 4'd0;
    end else if (!stale) begin
      age_q <= age_q + 4'd1;
    end
  end

  assign stale           = (age_q == STALE_LIMIT);
  assign snapshot_status = stale ? 8'h00 : status_word[23:16];
  assign snapshot_err    = stale ? 8'h00 : status_word[15:8];
  assign snapshot_done   = stale ? 8'h00 : status_word[7:0];

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------
  always_comb begin
    case (reg_addr)
      ADDR_ID:       reg_rdata = BLOCK_ID;
      ADDR_CTRL:     reg_rdata = {7'd0, ctrl_q};
      ADDR_STATUS:   reg_rdata = snapshot_status;
      ADDR_ERR:      reg_rdata = snapshot_err;
      ADDR_DONE_CNT: reg_rdata = snapshot_done;
      ADDR_LAYERS:   reg_rdata = 8'(LAYERS_PER_PASS);
      default:       reg_rdata = 8'h00;
    endcase
  end

endmodule
