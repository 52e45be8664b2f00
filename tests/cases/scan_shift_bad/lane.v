// Lane of the bad case, two flops on its chain
module fbc_lane (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 wire q0;
 sg13g2_sdfrbpq_1 f0 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 f1 (.CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(scan_out));
endmodule
