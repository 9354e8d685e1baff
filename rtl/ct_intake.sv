// ============================================================================
// ct_intake.sv - ciphertext port and ping-pong buffers
// ============================================================================

module ct_intake (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ct_valid,
  input  logic [15:0] ct_data,
  input  logic        ct_last,
  output logic        ct_ready,

  output logic [1:0]  full,
  output logic        oldest,
  input  logic        release_valid,
  input  logic        release_buf,

  input  logic        rd_en,
  input  logic        rd_buf,
  input  logic [8:0]  rd_addr,
  output logic [15:0] rd_data,

  output logic        err_ct_frame
);

  localparam logic [8:0] LAST_BEAT = 9'd511;

  logic        in_valid_q;
  logic        in_last_q;
  logic [15:0] in_data_q;
  logic        ready_was_q;

  logic        beat;
  logic        write_beat;
  logic        complete;
  logic        early_last;
  logic        overrun;
  logic        drop_end;

  logic [8:0]  count_q;
  logic [8:0]  count_next;
  logic        dropping_q;
  logic        dropping_next;
  logic        fill_q;
  logic        fill_next;
  logic [1:0]  full_next;
  logic        oldest_next;
  logic        ready_next;

  logic [1:0]  pin_en_q;
  logic [1:0]  pin_write_q;
  logic [8:0]  pin_addr_q  [2];
  logic [15:0] pin_wdata_q [2];
  logic [15:0] macro_rdata [2];
  logic [15:0] capture_q   [2];
  logic [2:0]  rd_buf_q;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // Every port input lands in a register with no logic in front, which the
  // second stepping relies on when its input delay rises. The beat is
  // qualified one cycle later with the registered copy of ct_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      in_last_q   <= 1'b0;
      ready_was_q <= 1'b0;
    end else begin
      in_valid_q  <= ct_valid;
      in_last_q   <= ct_last;
      ready_was_q <= ct_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= ct_data;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  assign beat       = in_valid_q & ready_was_q;
  assign write_beat = beat & ~dropping_q;
  assign complete   = write_beat & in_last_q & (count_q == LAST_BEAT);
  assign early_last = write_beat & in_last_q & (count_q != LAST_BEAT);
  assign overrun    = write_beat & ~in_last_q & (count_q == LAST_BEAT);
  assign drop_end   = beat & dropping_q & in_last_q;

  always_comb begin
    count_next = count_q;
    if (complete || early_last || overrun) begin
      count_next = 9'd0;
    end else if (write_beat) begin
      count_next = count_q + 9'd1;
    end
  end

  always_comb begin
    dropping_next = dropping_q;
    if (overrun) begin
      dropping_next = 1'b1;
    end else if (drop_end) begin
      dropping_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------
  assign fill_next = complete ? ~fill_q : fill_q;

  always_comb begin
    full_next = full;
    if (complete) begin
      full_next[fill_q] = 1'b1;
    end
    if (release_valid) begin
      full_next[release_buf] = 1'b0;
    end
  end

  always_comb begin
    if (full_next == 2'b11) begin
      oldest_next = complete ? ~fill_q : oldest;
    end else begin
      oldest_next = full_next[1];
    end
  end

  // The beat now at the port is not known yet. If it could be beat 512, the
  // next one may need the other buffer, so ct_ready waits for that buffer.
  assign ready_next = ~full_next[fill_next]
                    & ~(ct_ready & ~dropping_next & (count_next == LAST_BEAT) & full_next[~fill_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= 9'd0;
      dropping_q   <= 1'b0;
      fill_q       <= 1'b0;
      full         <= 2'b00;
      oldest       <= 1'b0;
      ct_ready     <= 1'b0;
      err_ct_frame <= 1'b0;
    end else begin
      count_q      <= count_next;
      dropping_q   <= dropping_next;
      fill_q       <= fill_next;
      full         <= full_next;
      oldest       <= oldest_next;
      ct_ready     <= ready_next;
      err_ct_frame <= early_last | overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer macros
  // --------------------------------------------------------------------------

  // Loader reads and intake writes never meet on one buffer, because only a
  // complete buffer is read and only a free one is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_en_q    <= 2'b00;
      pin_write_q <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        pin_en_q[b]    <= (rd_en && rd_buf == b[0]) || (write_beat && fill_q == b[0]);
        pin_write_q[b] <= !(rd_en && rd_buf == b[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rd_en && rd_buf == b[0]) begin
        pin_addr_q[b] <= rd_addr;
      end else if (write_beat && fill_q == b[0]) begin
        pin_addr_q[b]  <= count_q;
        pin_wdata_q[b] <= in_data_q;
      end
    end
  end

  sram_1p_512x16 u_ct_ram0 (
    .clk     (clk),
    .en      (pin_en_q[0]),
    .write   (pin_write_q[0]),
    .addr    (pin_addr_q[0]),
    .wr_data (pin_wdata_q[0]),
    .rd_data (macro_rdata[0])
  );

  sram_1p_512x16 u_ct_ram1 (
    .clk     (clk),
    .en      (pin_en_q[1]),
    .write   (pin_write_q[1]),
    .addr    (pin_addr_q[1]),
    .wr_data (pin_wdata_q[1]),
    .rd_data (macro_rdata[1])
  );

  // Capture at the macro outputs
  always_ff @(posedge clk) begin
    capture_q[0] <= macro_rdata[0];
    capture_q[1] <= macro_rdata[1];
  end

  // --------------------------------------------------------------------------
  // Loader read data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_buf_q <= 3'd0;
    end else begin
      rd_buf_q <= {rd_buf_q[1:0], rd_buf};
    end
  end

  assign rd_data = rd_buf_q[2] ? capture_q[1] : capture_q[0];

endmodule
