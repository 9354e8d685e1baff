// ============================================================================
// marcy_syn.sv - syndrome engine top level
// ============================================================================

module marcy_syn
  import marcy_pkg::*;
#(
  parameter int         LAYERS_PER_PASS = 3,
  parameter logic [3:0] RING_NODE_ID    = 4'h5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Ciphertext intake
  input  logic        ct_valid,
  output logic        ct_ready,
  input  logic [15:0] ct_data,
  input  logic        ct_last,

  // Sequencer
  input  logic        seq_start,
  output logic        seq_done,

  // Key setup
  input  logic        wt_valid,
  output logic        wt_ready,
  input  logic [63:0] wt_data,
  input  logic        wt_last,

  // Syndromes
  output logic        syn_valid,
  input  logic        syn_ready,
  output logic [51:0] syn_data,
  output logic        syn_last,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_i_valid,
  input  logic [7:0]  ring_i_data,
  output logic        ring_o_valid,
  output logic [7:0]  ring_o_data,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after synthesis and drive scan_out then
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Core nets
  // --------------------------------------------------------------------------
  logic [1:0]             ct_full;
  logic                   ct_oldest;
  logic                   release_valid;
  logic                   release_buf;
  logic                   ct_rd_en;
  logic                   ct_rd_buf;
  logic [8:0]             ct_rd_addr;
  logic [15:0]            ct_rd_data;
  logic                   err_ct_frame;

  logic                   wt_rd_req;
  logic                   wt_rd_gnt;
  logic                   hold_first;
  logic                   key_valid;
  logic                   key_loading;
  logic                   err_wt_frame;
  logic                   wt_rd_en;
  logic [8:0]             wt_rd_addr;
  logic [255:0]           wt_rd_data;

  logic                   start_en;
  logic                   err_no_key;
  logic                   err_no_ct;
  logic                   err_disabled;
  logic                   busy;

  logic                   load_valid;
  group_t                 load_group;
  logic                   load_buf;
  logic [207:0]           load_lanes;

  logic                   bank_rd_en;
  logic [BANKS-1:0][8:0]  bank_rd_addr;
  logic [BANKS-1:0][25:0] bank_rd_data;
  logic                   bank_wr_en;
  logic [BANKS-1:0][8:0]  bank_wr_addr;
  logic [BANKS-1:0][25:0] bank_wr_data;

  logic [2:0]             rd_sel_pass;
  group_t                 rd_sel_group;
  logic [2:0]             wr_sel_pass;
  group_t                 wr_sel_group;

  logic                   array_clk_en;
  logic                   array_in_valid;
  logic [2:0]             array_in_pass;
  group_t                 array_in_group;
  logic [207:0]           array_in_data;
  logic                   array_out_valid;
  logic [207:0]           array_out_data;

  logic                   store_free;
  logic                   acc_valid;
  logic                   acc_first;
  logic                   acc_last;
  group_t                 acc_group;

  // --------------------------------------------------------------------------
  // Intakes
  // --------------------------------------------------------------------------
  ct_intake u_ct_intake (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .ct_valid      (ct_valid),
    .ct_data       (ct_data),
    .ct_last       (ct_last),
    .ct_ready      (ct_ready),
    .full          (ct_full),
    .oldest        (ct_oldest),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .rd_en         (ct_rd_en),
    .rd_buf        (ct_rd_buf),
    .rd_addr       (ct_rd_addr),
    .rd_data       (ct_rd_data),
    .err_ct_frame  (err_ct_frame)
  );

  wt_intake u_wt_intake (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .wt_valid     (wt_valid),
    .wt_data      (wt_data),
    .wt_last      (wt_last),
    .wt_ready     (wt_ready),
    .rd_req       (wt_rd_req),
    .rd_gnt       (wt_rd_gnt),
    .hold_first   (hold_first),
    .key_valid    (key_valid),
    .key_loading  (key_loading),
    .err_wt_frame (err_wt_frame),
    .rd_en        (wt_rd_en),
    .rd_addr      (wt_rd_addr),
    .rd_data      (wt_rd_data)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------
  pass_sched #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_pass_sched (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .seq_start       (seq_start),
    .seq_done        (seq_done),
    .start_en        (start_en),
    .err_no_key      (err_no_key),
    .err_no_ct       (err_no_ct),
    .err_disabled    (err_disabled),
    .busy            (busy),
    .ct_full         (ct_full),
    .ct_oldest       (ct_oldest),
    .release_valid   (release_valid),
    .release_buf     (release_buf),
    .wt_valid        (wt_valid),
    .key_valid       (key_valid),
    .key_loading     (key_loading),
    .wt_rd_req       (wt_rd_req),
    .wt_rd_gnt       (wt_rd_gnt),
    .hold_first      (hold_first),
    .load_valid      (load_valid),
    .load_group      (load_group),
    .load_buf        (load_buf),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_addr    (bank_rd_addr),
    .rd_sel_pass     (rd_sel_pass),
    .rd_sel_group    (rd_sel_group),
    .array_clk_en    (array_clk_en),
    .array_in_valid  (array_in_valid),
    .array_in_pass   (array_in_pass),
    .array_in_group  (array_in_group),
    .array_out_valid (array_out_valid),
    .wr_sel_pass     (wr_sel_pass),
    .wr_sel_group    (wr_sel_group),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .store_free      (store_free),
    .acc_valid       (acc_valid),
    .acc_first       (acc_first),
    .acc_last        (acc_last),
    .acc_group       (acc_group)
  );

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------
  loader u_loader (
    .load_valid (load_valid),
    .load_group (load_group),
    .load_buf   (load_buf),
    .wt_rd_en   (wt_rd_en),
    .wt_rd_addr (wt_rd_addr),
    .wt_rd_data (wt_rd_data),
    .ct_rd_en   (ct_rd_en),
    .ct_rd_buf  (ct_rd_buf),
    .ct_rd_addr (ct_rd_addr),
    .ct_rd_data (ct_rd_data),
    .lane_data  (load_lanes)
  );

  // --------------------------------------------------------------------------
  // Working banks
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_port u_bank_port (
      .clk     (core_clk),
      .rst_n   (core_reset_n),
      .rd_en   (bank_rd_en),
      .rd_addr (bank_rd_addr[b]),
      .rd_data (bank_rd_data[b]),
      .wr_en   (bank_wr_en),
      .wr_addr (bank_wr_addr[b]),
      .wr_data (bank_wr_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbars and butterfly array
  // --------------------------------------------------------------------------
  xbar_rd #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_xbar_rd (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .sel_pass  (rd_sel_pass),
    .sel_group (rd_sel_group),
    .bank_data (bank_rd_data),
    .load_data (load_lanes),
    .lane_data (array_in_data)
  );

  bfly_array #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_bfly_array (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .clk_en    (array_clk_en),
    .in_valid  (array_in_valid),
    .in_pass   (array_in_pass),
    .in_group  (array_in_group),
    .in_data   (array_in_data),
    .out_valid (array_out_valid),
    .out_pass  (),
    .out_group (),
    .out_data  (array_out_data)
  );

  xbar_wr #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_xbar_wr (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .sel_pass  (wr_sel_pass),
    .sel_group (wr_sel_group),
    .lane_data (array_out_data),
    .bank_data (bank_wr_data)
  );

  // --------------------------------------------------------------------------
  // Folding unit and syndrome stream
  // --------------------------------------------------------------------------
  fold_unit #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_fold_unit (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .acc_valid  (acc_valid),
    .acc_first  (acc_first),
    .acc_last   (acc_last),
    .acc_group  (acc_group),
    .acc_data   (array_out_data),
    .store_free (store_free),
    .syn_valid  (syn_valid),
    .syn_ready  (syn_ready),
    .syn_data   (syn_data),
    .syn_last   (syn_last),
    .seq_done   (seq_done)
  );

  // --------------------------------------------------------------------------
  // Status and configuration
  // --------------------------------------------------------------------------
  logic [23:0] status_word;
  logic [23:0] ring_status_word;
  logic        ring_status_update;
  logic [5:0]  ctrl_word;
  logic        ctrl_load;
  logic [5:0]  core_ctrl_word;
  logic        core_ctrl_update;
  logic        store_busy;

  assign store_busy = ~store_free;

  core_status u_core_status (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .err_ct_frame (err_ct_frame),
    .err_wt_frame (err_wt_frame),
    .err_no_key   (err_no_key),
    .err_no_ct    (err_no_ct),
    .err_disabled (err_disabled),
    .key_valid    (key_valid),
    .key_loading  (key_loading),
    .ct_full      (ct_full),
    .busy         (busy),
    .store_busy   (store_busy),
    .done         (seq_done),
    .start_en     (start_en),
    .status_word  (status_word),
    .ctrl_word    (core_ctrl_word),
    .ctrl_update  (core_ctrl_update)
  );

  hs_sync #(
    .WIDTH (24)
  ) u_status_sync (
    .src_clk   (core_clk),
    .src_rst_n (core_reset_n),
    .src_data  (status_word),
    .src_load  (),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_reset_n),
    .dst_data  (ring_status_word),
    .dst_valid (ring_status_update)
  );

  hs_sync #(
    .WIDTH (6)
  ) u_ctrl_sync (
    .src_clk   (ring_clk),
    .src_rst_n (ring_reset_n),
    .src_data  (ctrl_word),
    .src_load  (ctrl_load),
    .dst_clk   (core_clk),
    .dst_rst_n (core_reset_n),
    .dst_data  (core_ctrl_word),
    .dst_valid (core_ctrl_update)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  logic       reg_write;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata)
  );

  cfg_regs #(
    .LAYERS_PER_PASS (LAYERS_PER_PASS)
  ) u_cfg_regs (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .ctrl_word     (ctrl_word),
    .ctrl_load     (ctrl_load),
    .status_word   (ring_status_word),
    .status_update (ring_status_update)
  );

endmodule
