// ============================================================================
// bfly_layer.sv - eight butterflies of one layer slot
// ============================================================================

module bfly_layer
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3,
  parameter int SLOT            = 0
) (
  input  logic [2:0]     pass,
  input  group_t         group,
  input  gf_t [LANES-1:0] lanes_in,
  output gf_t [LANES-1:0] lanes_out
);

  logic [3:0] pair_select;
  gf_t [7:0]  twiddle;

  twiddle_gen #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS),
    .SLOT            (SLOT)
  ) u_twiddle_gen (
    .pass        (pass),
    .group       (group),
    .pair_select (pair_select),
    .twiddle     (twiddle)
  );

  // --------------------------------------------------------------------------
  // Pairing by lane bit
  // --------------------------------------------------------------------------
  // Butterfly k takes the lanes that differ only in the selected lane bit c,
  // with the other three lane bits equal to k. Lane bits that no pass of this
  // slot uses leave constant-zero selects and are removed by synthesis.
  function automatic logic [3:0] pair_lane(input int k, input int c, input logic upper);
    int high;
    int low;
    high = (k >> c) << (c + 1);
    low  = k & ((1 << c) - 1);
    return 4'(high | low | (int'(upper) << c));
  endfunction

  gf_t [7:0] x;
  gf_t [7:0] y;
  gf_t [7:0] x_out;
  gf_t [7:0] y_out;

  always_comb begin
    x = '0;
    y = '0;
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (pair_select[c]) begin
          x[k] = x[k] | lanes_in[pair_lane(k, c, 1'b0)];
          y[k] = y[k] | lanes_in[pair_lane(k, c, 1'b1)];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Butterflies
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < 8; k++) begin : g_unit
    bfly_unit u_unit (
      .x       (x[k]),
      .y       (y[k]),
      .twiddle (twiddle[k]),
      .x_out   (x_out[k]),
      .y_out   (y_out[k])
    );
  end

  // --------------------------------------------------------------------------
  // Lane return
  // --------------------------------------------------------------------------
  // A pass with no layer in this slot selects no lane bit and passes through.
  always_comb begin
    lanes_out = (pair_select == 4'd0) ? lanes_in : '0;
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (pair_select[c]) begin
          lanes_out[pair_lane(k, c, 1'b0)] = lanes_out[pair_lane(k, c, 1'b0)] | x_out[k];
          lanes_out[pair_lane(k, c, 1'b1)] = lanes_out[pair_lane(k, c, 1'b1)] | y_out[k];
        end
      end
    end
  end

endmodule
