// ============================================================================
// bfly_array.sv - fused transposed butterfly layers of one pass
// ============================================================================

module bfly_array
  import marcy_pkg::*;
#(
  parameter int LAYERS_PER_PASS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clk_en,
  input  logic         in_valid,
  input  logic [2:0]   in_pass,
  input  group_t       in_group,
  input  logic [207:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_pass,
  output group_t       out_group,
  output logic [207:0] out_data
);

  localparam int SLOTS = LAYERS_PER_PASS;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  // Valid, pass and group run on the free clock, so a valid bit always
  // drains to 0 even if the gate closes early. Only the lanes are gated.
  logic            stage_valid [SLOTS];
  logic [2:0]      stage_pass  [SLOTS];
  group_t          stage_group [SLOTS];
  gf_t [LANES-1:0] stage_lanes [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic            slot_valid;
    logic [2:0]      slot_pass;
    group_t          slot_group;
    gf_t [LANES-1:0] slot_lanes;
    gf_t [LANES-1:0] slot_result;

    if (s == 0) begin : g_first
      assign slot_valid = in_valid;
      assign slot_pass  = in_pass;
      assign slot_group = in_group;
      assign slot_lanes = in_data;
    end else begin : g_next
      assign slot_valid = stage_valid[s-1];
      assign slot_pass  = stage_pass[s-1];
      assign slot_group = stage_group[s-1];
      assign slot_lanes = stage_lanes[s-1];
    end

    bfly_layer #(
      .LAYERS_PER_PASS (LAYERS_PER_PASS),
      .SLOT            (s)
    ) u_layer (
      .pass      (slot_pass),
      .group     (slot_group),
      .lanes_in  (slot_lanes),
      .lanes_out (slot_result)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
        stage_pass[s]  <= '0;
        stage_group[s] <= '0;
      end else begin
        stage_valid[s] <= slot_valid;
        stage_pass[s]  <= slot_pass;
        stage_group[s] <= slot_group;
      end
    end

    always_ff @(posedge gated_clk) begin
      stage_lanes[s] <= slot_result;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign out_valid = stage_valid[SLOTS-1];
  assign out_pass  = stage_pass[SLOTS-1];
  assign out_group = stage_group[SLOTS-1];
  assign out_data  = stage_lanes[SLOTS-1];

endmodule
