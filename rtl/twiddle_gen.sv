// ============================================================================
// twiddle_gen.sv - twiddles and lane pairing of one layer slot
// ============================================================================

module twiddle_gen
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3,
  parameter int SLOT            = 0
) (
  input  logic [2:0]     pass,
  input  group_t         group,
  output logic [3:0]     pair_select,
  output gf_t [7:0]      twiddle
);

  localparam int PASSES = 8;

  typedef logic [PASSES-1:0][GF_BITS-1:0][GROUP_BITS-1:0] mask_table_t;
  typedef logic [PASSES-1:0][7:0][GF_BITS-1:0]            lane_table_t;
  typedef logic [PASSES-1:0][3:0]                         pair_table_t;

  // --------------------------------------------------------------------------
  // Elaboration-time tables
  // --------------------------------------------------------------------------
  // Layer of this slot in a pass, or -1 where the pass has no such layer
  function automatic int slot_layer(input int pass_index);
    if (pass_index >= pass_count(LAYERS_PER_PASS)) begin
      return -1;
    end
    if (SLOT >= pass_layer_count(LAYERS_PER_PASS, pass_index)) begin
      return -1;
    end
    return pass_first_layer(LAYERS_PER_PASS, pass_index) + SLOT;
  endfunction

  function automatic int lane_bit_of(input int low_bit, input int layer);
    return (layer == 0) ? 0 : layer - low_bit + 1;
  endfunction

  // Lane of the lower element of butterfly k when the layer acts on lane bit c
  function automatic logic [3:0] lower_lane(input int k, input int c);
    int high;
    int low;
    high = (k >> c) << (c + 1);
    low  = k & ((1 << c) - 1);
    return 4'(high | low);
  endfunction

  // Twiddle of a layer for an element index, from the deeper index bits
  function automatic gf_t index_twiddle(input int layer, input index_t index);
    gf_t sum;
    sum = '0;
    for (int b = layer + 1; b < INDEX_BITS; b++) begin
      if (index[b]) begin
        sum = sum ^ twiddle_constant(layer, b);
      end
    end
    return sum;
  endfunction

  function automatic mask_table_t mask_table();
    mask_table_t table_out;
    gf_t         term;
    int          layer;
    int          low_bit;
    table_out = '0;
    for (int p = 0; p < PASSES; p++) begin
      layer   = slot_layer(p);
      low_bit = group_low_bit(LAYERS_PER_PASS, p);
      if (layer >= 0) begin
        for (int k = 0; k < GROUP_BITS; k++) begin
          term = index_twiddle(layer, group_element(low_bit, group_t'(1) << k, 4'd0));
          for (int j = 0; j < GF_BITS; j++) begin
            table_out[p][j][k] = term[j];
          end
        end
      end
    end
    return table_out;
  endfunction

  function automatic lane_table_t lane_table();
    lane_table_t table_out;
    int          layer;
    int          low_bit;
    table_out = '0;
    for (int p = 0; p < PASSES; p++) begin
      layer   = slot_layer(p);
      low_bit = group_low_bit(LAYERS_PER_PASS, p);
      if (layer >= 0) begin
        for (int k = 0; k < 8; k++) begin
          table_out[p][k] = index_twiddle(layer, group_element(low_bit, '0, lower_lane(k, lane_bit_of(low_bit, layer))));
        end
      end
    end
    return table_out;
  endfunction

  function automatic pair_table_t pair_table();
    pair_table_t table_out;
    int          layer;
    table_out = '0;
    for (int p = 0; p < PASSES; p++) begin
      layer = slot_layer(p);
      if (layer >= 0) begin
        table_out[p][lane_bit_of(group_low_bit(LAYERS_PER_PASS, p), layer)] = 1'b1;
      end
    end
    return table_out;
  endfunction

  localparam mask_table_t GROUP_MASK = mask_table();
  localparam lane_table_t LANE_TERM  = lane_table();
  localparam pair_table_t PAIR_BIT   = pair_table();

  // --------------------------------------------------------------------------
  // Pass decode
  // --------------------------------------------------------------------------
  logic [PASSES-1:0] pass_hit;

  always_comb begin
    pass_hit       = '0;
    pass_hit[pass] = 1'b1;
  end

  logic [GF_BITS-1:0][GROUP_BITS-1:0] mask_now;
  gf_t [7:0]                          lane_now;

  always_comb begin
    mask_now    = '0;
    lane_now    = '0;
    pair_select = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (pass_hit[p]) begin
        mask_now    = mask_now | GROUP_MASK[p];
        lane_now    = lane_now | LANE_TERM[p];
        pair_select = pair_select | PAIR_BIT[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group term and lane constant
  // --------------------------------------------------------------------------
  gf_t group_term;

  for (genvar j = 0; j < GF_BITS; j++) begin : g_group_term
    assign group_term[j] = ^(group & mask_now[j]);
  end

  for (genvar k = 0; k < 8; k++) begin : g_twiddle
    assign twiddle[k] = group_term ^ lane_now[k];
  end

endmodule
