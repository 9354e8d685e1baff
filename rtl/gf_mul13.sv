// ============================================================================
// gf_mul13.sv - combinational GF(2^13) multiplier
// ============================================================================

module gf_mul13
  import marcy_pkg::*;
(
  input  gf_t a,
  input  gf_t b,
  output gf_t product
);

  localparam int WIDE_BITS = 2 * GF_BITS - 1;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------
  logic [GF_BITS-1:0] partial [GF_BITS];

  for (genvar k = 0; k < GF_BITS; k++) begin : g_partial
    assign partial[k] = a & {GF_BITS{b[k]}};
  end

  // --------------------------------------------------------------------------
  // Carry-free product
  // --------------------------------------------------------------------------
  logic [WIDE_BITS-1:0] wide;

  for (genvar j = 0; j < WIDE_BITS; j++) begin : g_wide
    logic [GF_BITS-1:0] column;
    for (genvar k = 0; k < GF_BITS; k++) begin : g_column
      if (j - k >= 0 && j - k < GF_BITS) begin : g_term
        assign column[k] = partial[k][j-k];
      end else begin : g_none
        assign column[k] = 1'b0;
      end
    end
    assign wide[j] = ^column;
  end

  // --------------------------------------------------------------------------
  // Reduction by the field polynomial
  // --------------------------------------------------------------------------
  // Output bit j is the XOR of wide[j] and of every high bit m whose
  // residue x^m mod p(x) has bit j set.
  for (genvar j = 0; j < GF_BITS; j++) begin : g_reduce
    logic [WIDE_BITS-1:0] taps;
    for (genvar m = 0; m < WIDE_BITS; m++) begin : g_tap
      if (m < GF_BITS) begin : g_low
        assign taps[m] = (m == j) ? wide[m] : 1'b0;
      end else begin : g_high
        localparam gf_t RESIDUE = gf_pow(gf_t'(2), m);
        assign taps[m] = RESIDUE[j] ? wide[m] : 1'b0;
      end
    end
    assign product[j] = ^taps;
  end

endmodule
