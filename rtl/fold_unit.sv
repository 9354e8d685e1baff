// ============================================================================
// fold_unit.sv - coset sums, result store and radix conversion
// ============================================================================

module fold_unit
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_first,
  input  logic         acc_last,
  input  logic [8:0]   acc_group,
  input  logic [207:0] acc_data,
  output logic         store_free,
  output logic         syn_valid,
  input  logic         syn_ready,
  output logic [51:0]  syn_data,
  output logic         syn_last,
  output logic         seq_done
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int LAST_LOW_BIT = group_low_bit(LAYERS_PER_PASS, pass_count(LAYERS_PER_PASS) - 1);
  localparam int SLOTS        = 8;
  localparam int WIDTH        = SLOTS * GF_BITS;
  localparam int TWIST_LEVEL  = 6;

  // Factor step of each depth. At depth 1 the two banks hold the odd and
  // even exponents, so the step is sigma^2.
  function automatic logic [8*GF_BITS-1:0] step_factors();
    logic [8*GF_BITS-1:0] factors;
    for (int d = 0; d < 8; d++) begin
      if (d == 1) begin
        factors[GF_BITS*d +: GF_BITS] = gf_mul(twist_scalar(1), twist_scalar(1));
      end else begin
        factors[GF_BITS*d +: GF_BITS] = twist_scalar(d);
      end
    end
    return factors;
  endfunction

  localparam logic [8*GF_BITS-1:0] STEP_FACTORS = step_factors();
  localparam gf_t                  SIGMA_1      = twist_scalar(1);
  localparam gf_t                  SIGMA_7      = twist_scalar(7);

  typedef enum logic [1:0] {
    MODE_COLLECT,
    MODE_RADIX,
    MODE_OUTPUT
  } mode_t;

  mode_t mode;

  // --------------------------------------------------------------------------
  // Coset sums of one group
  // --------------------------------------------------------------------------
  // Every lane of the last pass adds into slot {i[7], i[6], i[0]} of row
  // i[5:1]. The row comes from the group alone, because the last pass varies
  // index bits 6 or 7 and up, and the groups arrive in row order.
  function automatic logic [2:0] lane_slot(input logic [3:0] lane, input group_t group);
    index_t index;
    index = group_element(LAST_LOW_BIT, group, lane);
    return {index[7], index[6], index[0]};
  endfunction

  logic [WIDTH-1:0] acc_sums;
  logic [SLOTS-1:0] acc_touched;
  logic [SLOTS-1:0] acc_clear;
  logic             acc_bank;

  always_comb begin
    acc_sums    = '0;
    acc_touched = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (lane_slot(4'(l), acc_group) == 3'(s)) begin
          acc_sums[GF_BITS*s +: GF_BITS] = acc_sums[GF_BITS*s +: GF_BITS] ^ acc_data[GF_BITS*l +: GF_BITS];
          acc_touched[s]                 = 1'b1;
        end
      end
    end
  end

  // An entry is written, not added to, in the first group that reaches it
  always_comb begin
    index_t index;
    index     = group_element(LAST_LOW_BIT, acc_group, 4'd0);
    acc_bank  = index[1];
    acc_clear = (index[12:8] == 5'd0) ? acc_touched : '0;
  end

  // --------------------------------------------------------------------------
  // Radix sequence
  // --------------------------------------------------------------------------
  // Every step is one rotation of both banks, row n at the head. Level e
  // holds the XOR steps on index bits e and e+1, and TWIST_LEVEL the twist
  // sweeps q.
  logic [2:0] pos_depth;
  logic [2:0] pos_level;
  logic [1:0] pos_sweep;
  logic [3:0] pos_row;

  logic [2:0] next_depth;
  logic [2:0] next_level;
  logic [1:0] next_sweep;
  logic [3:0] next_row;
  logic       radix_end;
  logic       twist_start;
  logic       twist_step;

  always_comb begin
    next_depth = pos_depth;
    next_level = pos_level;
    next_sweep = pos_sweep;
    radix_end  = 1'b0;
    if (pos_row == 4'd15) begin
      if (pos_level == 3'(TWIST_LEVEL)) begin
        next_sweep = pos_sweep + 2'd1;
        if (pos_sweep == 2'd3) begin
          next_depth = pos_depth - 3'd1;
          next_level = pos_depth - 3'd1;
        end
      end else if (pos_level == 3'd5 && pos_depth == 3'd0) begin
        radix_end = 1'b1;
      end else begin
        next_level = pos_level + 3'd1;
        next_sweep = 2'd0;
      end
    end

    // Depth 7 twists the entries with index bit 7 set, sweeps 2 and 3
    if (mode == MODE_COLLECT) begin
      next_depth = 3'd7;
      next_level = 3'(TWIST_LEVEL);
      next_sweep = 2'd2;
    end
  end

  // The twist exponent p >> d rises by one every 2^(d-2) rows and carries on
  // across sweeps
  always_comb begin
    twist_start = (mode == MODE_COLLECT || pos_row == 4'd15)
               && (next_level == 3'(TWIST_LEVEL))
               && (next_sweep == ((next_depth == 3'd7) ? 2'd2 : 2'd0));
    case (pos_depth)
      3'd1:    twist_step = 1'b1;
      3'd2:    twist_step = 1'b1;
      3'd3:    twist_step = pos_row[0];
      3'd4:    twist_step = (pos_row[1:0] == 2'b11);
      3'd5:    twist_step = (pos_row[2:0] == 3'b111);
      3'd6:    twist_step = (pos_row == 4'b1111);
      default: twist_step = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence registers
  // --------------------------------------------------------------------------
  logic [6:0] beat;
  logic       beat_take;
  logic       radix_begin;
  logic       last_accept;
  gf_t        factor;

  assign radix_begin = (mode == MODE_COLLECT) && acc_valid && acc_last;
  assign last_accept = syn_valid && syn_ready && syn_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= MODE_COLLECT;
      store_free <= 1'b1;
      pos_depth  <= 3'd7;
      pos_level  <= 3'(TWIST_LEVEL);
      pos_sweep  <= 2'd2;
      pos_row    <= 4'd0;
      beat       <= 7'd0;
    end else begin
      case (mode)
        MODE_COLLECT: begin
          if (acc_valid && acc_first) begin
            store_free <= 1'b0;
          end
          if (radix_begin) begin
            mode <= MODE_RADIX;
          end
        end
        MODE_RADIX: begin
          if (radix_end) begin
            mode <= MODE_OUTPUT;
          end
        end
        default: begin
          if (last_accept) begin
            mode       <= MODE_COLLECT;
            store_free <= 1'b1;
            beat       <= 7'd0;
          end
        end
      endcase

      if (mode == MODE_RADIX || radix_begin) begin
        pos_depth <= next_depth;
        pos_level <= next_level;
        pos_sweep <= next_sweep;
        pos_row   <= next_row;
      end

      if (beat_take) begin
        beat <= beat + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Twist factor
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (mode == MODE_RADIX || radix_begin) begin
      if (twist_start) begin
        factor <= (next_depth == 3'd7) ? SIGMA_7 : gf_t'(1);
      end else if (mode == MODE_RADIX && pos_level == 3'(TWIST_LEVEL) && twist_step) begin
        factor <= gf_mul(factor, STEP_FACTORS[GF_BITS*pos_depth +: GF_BITS]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank controls
  // --------------------------------------------------------------------------
  // The step controls are decoded from the next position and registered,
  // so that their wide fanout starts at a flip-flop.
  logic       next_low_pair;
  logic       next_bank_pair;
  logic       next_tap;
  logic       next_half;
  logic [1:0] next_tap_select;
  logic       next_row_step;
  logic       next_twist;

  always_comb begin
    next_row        = (mode == MODE_RADIX) ? pos_row + 4'd1 : 4'd0;
    next_low_pair   = 1'b0;
    next_bank_pair  = 1'b0;
    next_tap        = 1'b0;
    next_half       = 1'b0;
    next_row_step   = 1'b0;
    next_twist      = 1'b0;
    next_tap_select = 2'd0;
    case (next_level)
      3'd0: begin
        next_low_pair = 1'b1;
      end
      3'd1: begin
        next_bank_pair = next_row[0];
      end
      3'd2: begin
        next_tap        = next_row[1];
        next_tap_select = 2'd0;
      end
      3'd3: begin
        next_tap        = next_row[2];
        next_tap_select = 2'd1;
      end
      3'd4: begin
        next_tap        = next_row[3];
        next_tap_select = 2'd2;
      end
      3'd5: begin
        next_half       = 1'b1;
        next_tap_select = 2'd3;
      end
      default: begin
        next_twist    = 1'b1;
        next_row_step = (next_sweep == 2'd0);
      end
    endcase
  end

  logic       use_low_pair;
  logic       use_bank_pair;
  logic       use_tap;
  logic       use_half;
  logic [1:0] tap_select;
  logic       use_row_step;
  logic       twist;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_low_pair  <= 1'b0;
      use_bank_pair <= 1'b0;
      use_tap       <= 1'b0;
      use_half      <= 1'b0;
      tap_select    <= 2'd0;
      use_row_step  <= 1'b0;
      twist         <= 1'b0;
    end else if (mode == MODE_RADIX || radix_begin) begin
      use_low_pair  <= next_low_pair && !radix_end;
      use_bank_pair <= next_bank_pair && !radix_end;
      use_tap       <= next_tap && !radix_end;
      use_half      <= next_half && !radix_end;
      tap_select    <= next_tap_select;
      use_row_step  <= next_row_step && !radix_end;
      twist         <= next_twist && !radix_end;
    end
  end

  logic       shift       [2];
  logic       use_acc     [2];
  logic [1:0] slot;
  gf_t        bank_factor [2];

  always_comb begin
    slot = (mode == MODE_OUTPUT) ? beat[5:4] : pos_sweep;
    for (int b = 0; b < 2; b++) begin
      use_acc[b] = (mode == MODE_COLLECT) && acc_valid && (acc_bank == 1'(b));
      shift[b]   = use_acc[b] || (mode == MODE_RADIX) || beat_take;
    end
    bank_factor[0] = factor;
    bank_factor[1] = (pos_depth == 3'd1) ? gf_mul(factor, SIGMA_1) : factor;
  end

  // --------------------------------------------------------------------------
  // Store banks
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] head     [2];
  logic [WIDTH-1:0] tail     [2];
  logic [25:0]      out_pair [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    fold_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .shift         (shift[b]),
      .use_acc       (use_acc[b]),
      .clear_slots   (use_acc[b] ? acc_clear : '0),
      .use_low_pair  (use_low_pair),
      .use_bank_pair (use_bank_pair),
      .use_tap       (use_tap),
      .use_half      (use_half),
      .tap_select    (tap_select),
      .upper_row     (pos_row[3]),
      .use_row_step  (use_row_step),
      .twist         (twist),
      .slot          (slot),
      .factor        (bank_factor[b]),
      .acc_sums      (acc_sums),
      .other_head    (head[1-b]),
      .other_tail    (tail[1-b]),
      .head          (head[b]),
      .tail          (tail[b]),
      .out_pair      (out_pair[b])
    );
  end

  // --------------------------------------------------------------------------
  // Syndrome stream
  // --------------------------------------------------------------------------
  // Beat k is slot pair k[5:4] of row k[3:0], which is at the head of both
  // banks while the beat is offered. Bit 6 of the count marks all 64 taken.
  syn_out u_syn_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid ((mode == MODE_OUTPUT) && !beat[6]),
    .beat_data  ({out_pair[1], out_pair[0]}),
    .beat_last  (beat[5:0] == 6'd63),
    .beat_take  (beat_take),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .syn_last   (syn_last),
    .seq_done   (seq_done)
  );

  // The scheduler starts a last pass only while the store is free
  always_ff @(posedge clk) begin
    assert (!acc_valid || mode == MODE_COLLECT);
    assert (!(acc_valid && acc_first) || store_free);
  end

endmodule
