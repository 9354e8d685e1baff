// ============================================================================
// clock_gates.v - clock gate cells that Liberty leaves without function
// ============================================================================

module sg13g2_lgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
