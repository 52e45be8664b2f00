// Lane of the bad case: its coefficient SRAM's A_DOUT[0] goes straight into a register at its pins.
module fbc_lane (clk);
 input clk;

 wire [63:1] coef_unused;
 wire coef_0;
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_coef_sram.u_macro  (.A_CLK(clk), .A_DOUT({coef_unused[63:1], coef_0}));
 sg13g2_dfrbpq_1 \word[0]$_DFF_P_  (.CLK(clk), .D(coef_0), .RESET_B(1'b1), .Q());
endmodule
