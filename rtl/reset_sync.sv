// ============================================================================
// reset_sync.sv - asynchronous assert, synchronous release of a reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // Scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : sync_q2;

endmodule
