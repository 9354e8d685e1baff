module block (clk,
    dout,
    din);
 input clk;
 output dout;
 input [1:0] din;

 sg13g2_dfrbpq_1 state_q (.CLK(clk),
    .D(din[0]),
    .Q(dout),
    .RESET_B(din[1]));
endmodule
