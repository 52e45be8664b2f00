// Lane of the bad case, one register
module fbc_lane (clk, smp_in, smp_out);
 input clk;
 input smp_in;
 output smp_out;
 sg13g2_dfrbpq_1 u_sample (.CLK(clk), .D(smp_in), .RESET_B(1'b1), .Q(smp_out));
endmodule
