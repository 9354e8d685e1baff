// ============================================================================
// wt_intake.sv - key port and weight RAMs
// ============================================================================

module wt_intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wt_valid,
  input  logic [63:0]  wt_data,
  input  logic         wt_last,
  output logic         wt_ready,

  input  logic         rd_req,
  output logic         rd_gnt,
  input  logic         hold_first,
  output logic         key_valid,
  output logic         key_loading,
  output logic         err_wt_frame,

  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [255:0] rd_data
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;

  logic        in_valid_q;
  logic        in_last_q;
  logic [63:0] in_data_q;
  logic        ready_was_q;

  logic        beat;
  logic        write_beat;
  logic        complete;
  logic        early_last;
  logic        overrun;
  logic        drop_end;

  logic [10:0] count_q;
  logic [10:0] count_next;
  logic        dropping_q;
  logic        dropping_next;
  logic        key_valid_next;
  logic        key_loading_next;
  logic        ready_next;

  logic [3:0]  pin_en_q;
  logic [3:0]  pin_write_q;
  logic [8:0]  pin_addr_q  [4];
  logic [63:0] pin_wdata_q [4];
  logic [63:0] macro_rdata [4];
  logic [63:0] capture_q   [4];

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q  <= 1'b0;
      in_last_q   <= 1'b0;
      ready_was_q <= 1'b0;
    end else begin
      in_valid_q  <= wt_valid;
      in_last_q   <= wt_last;
      ready_was_q <= wt_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= wt_data;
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
      count_next = 11'd0;
    end else if (write_beat) begin
      count_next = count_q + 11'd1;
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
  // Key state
  // --------------------------------------------------------------------------

  // While a key is valid wt_ready stays low, so a registered valid then is
  // always a first beat still on offer. The key goes invalid on it.
  always_comb begin
    key_valid_next = key_valid;
    if (complete) begin
      key_valid_next = 1'b1;
    end else if (in_valid_q) begin
      key_valid_next = 1'b0;
    end
  end

  always_comb begin
    key_loading_next = key_loading;
    if (complete || early_last || overrun) begin
      key_loading_next = 1'b0;
    end else if (in_valid_q && !dropping_q) begin
      key_loading_next = 1'b1;
    end
  end

  // A start can still be accepted in the cycle where key_valid falls and is
  // only then seen in hold_first, so the first beat waits one cycle more.
  // The beat now at the port may be beat 2,048, after which the next beat
  // must wait for the same check.
  assign ready_next = ~rd_req
                    & ~hold_first
                    & ~key_valid
                    & ~key_valid_next
                    & ~(wt_ready & ~dropping_next & (count_next == LAST_BEAT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= 11'd0;
      dropping_q   <= 1'b0;
      key_valid    <= 1'b0;
      key_loading  <= 1'b0;
      wt_ready     <= 1'b0;
      rd_gnt       <= 1'b0;
      err_wt_frame <= 1'b0;
    end else begin
      count_q      <= count_next;
      dropping_q   <= dropping_next;
      key_valid    <= key_valid_next;
      key_loading  <= key_loading_next;
      wt_ready     <= ready_next;
      rd_gnt       <= rd_req & ~wt_ready;
      err_wt_frame <= early_last | overrun;
    end
  end

  // --------------------------------------------------------------------------
  // Weight macros
  // --------------------------------------------------------------------------

  // Beat n is written whole to RAM n[1:0] at address n[10:2]. The grant
  // waits for a cycle with wt_ready low, so no write is left in the pin
  // registers when the first pass starts to read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_en_q    <= 4'd0;
      pin_write_q <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        pin_en_q[k]    <= rd_en || (write_beat && count_q[1:0] == k[1:0]);
        pin_write_q[k] <= !rd_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rd_en) begin
        pin_addr_q[k] <= rd_addr;
      end else if (write_beat && count_q[1:0] == k[1:0]) begin
        pin_addr_q[k]  <= count_q[10:2];
        pin_wdata_q[k] <= in_data_q;
      end
    end
  end

  sram_1p_512x64 u_wt_ram0 (
    .clk     (clk),
    .en      (pin_en_q[0]),
    .write   (pin_write_q[0]),
    .addr    (pin_addr_q[0]),
    .wr_data (pin_wdata_q[0]),
    .rd_data (macro_rdata[0])
  );

  sram_1p_512x64 u_wt_ram1 (
    .clk     (clk),
    .en      (pin_en_q[1]),
    .write   (pin_write_q[1]),
    .addr    (pin_addr_q[1]),
    .wr_data (pin_wdata_q[1]),
    .rd_data (macro_rdata[1])
  );

  sram_1p_512x64 u_wt_ram2 (
    .clk     (clk),
    .en      (pin_en_q[2]),
    .write   (pin_write_q[2]),
    .addr    (pin_addr_q[2]),
    .wr_data (pin_wdata_q[2]),
    .rd_data (macro_rdata[2])
  );

  sram_1p_512x64 u_wt_ram3 (
    .clk     (clk),
    .en      (pin_en_q[3]),
    .write   (pin_write_q[3]),
    .addr    (pin_addr_q[3]),
    .wr_data (pin_wdata_q[3]),
    .rd_data (macro_rdata[3])
  );

  // Capture at the macro outputs
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      capture_q[k] <= macro_rdata[k];
    end
  end

  assign rd_data = {capture_q[3], capture_q[2], capture_q[1], capture_q[0]};

endmodule
