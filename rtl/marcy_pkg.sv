// ============================================================================
// marcy_pkg.sv - widths, field arithmetic and transform constants
// ============================================================================

package marcy_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int GF_BITS      = 13;
  localparam int INDEX_BITS   = 13;
  localparam int ELEMENTS     = 8192;
  localparam int GROUP_BITS   = 9;
  localparam int GROUPS       = 512;
  localparam int LANES        = 16;
  localparam int BANKS        = 8;
  localparam int ARRAY_LAYERS = 8;
  localparam int SYNDROMES    = 256;
  localparam int SYN_BEATS    = 64;

  typedef logic [GF_BITS-1:0]    gf_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [GROUP_BITS-1:0] group_t;

  // Field polynomial x^13 + x^4 + x^3 + x + 1, without the x^13 term
  localparam logic [GF_BITS-1:0] GF_POLY = 13'h001B;

  // --------------------------------------------------------------------------
  // Field arithmetic
  // --------------------------------------------------------------------------
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    logic [2*GF_BITS-2:0] product;
    product = '0;
    for (int k = 0; k < GF_BITS; k++) begin
      if (b[k]) begin
        product = product ^ ({{(GF_BITS-1){1'b0}}, a} << k);
      end
    end
    for (int k = 2*GF_BITS-2; k >= GF_BITS; k--) begin
      if (product[k]) begin
        product = product ^ ({{(GF_BITS-2){1'b0}}, 1'b1, GF_POLY} << (k - GF_BITS));
      end
    end
    return product[GF_BITS-1:0];
  endfunction

  function automatic gf_t gf_pow(input gf_t a, input int exponent);
    gf_t result;
    gf_t base;
    int  e;
    result = 13'd1;
    base   = a;
    e      = exponent;
    while (e > 0) begin
      if (e % 2 == 1) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
      e    = e / 2;
    end
    return result;
  endfunction

  function automatic gf_t gf_inv(input gf_t a);
    return gf_pow(a, ELEMENTS - 2);
  endfunction

  // --------------------------------------------------------------------------
  // Pass structure
  // --------------------------------------------------------------------------
  function automatic int pass_count(input int layers_per_pass);
    return (ARRAY_LAYERS + layers_per_pass - 1) / layers_per_pass;
  endfunction

  function automatic int pass_first_layer(input int layers_per_pass, input int pass);
    return layers_per_pass * pass;
  endfunction

  function automatic int pass_layer_count(input int layers_per_pass, input int pass);
    int remaining;
    remaining = ARRAY_LAYERS - layers_per_pass * pass;
    return (remaining < layers_per_pass) ? remaining : layers_per_pass;
  endfunction

  // Lowest of the three consecutive index bits that vary inside a group
  function automatic int group_low_bit(input int layers_per_pass, input int pass);
    int first;
    first = layers_per_pass * pass;
    return (first < 1) ? 1 : first;
  endfunction

  // Element index of a lane of a group. Lane bit 0 is index bit 0 and lane
  // bits 3:1 are index bits t+2:t; the group number fills the other bits
  // from the lowest upward.
  function automatic index_t group_element(input int low_bit, input group_t group, input logic [3:0] lane);
    index_t index;
    int     g;
    g        = 0;
    index    = '0;
    index[0] = lane[0];
    for (int b = 1; b < INDEX_BITS; b++) begin
      if (b >= low_bit && b < low_bit + 3) begin
        index[b] = lane[b - low_bit + 1];
      end else begin
        index[b] = group[g];
        g        = g + 1;
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Bank map
  // --------------------------------------------------------------------------
  function automatic logic [2:0] bank_of(input index_t index);
    return index[3:1] ^ index[6:4] ^ index[9:7] ^ index[12:10];
  endfunction

  function automatic logic [8:0] address_of(input index_t index);
    return index[12:4];
  endfunction

  // --------------------------------------------------------------------------
  // Transform constants from the field basis (x^12, x^11, ..., x, 1)
  // --------------------------------------------------------------------------
  typedef gf_t basis_t [INDEX_BITS];

  // Basis of recursion depth d: B(0) is the field basis, B(d+1)[k] = g^2 + g
  // with g = B(d)[k] / B(d)[last].
  function automatic basis_t depth_basis(input int depth);
    basis_t basis;
    gf_t    scale;
    gf_t    gamma;
    for (int k = 0; k < INDEX_BITS; k++) begin
      basis[k] = gf_t'(1) << (INDEX_BITS - 1 - k);
    end
    for (int d = 0; d < depth; d++) begin
      scale = gf_inv(basis[INDEX_BITS - 1 - d]);
      for (int k = 0; k < INDEX_BITS - 1 - d; k++) begin
        gamma    = gf_mul(basis[k], scale);
        basis[k] = gf_mul(gamma, gamma) ^ gamma;
      end
      for (int k = INDEX_BITS - 1 - d; k < INDEX_BITS; k++) begin
        basis[k] = '0;
      end
    end
    return basis;
  endfunction

  // Twist scalar of depth d
  function automatic gf_t twist_scalar(input int depth);
    basis_t basis;
    basis = depth_basis(depth);
    return basis[INDEX_BITS - 1 - depth];
  endfunction

  // Twiddle constant K[d][b] of layer d for index bit b (d < b < 13)
  function automatic gf_t twiddle_constant(input int layer, input int bit_index);
    basis_t basis;
    basis = depth_basis(layer);
    return gf_mul(basis[INDEX_BITS - 1 - bit_index], gf_inv(basis[INDEX_BITS - 1 - layer]));
  endfunction

endpackage
