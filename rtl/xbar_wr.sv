// ============================================================================
// xbar_wr.sv - canonical lanes to bank words
// ============================================================================

module xbar_wr
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             sel_pass,
  input  group_t                 sel_group,
  input  logic [207:0]           lane_data,
  output logic [BANKS-1:0][25:0] bank_data
);

  // --------------------------------------------------------------------------
  // Selects
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][2:0] bank_pair;
  logic [BANKS-1:0][2:0] bank_pair_q;

  group_map #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_group_map (
    .pass       (sel_pass),
    .group      (sel_group),
    .base_index (),
    .low_bit    (),
    .pair_bank  (),
    .bank_pair  (bank_pair)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_pair_q <= '0;
    end else begin
      bank_pair_q <= bank_pair;
    end
  end

  // --------------------------------------------------------------------------
  // Bank words
  // --------------------------------------------------------------------------
  // Combinational on purpose: the words are registered at the bank write pins.
  logic [7:0][25:0] pair_data;

  assign pair_data = lane_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_data[b] = pair_data[bank_pair_q[b]];
    end
  end

endmodule
