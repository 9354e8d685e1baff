// ============================================================================
// sram_1p_512x16.sv - single-port ciphertext macro
// ============================================================================

module sram_1p_512x16 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rd_data
);

  // BIST port tied off, delay pin at 1 as the macro datasheet asks. Read
  // enable is tied high so that no gate sits between the pin registers and
  // the macro; a write then also returns the written word.
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (1'b1),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
