// ============================================================================
// scan_bad.v - eight chains, clock gate test enable tied low
// ============================================================================

module scan_bad (core_clk, core_rst_n, ring_clk, ring_rst_n, test_mode, scan_en,
                 data_in, data_out, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input test_mode;
 input scan_en;
 input [7:0] data_in;
 output data_out;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire gated_clk;
 wire tie_lo;
 wire lockup_reset;
 wire scan_en_buf;
 wire scan_in_3_buf;
 wire c0_0_q, lockup_0_q, r0_1_q, lockup_1_q, c0_2_q;
 wire c1_0_q, c1_1_q, c1_2_q;
 wire g2_0_q, g2_1_q, g2_2_q;
 wire c3_0_q, c3_1_q, c3_2_q;
 wire c4_0_q, c4_1_q, c4_2_q;
 wire c5_0_q, c5_1_q, c5_2_q;
 wire c6_0_q, c6_1_q, c6_2_q;
 wire c7_0_q, c7_1_q, c7_2_q;

 // Ties and buffers
 sg13g2_tielo u_tie_lo (.L_LO(tie_lo));
 sg13g2_tiehi u_lockup_tie (.L_HI(lockup_reset));
 sg13g2_buf_1 u_scan_en_buf (.A(scan_en), .X(scan_en_buf));
 sg13g2_buf_1 u_scan_in_3_buf (.A(scan_in[3]), .X(scan_in_3_buf));
 sg13g2_xor2_1 u_data_out (.A(c1_2_q), .B(c6_2_q), .X(data_out));

 // The test enable should be scan_en
 sg13g2_slgcp_1 u_gate (.GATE(data_in[2]), .SCE(tie_lo), .CLK(core_clk), .GCLK(gated_clk));

 // Chain 0, core to ring and back
 sg13g2_sdfrbpq_1 c0_0 (.Q(c0_0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[0]), .D(data_in[0]), .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0 (.D(c0_0_q), .GATE_N(core_clk), .RESET_B(lockup_reset), .Q(lockup_0_q));
 sg13g2_sdfrbpq_1 r0_1 (.Q(r0_1_q), .CLK(ring_clk), .RESET_B(ring_rst_n), .SCD(lockup_0_q), .D(data_in[0]), .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_1 (.D(r0_1_q), .GATE_N(ring_clk), .RESET_B(lockup_reset), .Q(lockup_1_q));
 sg13g2_sdfrbpq_1 c0_2 (.Q(c0_2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(lockup_1_q), .D(data_in[0]), .SCE(scan_en));

 // Chain 1
 sg13g2_sdfrbpq_1 c1_0 (.Q(c1_0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[1]), .D(data_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c1_1 (.Q(c1_1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c1_0_q), .D(data_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c1_2 (.Q(c1_2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c1_1_q), .D(data_in[1]), .SCE(scan_en));

 // Chain 2, behind the clock gate
 sg13g2_sdfrbpq_1 g2_0 (.Q(g2_0_q), .CLK(gated_clk), .RESET_B(core_rst_n), .SCD(scan_in[2]), .D(data_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 g2_1 (.Q(g2_1_q), .CLK(gated_clk), .RESET_B(core_rst_n), .SCD(g2_0_q), .D(data_in[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 g2_2 (.Q(g2_2_q), .CLK(gated_clk), .RESET_B(core_rst_n), .SCD(g2_1_q), .D(data_in[2]), .SCE(scan_en));

 // Chain 3, buffered scan input
 sg13g2_sdfrbpq_1 c3_0 (.Q(c3_0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in_3_buf), .D(data_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c3_1 (.Q(c3_1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c3_0_q), .D(data_in[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c3_2 (.Q(c3_2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c3_1_q), .D(data_in[3]), .SCE(scan_en));

 // Chain 4, buffered scan output
 sg13g2_sdfrbpq_1 c4_0 (.Q(c4_0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[4]), .D(data_in[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c4_1 (.Q(c4_1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c4_0_q), .D(data_in[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c4_2 (.Q(c4_2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c4_1_q), .D(data_in[4]), .SCE(scan_en));
 sg13g2_buf_2 u_scan_out_4_buf (.A(c4_2_q), .X(scan_out[4]));

 // Chain 5, buffered scan enable
 sg13g2_sdfrbpq_1 c5_0 (.Q(c5_0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[5]), .D(data_in[5]), .SCE(scan_en_buf));
 sg13g2_sdfrbpq_1 c5_1 (.Q(c5_1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c5_0_q), .D(data_in[5]), .SCE(scan_en_buf));
 sg13g2_sdfrbpq_1 c5_2 (.Q(c5_2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c5_1_q), .D(data_in[5]), .SCE(scan_en_buf));

 // Chains 6 and 7
 sg13g2_sdfrbpq_1 c6_0 (.Q(c6_0_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(scan_in[6]), .D(data_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c6_1 (.Q(c6_1_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c6_0_q), .D(data_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c6_2 (.Q(c6_2_q), .CLK(core_clk), .RESET_B(core_rst_n), .SCD(c6_1_q), .D(data_in[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_0 (.Q(c7_0_q), .CLK(ring_clk), .RESET_B(ring_rst_n), .SCD(scan_in[7]), .D(data_in[7]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_1 (.Q(c7_1_q), .CLK(ring_clk), .RESET_B(ring_rst_n), .SCD(c7_0_q), .D(data_in[7]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 c7_2 (.Q(c7_2_q), .CLK(ring_clk), .RESET_B(ring_rst_n), .SCD(c7_1_q), .D(data_in[7]), .SCE(scan_en));

 assign scan_out[0] = c0_2_q;
 assign scan_out[1] = c1_2_q;
 assign scan_out[2] = g2_2_q;
 assign scan_out[3] = c3_2_q;
 assign scan_out[5] = c5_2_q;
 assign scan_out[6] = c6_2_q;
 assign scan_out[7] = c7_2_q;
endmodule
