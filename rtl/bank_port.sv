// ============================================================================
// bank_port.sv - pin registers of one working bank
// ============================================================================

module bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [25:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [25:0] wr_data
);

  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic [31:0] macro_rd_data;
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [25:0] wr_data_q;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  // Lane 0 sits in bits 12:0 and lane 1 in bits 28:16. The three bits above
  // each lane are written as 0 and never read.
  sram_2p_512x32 u_ram (
    .clk     (clk),
    .rd_en   (rd_en_q),
    .rd_addr (rd_addr_q),
    .rd_data (macro_rd_data),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data ({3'b000, wr_data_q[25:13], 3'b000, wr_data_q[12:0]})
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // Loaded every cycle with no enable, so that no gate sits between the macro
  // output and the flop. The macro holds its output between reads.
  always_ff @(posedge clk) begin
    rd_data <= {macro_rd_data[28:16], macro_rd_data[12:0]};
  end

endmodule
