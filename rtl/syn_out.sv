// ============================================================================
// syn_out.sv - syndrome stream output register
// ============================================================================

module syn_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic [51:0] beat_data,
  input  logic        beat_last,
  output logic        beat_take,
  output logic        syn_valid,
  input  logic        syn_ready,
  output logic [51:0] syn_data,
  output logic        syn_last,
  output logic        seq_done
);

  // The store holds an offered beat until it is taken, so one register
  // gives a beat per cycle.
  assign beat_take = beat_valid && (!syn_valid || syn_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syn_valid <= 1'b0;
      syn_data  <= '0;
      syn_last  <= 1'b0;
      seq_done  <= 1'b0;
    end else begin
      seq_done <= syn_valid && syn_ready && syn_last;
      if (beat_take) begin
        syn_valid <= 1'b1;
        syn_data  <= beat_data;
        syn_last  <= beat_last;
      end else if (syn_ready) begin
        syn_valid <= 1'b0;
      end
    end
  end

endmodule
