// ============================================================================
// group_map.sv - element, bank and lane placement of a group
// ============================================================================

module group_map
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic [2:0]            pass,
  input  group_t                group,
  output index_t                base_index,
  output logic [2:0]            low_bit,
  output logic [7:0][2:0]       pair_bank,
  output logic [BANKS-1:0][2:0] bank_pair
);

  localparam int PASSES = pass_count(LAYERS_PER_PASS);

  // Bank offset of lane pair j when the group's low bit is t. The bank map is
  // linear, so the bank of a pair is the base bank XOR this constant.
  function automatic logic [2:0] pair_offset(input int low, input logic [2:0] pair);
    return bank_of(index_t'(pair) << low);
  endfunction

  logic [2:0] base_bank;

  // --------------------------------------------------------------------------
  // Group base
  // --------------------------------------------------------------------------
  always_comb begin
    base_index = '0;
    low_bit    = 3'd1;
    for (int p = 0; p < PASSES; p++) begin
      if (pass == 3'(p)) begin
        base_index = group_element(group_low_bit(LAYERS_PER_PASS, p), group, 4'd0);
        low_bit    = 3'(group_low_bit(LAYERS_PER_PASS, p));
      end
    end
  end

  assign base_bank = bank_of(base_index);

  // --------------------------------------------------------------------------
  // Lane pairs and banks
  // --------------------------------------------------------------------------
  always_comb begin
    pair_bank = '0;
    bank_pair = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (pass == 3'(p)) begin
        for (int j = 0; j < 8; j++) begin
          pair_bank[j] = base_bank ^ pair_offset(group_low_bit(LAYERS_PER_PASS, p), 3'(j));
        end
        for (int b = 0; b < BANKS; b++) begin
          for (int j = 0; j < 8; j++) begin
            if ((base_bank ^ pair_offset(group_low_bit(LAYERS_PER_PASS, p), 3'(j))) == 3'(b)) begin
              bank_pair[b] = 3'(j);
            end
          end
        end
      end
    end
  end

endmodule
