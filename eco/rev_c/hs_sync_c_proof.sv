// ============================================================================
// hs_sync_c_proof.sv - status handshake proof through the top's wiring
// ============================================================================

// The harness drives the pins of the status path as the top wires it and
// checks u_status_sync inside. It runs on the global formal clock like the
// handshake harnesses, and takes its reset rule from them.

module hs_sync_c_proof
  import status_wiring_pkg::*;
#(
  parameter int MIN_EDGES   = 4,
  parameter int SRC_PER_DST = 5
) (
  input logic                    formal_clock,
  input logic                    core_clk,
  input logic                    core_rst_n,
  input logic                    ring_clk,
  input logic                    ring_rst_n,
  input logic [STATUS_WIDTH-1:0] status_word
);

  logic [STATUS_WIDTH-1:0] ring_status_word;
  logic                    ring_status_update;

  status_wiring u_wiring (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (1'b0),
    .src_data   (status_word),
    .dst_data   (ring_status_word),
    .dst_valid  (ring_status_update)
  );

  // Handshake nets
  logic src_clk;
  logic dst_clk;
  logic dst_rst_n;
  logic src_load;
  logic dst_valid;

  assign src_clk   = u_wiring.u_status_sync.src_clk;
  assign dst_clk   = u_wiring.u_status_sync.dst_clk;
  assign dst_rst_n = u_wiring.u_status_sync.dst_rst_n;
  assign src_load  = u_wiring.u_status_sync.src_load;
  assign dst_valid = u_wiring.u_status_sync.dst_valid;

  // Previous step
  logic started = 1'b0;
  logic src_clk_q;
  logic dst_clk_q;
  logic src_load_q;
  logic capture_q;
  logic pending_q;
  logic dst_valid_q;
  logic req_q_q;

  // Events of this step
  logic src_rose;
  logic dst_rose;
  logic write;
  logic pending;
  logic capture_edge;
  logic take;

  assign src_rose = started & src_clk & ~src_clk_q;
  assign dst_rose = started & dst_clk & ~dst_clk_q;
  assign write    = src_rose & src_load_q;

  assign pending = (u_wiring.u_status_sync.req_sync & ~u_wiring.u_status_sync.ack_q) |
                   (u_wiring.u_status_sync.u_req_sync.sync_q1 &
                    ~u_wiring.u_status_sync.req_sync);

  assign capture_edge = dst_rose & dst_rst_n & capture_q;
  assign take         = dst_rose & dst_rst_n & dst_valid_q;

  always_ff @(posedge formal_clock) begin
    started     <= 1'b1;
    src_clk_q   <= src_clk;
    dst_clk_q   <= dst_clk;
    src_load_q  <= src_load;
    capture_q   <= u_wiring.u_status_sync.capture;
    pending_q   <= pending;
    dst_valid_q <= dst_valid;
    req_q_q     <= u_wiring.u_status_sync.req_q;
  end

  // --------------------------------------------------------------------------
  // Clock and reset rules
  // --------------------------------------------------------------------------
  hs_sync_reset_rule #(
    .MIN_EDGES (MIN_EDGES)
  ) u_core_rule (
    .formal_clock (formal_clock),
    .clk          (core_clk),
    .rst_n        (core_rst_n)
  );

  hs_sync_reset_rule #(
    .MIN_EDGES (MIN_EDGES)
  ) u_ring_rule (
    .formal_clock (formal_clock),
    .clk          (ring_clk),
    .rst_n        (ring_rst_n)
  );

  // Source edges between destination edges
  logic [2:0] src_edges_q     = 3'd0;
  logic       dst_edge_seen_q = 1'b0;
  logic [2:0] src_edges;

  assign src_edges = src_edges_q + 3'(src_rose);

  always_ff @(posedge formal_clock) begin
    if (dst_rose) begin
      src_edges_q     <= '0;
      dst_edge_seen_q <= 1'b1;
    end else if (src_rose && src_edges_q != 3'd7) begin
      src_edges_q <= src_edges_q + 3'd1;
    end
  end

  always_comb begin
    if (SRC_PER_DST > 0 && dst_rose && dst_edge_seen_q) begin
      fast_source : assume (src_edges >= 3'(SRC_PER_DST));
    end
  end

  // --------------------------------------------------------------------------
  // Data stability
  // --------------------------------------------------------------------------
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
  // Core and ring resets that start while a request is in flight. The
  // request is taken from the step before, because a ring reset clears it
  // in its own step in revision C.
  logic core_rst_n_q = 1'b0;
  logic ring_rst_n_q = 1'b0;
  logic core_cut_q   = 1'b0;
  logic ring_cut_q   = 1'b0;

  always_ff @(posedge formal_clock) begin
    core_rst_n_q <= core_rst_n;
    ring_rst_n_q <= ring_rst_n;
    if (started && core_rst_n_q && !core_rst_n && req_q_q) begin
      core_cut_q <= 1'b1;
    end
    if (started && ring_rst_n_q && !ring_rst_n && req_q_q) begin
      ring_cut_q <= 1'b1;
    end
  end

  always_comb begin
    delivered : cover (take);
    capture_in_core_reset : cover (capture_edge && !core_rst_n);
    delivered_after_core_cut : cover (take && core_cut_q);
    delivered_after_ring_cut : cover (take && ring_cut_q);
  end

endmodule

// ----------------------------------------------------------------------------
// Mutant 91 against revision C
// ----------------------------------------------------------------------------
// status_wiring_mutant91 is the same wiring with sync_q1 of u_status_reset
// stuck at 1, so the core side leaves a ring reset one core_clk edge early.
module hs_sync_c_mutant91_proof
  import status_wiring_pkg::*;
#(
  parameter int MIN_EDGES   = 4,
  parameter int SRC_PER_DST = 5
) (
  input logic                    formal_clock,
  input logic                    core_clk,
  input logic                    core_rst_n,
  input logic                    ring_clk,
  input logic                    ring_rst_n,
  input logic [STATUS_WIDTH-1:0] status_word
);

  logic [STATUS_WIDTH-1:0] original_data;
  logic                    original_valid;
  logic [STATUS_WIDTH-1:0] mutant_data;
  logic                    mutant_valid;

  status_wiring u_original (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (1'b0),
    .src_data   (status_word),
    .dst_data   (original_data),
    .dst_valid  (original_valid)
  );

  status_wiring_mutant91 u_mutant (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (1'b0),
    .src_data   (status_word),
    .dst_data   (mutant_data),
    .dst_valid  (mutant_valid)
  );

  // Handshake nets
  logic src_clk;
  logic dst_clk;
  logic original_load;
  logic mutant_load;
  logic original_src_rst_n;
  logic mutant_src_rst_n;

  assign src_clk            = u_original.u_status_sync.src_clk;
  assign dst_clk            = u_original.u_status_sync.dst_clk;
  assign original_load      = u_original.u_status_sync.src_load;
  assign mutant_load        = u_mutant.u_status_sync.src_load;
  assign original_src_rst_n = u_original.u_status_sync.src_rst_n;
  assign mutant_src_rst_n   = u_mutant.u_status_sync.src_rst_n;

  // --------------------------------------------------------------------------
  // Clock and reset rules
  // --------------------------------------------------------------------------
  // Both copies start from any state of their own, hold registers included,
  // with both resets asserted in the first step.
  hs_sync_reset_rule #(
    .MIN_EDGES (MIN_EDGES)
  ) u_core_rule (
    .formal_clock (formal_clock),
    .clk          (core_clk),
    .rst_n        (core_rst_n)
  );

  hs_sync_reset_rule #(
    .MIN_EDGES (MIN_EDGES)
  ) u_ring_rule (
    .formal_clock (formal_clock),
    .clk          (ring_clk),
    .rst_n        (ring_rst_n)
  );

  // Source edges between destination edges
  logic       started         = 1'b0;
  logic       src_clk_q;
  logic       dst_clk_q;
  logic       src_rose;
  logic       dst_rose;
  logic [2:0] src_edges_q     = 3'd0;
  logic       dst_edge_seen_q = 1'b0;
  logic [2:0] src_edges;

  assign src_rose  = started & src_clk & ~src_clk_q;
  assign dst_rose  = started & dst_clk & ~dst_clk_q;
  assign src_edges = src_edges_q + 3'(src_rose);

  always_ff @(posedge formal_clock) begin
    started   <= 1'b1;
    src_clk_q <= src_clk;
    dst_clk_q <= dst_clk;
    if (dst_rose) begin
      src_edges_q     <= '0;
      dst_edge_seen_q <= 1'b1;
    end else if (src_rose && src_edges_q != 3'd7) begin
      src_edges_q <= src_edges_q + 3'd1;
    end
  end

  always_comb begin
    if (SRC_PER_DST > 0 && dst_rose && dst_edge_seen_q) begin
      fast_source : assume (src_edges >= 3'(SRC_PER_DST));
    end
  end

  // --------------------------------------------------------------------------
  // Equivalence
  // --------------------------------------------------------------------------
  always_comb begin
    same_load  : assert (mutant_load == original_load);
    same_valid : assert (mutant_valid == original_valid);
    same_data  : assert (mutant_data == original_data);
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------
  // The early release and a word delivered, both after a second ring reset
  logic ring_rst_n_q = 1'b0;
  logic ring_again_q = 1'b0;

  always_ff @(posedge formal_clock) begin
    ring_rst_n_q <= ring_rst_n;
    if (ring_rst_n_q && !ring_rst_n) begin
      ring_again_q <= 1'b1;
    end
  end

  always_comb begin
    early_release : cover (ring_again_q && mutant_src_rst_n && !original_src_rst_n);
    delivered_after_ring_reset : cover (ring_again_q && original_valid);
  end

endmodule
