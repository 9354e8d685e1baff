// ============================================================================
// ring_node.sv - register ring node with two-cycle forwarding
// ============================================================================

module ring_node #(
  parameter logic [3:0] RING_NODE_ID = 4'h5
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ring_i_valid,
  input  logic [7:0] ring_i_data,
  output logic       ring_o_valid,
  output logic [7:0] ring_o_data,

  output logic       reg_write,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  localparam logic [1:0] BYTE_HEADER  = 2'd0;
  localparam logic [1:0] BYTE_ADDRESS = 2'd1;
  localparam logic [1:0] BYTE_DATA    = 2'd2;
  localparam logic [1:0] BYTE_BEYOND  = 2'd3;

  logic       live_q;
  logic       byte_valid;
  logic [1:0] position_q;
  logic       hit_q;
  logic       write_q;
  logic       data_byte;
  logic       replace;
  logic       stage_valid_q;
  logic [7:0] stage_data_q;
  logic       stage_replace_q;

  // --------------------------------------------------------------------------
  // Start-up drop
  // --------------------------------------------------------------------------

  // Bytes are taken from the second cycle after the reset synchronizer
  // releases, which is the fourth ring cycle after ring_rst_n rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 1'b0;
    end else begin
      live_q <= 1'b1;
    end
  end

  assign byte_valid = ring_i_valid & live_q;

  // --------------------------------------------------------------------------
  // Frame parser
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= BYTE_HEADER;
      hit_q      <= 1'b0;
      write_q    <= 1'b0;
      reg_addr   <= 8'h00;
    end else if (!byte_valid) begin
      position_q <= BYTE_HEADER;
    end else begin
      if (position_q != BYTE_BEYOND) begin
        position_q <= position_q + 2'd1;
      end
      if (position_q == BYTE_HEADER) begin
        hit_q   <= (ring_i_data[7:4] == RING_NODE_ID) && (ring_i_data[2:0] == 3'b000);
        write_q <= ring_i_data[3];
      end
      if (position_q == BYTE_ADDRESS && hit_q) begin
        reg_addr <= ring_i_data;
      end
    end
  end

  // The write is decoded straight from the port so that CTRL changes at the
  // end of the data byte's own cycle.
  assign data_byte = byte_valid && position_q == BYTE_DATA && hit_q;
  assign reg_write = data_byte & write_q;
  assign reg_wdata = ring_i_data;
  assign replace   = data_byte & ~write_q;

  // --------------------------------------------------------------------------
  // Forwarding stages
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q   <= 1'b0;
      stage_data_q    <= 8'h00;
      stage_replace_q <= 1'b0;
      ring_o_valid    <= 1'b0;
      ring_o_data     <= 8'h00;
    end else begin
      stage_valid_q   <= byte_valid;
      stage_data_q    <= ring_i_data;
      stage_replace_q <= replace;
      ring_o_valid    <= stage_valid_q;
      ring_o_data     <= stage_replace_q ? reg_rdata : stage_data_q;
    end
  end

endmodule
