// ============================================================================
// bfly_unit.sv - one transposed butterfly
// ============================================================================

module bfly_unit
  import marcy_pkg::*;
(
  input  gf_t x,
  input  gf_t y,
  input  gf_t twiddle,
  output gf_t x_out,
  output gf_t y_out
);

  gf_t sum;
  gf_t scaled;

  assign sum = x ^ y;

  gf_mul13 u_mul (
    .a       (sum),
    .b       (twiddle),
    .product (scaled)
  );

  assign x_out = sum;
  assign y_out = y ^ scaled;

endmodule
