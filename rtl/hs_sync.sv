// ============================================================================
// hs_sync.sv - four-phase handshake for a multi-bit value
// ============================================================================

module hs_sync #(
  parameter int WIDTH         = 8,
  parameter int SETTLE_CYCLES = 2
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_load,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_valid
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic                   req_q;
  logic                   ack_q;
  logic                   ack_sync;
  logic                   req_sync;
  logic [WIDTH-1:0]       hold_q;
  logic [SETTLE_BITS-1:0] settle_q;
  logic                   settled;
  logic                   capture;

  // --------------------------------------------------------------------------
  // Source side
  // --------------------------------------------------------------------------

  // Both synchronizers reset to 1, so that each side leaves reset as if the
  // other had just answered and waits for a low level before it goes on.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // A source reset can cut a request that the destination has already
  // sampled. The hold register keeps its value through reset, and the first
  // launch waits SETTLE_CYCLES so that such a late capture still sees it.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      settle_q <= '0;
    end else if (!settled) begin
      settle_q <= settle_q + 1'b1;
    end
  end

  assign settled  = (settle_q == SETTLE_BITS'(SETTLE_CYCLES));
  assign src_load = settled & ~req_q & ~ack_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_q <= 1'b0;
    end else if (src_load) begin
      req_q <= 1'b1;
    end else if (ack_sync) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_load) begin
      hold_q <= src_data;
    end
  end

  // --------------------------------------------------------------------------
  // Destination side
  // --------------------------------------------------------------------------
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  assign capture = req_sync & ~ack_q;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      ack_q     <= 1'b1;
      dst_valid <= 1'b0;
      dst_data  <= '0;
    end else begin
      ack_q     <= req_sync;
      dst_valid <= capture;
      if (capture) begin
        dst_data <= hold_q;
      end
    end
  end

endmodule
