// ============================================================================
// scan_shift_tb.sv - shift-mode harness for a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 8
);

  localparam realtime PERIOD = 40ns;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut #(.CHAINS(CHAINS)) u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each line of the stimulus holds one bit per chain, chain 0 rightmost. The
  // outputs are read and the next inputs applied 5 ns after the falling edge,
  // well away from the rising edge that shifts the chains.
  string             stimulus_name;
  string             response_name;
  int                stimulus_file;
  int                response_file;
  int                cycles;
  logic [CHAINS-1:0] bits;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $fatal(1, "SCAN FAIL: +stimulus= and +response= are required");
    end
    stimulus_file = $fopen(stimulus_name, "r");
    response_file = $fopen(response_name, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $fatal(1, "SCAN FAIL: cannot open %s or %s", stimulus_name, response_name);
    end

    cycles = 0;
    #(PERIOD + 5ns);
    while ($fscanf(stimulus_file, "%b\n", bits) == 1) begin
      $fdisplay(response_file, "%b", scan_out);
      scan_in = bits;
      cycles++;
      #(PERIOD);
    end
    $fdisplay(response_file, "%b", scan_out);

    $fclose(stimulus_file);
    $fclose(response_file);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
