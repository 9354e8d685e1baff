// ============================================================================
// loader.sv - gated weights of the first pass
// ============================================================================

module loader
  import marcy_pkg::*;
(
  input  logic         load_valid,
  input  group_t       load_group,
  input  logic         load_buf,
  output logic         wt_rd_en,
  output logic [8:0]   wt_rd_addr,
  input  logic [255:0] wt_rd_data,
  output logic         ct_rd_en,
  output logic         ct_rd_buf,
  output logic [8:0]   ct_rd_addr,
  input  logic [15:0]  ct_rd_data,
  output logic [207:0] lane_data
);

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // Group g of the first pass is elements 16g to 16g+15, one word of each
  // weight RAM and one ciphertext word. Both intakes register the request at
  // their macro pins.
  assign wt_rd_en   = load_valid;
  assign wt_rd_addr = load_group;
  assign ct_rd_en   = load_valid;
  assign ct_rd_buf  = load_buf;
  assign ct_rd_addr = load_group;

  // --------------------------------------------------------------------------
  // Weight gating
  // --------------------------------------------------------------------------
  // Lane l is element 16g+l. Its weight is bits 16l+12:16l of the four RAM
  // words taken together, and its ciphertext bit is bit l.
  gf_t [LANES-1:0] lanes;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lanes[l] = ct_rd_data[l] ? wt_rd_data[16*l +: GF_BITS] : '0;
    end
  end

  assign lane_data = lanes;

endmodule
