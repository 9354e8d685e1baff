// ============================================================================
// hs_sync_proof.sv - formal harnesses of the four-phase handshake
// ============================================================================

// The harnesses run on the global formal clock, with one step for each
// point in time at which a clock or a reset may change. Both clocks are free
// inputs, so any ratio and phase is covered unless a task bounds the ratio.

// ----------------------------------------------------------------------------
// Reset rules of one domain
// ----------------------------------------------------------------------------
// The reset is asserted in the first step and may be asserted again at any
// step. It is released only after MIN_EDGES rising edges of its own clock
// in reset. A release in a step without a clock edge stands for the output
// of the reset synchronizer, which changes just after an edge. A release in
// the same step as an edge keeps the registers in reset over that edge.
module hs_sync_reset_rule #(
  parameter int MIN_EDGES   = 4,
  parameter bit RESET_AGAIN = 1'b1
) (
  input logic formal_clock,
  input logic clk,
  input logic rst_n
);

  logic       started = 1'b0;
  logic       clk_q;
  logic       rst_n_q;
  logic [2:0] edges_q;
  logic       clk_rose;

  assign clk_rose = started & clk & ~clk_q;

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;
    clk_q   <= clk;
    rst_n_q <= rst_n;
    if (rst_n) begin
      edges_q <= '0;
    end else if (clk_rose && edges_q != 3'd7) begin
      edges_q <= edges_q + 3'd1;
    end
  end

  always_comb begin
    if (!started) begin
      first_reset : assume (!rst_n);
    end
    if (started && rst_n && !rst_n_q) begin
      reset_length : assume (edges_q >= 3'(MIN_EDGES));
    end
    if (started && !RESET_AGAIN && rst_n_q) begin
      single_reset : assume (rst_n);
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Data stability and word transfer
// ----------------------------------------------------------------------------
module hs_sync_transfer_proof #(
  parameter int WIDTH        = 6,
  parameter int MIN_EDGES    = 4,
  parameter bit SOURCE_RESET = 1'b1,
  parameter bit DEST_RESET   = 1'b1,
  parameter bit COUNT_WORDS  = 1'b1,
  parameter int DST_PER_SRC  = 0,
  parameter int SRC_PER_DST  = 0
) (
  input logic              formal_clock,
  input logic              src_clk,
  input logic              src_rst_n,
  input logic [WIDTH-1:0]  src_data,
  input logic              dst_clk,
  input logic              dst_rst_n
);

  logic             src_load;
  logic [WIDTH-1:0] dst_data;
  logic             dst_valid;

  hs_sync #(
    .WIDTH (WIDTH)
  ) u_dut (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_data  (src_data),
    .src_load  (src_load),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_data  (dst_data),
    .dst_valid (dst_valid)
  );

  // Previous step
  logic             started = 1'b0;
  logic             src_clk_q;
  logic             dst_clk_q;
  logic             src_load_q;
  logic [WIDTH-1:0] src_data_q;
  logic             capture_q;
  logic             pending_q;
  logic             dst_valid_q;
  logic [WIDTH-1:0] dst_data_q;

  // Events of this step
  logic src_rose;
  logic dst_rose;
  logic write;
  logic pending;
  logic capture_edge;
  logic take;

  assign src_rose = started & src_clk & ~src_clk_q;
  assign dst_rose = started & dst_clk & ~dst_clk_q;

  // The hold register has no reset, so it is written at every source edge
  // that follows a high src_load, in reset or not.
  assign write = src_rose & src_load_q;

  // The destination can still capture the word in the hold register without
  // a new request while the request synchronizer holds a high level that
  // the acknowledge has not yet followed.
  assign pending = (u_dut.req_sync & ~u_dut.ack_q) |
                   (u_dut.u_req_sync.sync_q1 & ~u_dut.req_sync);

  assign capture_edge = dst_rose & dst_rst_n & capture_q;
  assign take         = dst_rose & dst_rst_n & dst_valid_q;

  always_ff @(posedge formal_clock) begin
    started     <= 1'b1;
    src_clk_q   <= src_clk;
    dst_clk_q   <= dst_clk;
    src_load_q  <= src_load;
    src_data_q  <= src_data;
    capture_q   <= u_dut.capture;
    pending_q   <= pending;
    dst_valid_q <= dst_valid;
    dst_data_q  <= dst_data;
  end

  // --------------------------------------------------------------------------
  // Clock and reset rules
  // --------------------------------------------------------------------------
  hs_sync_reset_rule #(
    .MIN_EDGES   (MIN_EDGES),
    .RESET_AGAIN (SOURCE_RESET)
  ) u_src_rule (
    .formal_clock (formal_clock),
    .clk          (src_clk),
    .rst_n        (src_rst_n)
  );

  hs_sync_reset_rule #(
    .MIN_EDGES   (MIN_EDGES),
    .RESET_AGAIN (DEST_RESET)
  ) u_dst_rule (
    .formal_clock (formal_clock),
    .clk          (dst_clk),
    .rst_n        (dst_rst_n)
  );

  // Clock ratio, as the least number of edges of the faster clock between
  // two edges of the slower one (5 for core_clk against ring_clk). An edge
  // in the same step as an edge of the other clock counts towards the
  // interval that the other edge ends. A bound of 0 leaves the ratio free.
  logic [2:0] dst_edges_q     = 3'd0;
  logic [2:0] src_edges_q     = 3'd0;
  logic       src_edge_seen_q = 1'b0;
  logic       dst_edge_seen_q = 1'b0;
  logic [2:0] dst_edges;
  logic [2:0] src_edges;

  assign dst_edges = dst_edges_q + 3'(dst_rose);
  assign src_edges = src_edges_q + 3'(src_rose);

  always_ff @(posedge formal_clock) begin
    if (src_rose) begin
      dst_edges_q     <= '0;
      src_edge_seen_q <= 1'b1;
    end else if (dst_rose && dst_edges_q != 3'd7) begin
      dst_edges_q <= dst_edges_q + 3'd1;
    end
    if (dst_rose) begin
      src_edges_q     <= '0;
      dst_edge_seen_q <= 1'b1;
    end else if (src_rose && src_edges_q != 3'd7) begin
      src_edges_q <= src_edges_q + 3'd1;
    end
  end

  always_comb begin
    if (DST_PER_SRC > 0 && src_rose && src_edge_seen_q) begin
      slow_source : assume (dst_edges >= 3'(DST_PER_SRC));
    end
    if (SRC_PER_DST > 0 && dst_rose && dst_edge_seen_q) begin
      fast_source : assume (src_edges >= 3'(SRC_PER_DST));
    end
  end

  // --------------------------------------------------------------------------
  // Data stability
  // --------------------------------------------------------------------------
  // Writes to the hold register in the destination cycle that ends at this
  // step and in the one before it
  logic written_q        = 1'b0;
  logic written_before_q = 1'b0;

  always_ff @(posedge formal_clock) begin
    if (dst_rose) begin
      written_q        <= write;
      written_before_q <= written_q;
    end else if (write) begin
      written_q        <= 1'b1;
    end
  end

  always_comb begin
    if (write) begin
      load_not_pending : assert (!pending_q);
    end
    if (capture_edge) begin
      no_write_at_capture : assert (!write);
      capture_stable : assert (!written_q && !written_before_q);
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------
  // A late capture while the source is in reset, and a word delivered after
  // a destination reset cut one in flight
  logic dst_rst_n_q = 1'b0;
  logic dest_cut_q  = 1'b0;

  always_ff @(posedge formal_clock) begin
    dst_rst_n_q <= dst_rst_n;
    if (started && dst_rst_n_q && !dst_rst_n && u_dut.req_q) begin
      dest_cut_q <= 1'b1;
    end
  end

  always_comb begin
    delivered : cover (take);
  end

  if (SOURCE_RESET) begin : g_source_cover
    always_comb begin
      capture_in_source_reset : cover (capture_edge && !src_rst_n);
    end
  end

  if (DEST_RESET) begin : g_dest_cover
    always_comb begin
      delivered_after_dest_cut : cover (take && dest_cut_q);
    end
  end

  // --------------------------------------------------------------------------
  // Word transfer
  // --------------------------------------------------------------------------
  // A reset after the first may drop a word, so the count holds only
  // without one.
  if (COUNT_WORDS && !SOURCE_RESET && !DEST_RESET) begin : g_transfer
    // Words in flight and the last word launched
    logic [1:0]       outstanding_q = 2'd0;
    logic [WIDTH-1:0] word_q;

    always_ff @(posedge formal_clock) begin
      outstanding_q <= outstanding_q + 2'(write) - 2'(take);
      if (write) begin
        word_q <= src_data_q;
      end
    end

    always_comb begin
      if (write) begin
        no_lost_word : assert (outstanding_q == 2'd0);
      end
      if (take) begin
        no_doubled_word : assert (outstanding_q == 2'd1);
        same_word : assert (dst_data_q == word_q);
      end
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Mutant 0 against the original
// ----------------------------------------------------------------------------
module hs_sync_mutant_proof #(
  parameter int WIDTH     = 6,
  parameter int MIN_EDGES = 4
) (
  input logic              formal_clock,
  input logic              src_clk,
  input logic              src_rst_n,
  input logic [WIDTH-1:0]  src_data,
  input logic              dst_clk,
  input logic              dst_rst_n
);

  logic             original_load;
  logic [WIDTH-1:0] original_data;
  logic             original_valid;
  logic             mutant_load;
  logic [WIDTH-1:0] mutant_data;
  logic             mutant_valid;

  hs_sync #(
    .WIDTH (WIDTH)
  ) u_original (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_data  (src_data),
    .src_load  (original_load),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_data  (original_data),
    .dst_valid (original_valid)
  );

  hs_sync_mutant #(
    .WIDTH (WIDTH)
  ) u_mutant (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_data  (src_data),
    .src_load  (mutant_load),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_data  (mutant_data),
    .dst_valid (mutant_valid)
  );

  // Both copies start from any state of their own, hold registers included,
  // with both resets asserted in the first step.
  hs_sync_reset_rule #(
    .MIN_EDGES (MIN_EDGES)
  ) u_src_rule (
    .formal_clock (formal_clock),
    .clk          (src_clk),
    .rst_n        (src_rst_n)
  );

  hs_sync_reset_rule #(
    .MIN_EDGES (MIN_EDGES)
  ) u_dst_rule (
    .formal_clock (formal_clock),
    .clk          (dst_clk),
    .rst_n        (dst_rst_n)
  );

  // A word delivered after a second source reset
  logic src_rst_n_q    = 1'b0;
  logic source_again_q = 1'b0;

  always_ff @(posedge formal_clock) begin
    src_rst_n_q <= src_rst_n;
    if (src_rst_n_q && !src_rst_n) begin
      source_again_q <= 1'b1;
    end
  end

  always_comb begin
    delivered_after_source_reset : cover (original_valid && source_again_q);
  end

  always_comb begin
    same_load  : assert (mutant_load == original_load);
    same_valid : assert (mutant_valid == original_valid);
    same_data  : assert (mutant_data == original_data);
  end

endmodule
