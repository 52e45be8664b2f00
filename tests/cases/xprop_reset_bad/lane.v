// Lane of the bad case, not placed by its chip
module fbc_lane (clk, scan_in, scan_out);
 input clk;
 input scan_in;
 output scan_out;
 sg13g2_buf_1 u_through (.A(scan_in), .X(scan_out));
endmodule
