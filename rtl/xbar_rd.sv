// ============================================================================
// xbar_rd.sv - bank words and loader lanes to canonical lanes
// ============================================================================

module xbar_rd
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             sel_pass,
  input  group_t                 sel_group,
  input  logic [BANKS-1:0][25:0] bank_data,
  input  logic [207:0]           load_data,
  output logic [207:0]           lane_data
);

  // --------------------------------------------------------------------------
  // Selects
  // --------------------------------------------------------------------------
  // The selects are computed from the group one cycle ahead of its data and
  // registered, so the data path is a plain 8:1 and 2:1 mux.
  logic [7:0][2:0] pair_bank;
  logic [7:0][2:0] pair_bank_q;
  logic            use_loader_q;

  group_map #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_group_map (
    .pass       (sel_pass),
    .group      (sel_group),
    .base_index (),
    .low_bit    (),
    .pair_bank  (pair_bank),
    .bank_pair  ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_bank_q  <= '0;
      use_loader_q <= 1'b0;
    end else begin
      pair_bank_q  <= pair_bank;
      use_loader_q <= (sel_pass == 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Lane register
  // --------------------------------------------------------------------------
  logic [7:0][25:0] pair_data;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_data[j] = bank_data[pair_bank_q[j]];
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= use_loader_q ? load_data : pair_data;
  end

endmodule
