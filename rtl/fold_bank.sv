// ============================================================================
// fold_bank.sv - rotating half of the result store
// ============================================================================

module fold_bank
  import marcy_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic         use_acc,
  input  logic [7:0]   clear_slots,
  input  logic         use_low_pair,
  input  logic         use_bank_pair,
  input  logic         use_tap,
  input  logic         use_half,
  input  logic [1:0]   tap_select,
  input  logic         upper_row,
  input  logic         use_row_step,
  input  logic         twist,
  input  logic [1:0]   slot,
  input  gf_t          factor,
  input  logic [103:0] acc_sums,
  input  logic [103:0] other_head,
  input  logic [103:0] other_tail,
  output logic [103:0] head,
  output logic [103:0] tail,
  output logic [25:0]  out_pair
);

  // Entry p of the store lies in bank p[1], row p[5:2] and slot
  // {p[7], p[6], p[0]}, slot s in bits 13s+12:13s of a row. The rows rotate
  // by one position per shift, and the row at the head is rewritten into the
  // tail as it leaves. Row a - m is then at position 16 - m.
  localparam int ROWS  = 16;
  localparam int SLOTS = 8;
  localparam int WIDTH = SLOTS * GF_BITS;

  logic [WIDTH-1:0] row_data [ROWS];
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] tap;
  logic [WIDTH-1:0] row_step;
  gf_t              pair     [2];
  gf_t              product  [2];
  gf_t              shown    [2];
  logic             bank_clk;

  assign head = row_data[0];
  assign tail = row_data[ROWS-1];

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------
  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int r = 0; r < ROWS - 1; r++) begin
      row_data[r] <= row_data[r+1];
    end
    row_data[ROWS-1] <= write_data;
  end

  // --------------------------------------------------------------------------
  // Partner row, 1, 2, 4 or 8 rows behind the head
  // --------------------------------------------------------------------------
  always_comb begin
    case (tap_select)
      2'd0:    tap = row_data[15];
      2'd1:    tap = row_data[14];
      2'd2:    tap = row_data[12];
      default: tap = row_data[8];
    endcase
  end

  // --------------------------------------------------------------------------
  // Twist multipliers
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p0 = 0; p0 < 2; p0++) begin
      pair[p0]    = head[GF_BITS*(2*slot+p0) +: GF_BITS];
      product[p0] = gf_mul(pair[p0], factor);
    end
  end

  // --------------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------------
  // The operand selects are one-hot, so their terms are ORed.
  always_comb begin
    gf_t entry;
    gf_t operand;
    for (int s = 0; s < SLOTS; s++) begin
      entry = head[GF_BITS*s +: GF_BITS];

      // Step on index bits 7 and 6
      case (s / 2)
        2:       row_step[GF_BITS*s +: GF_BITS] = head[GF_BITS*((s+6)%8) +: GF_BITS];
        3:       row_step[GF_BITS*s +: GF_BITS] = head[GF_BITS*((s+6)%8) +: GF_BITS] ^ head[GF_BITS*((s+4)%8) +: GF_BITS];
        default: row_step[GF_BITS*s +: GF_BITS] = '0;
      endcase

      operand = '0;
      if (use_acc) begin
        operand = operand | acc_sums[GF_BITS*s +: GF_BITS];
      end

      // Step on index bits 1 and 0, into bank 1 from the same row of bank 0
      if (BANK == 1 && use_low_pair) begin
        if (s[0]) begin
          operand = operand | (head[GF_BITS*(s^1) +: GF_BITS] ^ other_head[GF_BITS*s +: GF_BITS]);
        end else begin
          operand = operand | other_head[GF_BITS*(s^1) +: GF_BITS];
        end
      end

      // Step on index bits 2 and 1 at odd rows. Bank 1 adds the row that
      // bank 0 writes in the same cycle.
      if (use_bank_pair) begin
        if (BANK == 0) begin
          operand = operand | other_tail[GF_BITS*s +: GF_BITS];
        end else begin
          operand = operand | (other_head[GF_BITS*s +: GF_BITS] ^ tail[GF_BITS*s +: GF_BITS]);
        end
      end

      // Steps on index bits 5 to 2 inside the bank
      if (use_tap) begin
        operand = operand | tap[GF_BITS*s +: GF_BITS];
      end

      // Step on index bits 6 and 5, upper slots (p[6] = 1) only
      if (use_half && s[1]) begin
        if (upper_row) begin
          operand = operand | tap[GF_BITS*s +: GF_BITS];
        end else begin
          operand = operand | tap[GF_BITS*(s^2) +: GF_BITS];
        end
      end

      if (use_row_step) begin
        operand = operand | row_step[GF_BITS*s +: GF_BITS];
      end

      if (clear_slots[s]) begin
        entry = '0;
      end
      if (twist && (s / 2 == int'(slot))) begin
        write_data[GF_BITS*s +: GF_BITS] = product[s%2];
      end else begin
        write_data[GF_BITS*s +: GF_BITS] = entry ^ operand;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Syndrome pair
  // --------------------------------------------------------------------------
  // The last step on index bits 7 and 6 is never written back. It is applied
  // here on the way out, which saves a rotation of the store.
  always_comb begin
    for (int p0 = 0; p0 < 2; p0++) begin
      shown[p0] = head[GF_BITS*(2*slot+p0) +: GF_BITS] ^ row_step[GF_BITS*(2*slot+p0) +: GF_BITS];
    end
  end

  assign out_pair = {shown[1], shown[0]};

endmodule
