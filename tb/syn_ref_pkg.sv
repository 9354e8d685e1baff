// ============================================================================
// syn_ref_pkg.sv - direct power-sum reference for the testbench
// ============================================================================

package syn_ref_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int MULT_ORDER = 8191;
  localparam int CT_BEATS   = 512;
  localparam int KEY_BEATS  = 2048;
  localparam int SYN_COUNT  = 256;
  localparam int SYN_BEATS  = 64;

  // Modulus x^13 + x^4 + x^3 + x + 1 without its top term
  localparam logic [12:0] MODULUS_LOW = 13'h001B;

  // --------------------------------------------------------------------------
  // Field tables
  // --------------------------------------------------------------------------
  int unsigned exp_table [MULT_ORDER];
  int unsigned log_table [8192];

  function automatic logic [12:0] gf_mul_bitwise(logic [12:0] a, logic [12:0] b);
    logic [12:0] product;
    logic [12:0] shifted;
    product = '0;
    shifted = a;
    for (int k = 0; k < 13; k++) begin
      if (b[k]) begin
        product = product ^ shifted;
      end
      shifted = shifted[12] ? ((shifted << 1) ^ MODULUS_LOW) : (shifted << 1);
    end
    return product;
  endfunction

  // Every element but 0 and 1 generates the group, because 8191 is prime, so
  // powers of x fill the tables.
  function automatic int build_tables();
    logic [12:0] power;
    int          faults;
    power  = 13'd1;
    faults = 0;
    for (int e = 0; e < MULT_ORDER; e++) begin
      exp_table[e]     = power;
      log_table[power] = e;
      power            = gf_mul_bitwise(power, 13'd2);
    end
    if (power != 13'd1) begin
      faults++;
    end
    for (int k = 1; k < 8192; k += 97) begin
      for (int m = 1; m < 8192; m += 89) begin
        if (gf_mul(k[12:0], m[12:0]) != gf_mul_bitwise(k[12:0], m[12:0])) begin
          faults++;
        end
      end
    end
    return faults;
  endfunction

  function automatic logic [12:0] gf_mul(logic [12:0] a, logic [12:0] b);
    int unsigned e;
    if (a == 0 || b == 0) begin
      return 13'd0;
    end
    e = log_table[a] + log_table[b];
    if (e >= MULT_ORDER) begin
      e = e - MULT_ORDER;
    end
    return exp_table[e][12:0];
  endfunction

  // --------------------------------------------------------------------------
  // Direct sums
  // --------------------------------------------------------------------------
  // s_j = sum over i of c_i w_i a(i)^j with a(i) = i. Element 0 adds its
  // weight to s_0 alone, since 0^0 = 1.
  function automatic void direct_sums(input  logic [15:0] ciphertext [CT_BEATS],
                                      input  logic [63:0] key [KEY_BEATS],
                                      output logic [12:0] syndromes [SYN_COUNT]);
    logic [12:0] weight;
    int unsigned exponent;
    int unsigned step;
    for (int j = 0; j < SYN_COUNT; j++) begin
      syndromes[j] = '0;
    end
    for (int i = 0; i < 8192; i++) begin
      weight = key[i / 4][16 * (i % 4) +: 13];
      if (!ciphertext[i / 16][i % 16] || weight == 0) begin
        continue;
      end
      if (i == 0) begin
        syndromes[0] = syndromes[0] ^ weight;
        continue;
      end
      exponent = log_table[weight];
      step     = log_table[i];
      for (int j = 0; j < SYN_COUNT; j++) begin
        syndromes[j] = syndromes[j] ^ exp_table[exponent][12:0];
        exponent     = exponent + step;
        if (exponent >= MULT_ORDER) begin
          exponent = exponent - MULT_ORDER;
        end
      end
    end
  endfunction

  // Beat k carries s_4k in bits 12:0 up to s_4k+3 in bits 51:39
  function automatic logic [51:0] stream_beat(input logic [12:0] syndromes [SYN_COUNT], input int k);
    return {syndromes[4*k+3], syndromes[4*k+2], syndromes[4*k+1], syndromes[4*k]};
  endfunction

endpackage
