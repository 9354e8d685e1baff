// ============================================================================
// mutant14_proof.sv - formal harnesses of the mutated multiplier
// ============================================================================

// ----------------------------------------------------------------------------
// Mutant against the original
// ----------------------------------------------------------------------------
module flip_proof (
  input logic [12:0] a,
  input logic [12:0] b
);

  logic [12:0] original;
  logic [12:0] mutated;

  gf_mul13 u_original (
    .a       (a),
    .b       (b),
    .product (original)
  );

  gf_mul13_mutant u_mutated (
    .a       (a),
    .b       (b),
    .product (mutated)
  );

  for (genvar j = 0; j < 13; j++) begin : g_bit
    always_comb begin
      flip : assert (mutated[j] == (original[j] ^ (j == 0)));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Original against the field product
// ----------------------------------------------------------------------------
module field_proof (
  input logic [12:0] a,
  input logic [12:0] b
);

  // Reference that reduces as it goes, from the top bit of y down. It uses
  // neither the package's field functions nor the multiplier's tap table.
  function automatic logic [12:0] field_product(input logic [12:0] x, input logic [12:0] y);
    logic [12:0] sum;
    sum = '0;
    for (int k = 12; k >= 0; k--) begin
      sum = {sum[11:0], 1'b0} ^ (sum[12] ? 13'h001B : 13'h0000);
      if (y[k]) begin
        sum = sum ^ x;
      end
    end
    return sum;
  endfunction

  logic [12:0] product;
  logic [12:0] reference;

  gf_mul13 u_multiplier (
    .a       (a),
    .b       (b),
    .product (product)
  );

  assign reference = field_product(a, b);

  // Assert each bit on its own. The word-wide comparison did not finish in
  // 15 minutes, while the thirteen single-bit cones prove in under a second.
  for (genvar j = 0; j < 13; j++) begin : g_bit
    always_comb begin
      equal : assert (product[j] == reference[j]);
    end
  end

endmodule
