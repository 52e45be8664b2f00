// Bad input: the product window's A_DOUT[0] reaches its register through a buffer 500 um away, and
// A_DOUT[1] passes an AND gate first. TX_D[5]'s out_r register sits 500 um west of the other launch registers.
module doune_fbc (CLK, TX_D);
 input CLK;
 output [11:0] TX_D;

 wire clk;
 wire [63:2] window_unused;
 wire window_0;
 wire window_0_buffered;
 wire window_1;
 wire window_1_gated;
 sg13g2_IOPadIn u_pad_clk (.pad(CLK), .p2c(clk));
 RM_IHPSG13_1P_64x64_c2_bm_bist \u_core.u_symsync.u_window.u_macro  (.A_CLK(clk), .A_DOUT({window_unused[63:2], window_1, window_0}));
 sg13g2_buf_1 repeater0 (.A(window_0), .X(window_0_buffered));
 sg13g2_dfrbpq_1 \u_core.u_symsync.product_old_raw_q[0]$_DFF_P_  (.CLK(clk), .D(window_0_buffered), .RESET_B(1'b1), .Q());
 sg13g2_and2_1 gate0 (.A(window_1), .B(clk), .X(window_1_gated));
 sg13g2_dfrbpq_1 \u_core.u_symsync.product_old_raw_q[1]$_DFF_P_  (.CLK(clk), .D(window_1_gated), .RESET_B(1'b1), .Q());

 wire out_f_0;
 wire out_r_0;
 wire data_0;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[0]$_DFF_PN0_  (.CLK(clk), .D(out_r_0), .RESET_B(1'b1), .Q(out_f_0));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[0]$_DFF_PN0_  (.CLK(clk), .D(out_f_0), .RESET_B(1'b1), .Q(out_r_0));
 sg13g2_xor2_1 \u_core.u_tx_if.data_0  (.A(out_f_0), .B(out_r_0), .X(data_0));
 sg13g2_IOPadOut16mA \u_pad_tx_d_0.u_pad  (.pad(TX_D[0]), .c2p(data_0));

 wire out_f_1;
 wire out_r_1;
 wire data_1;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[1]$_DFF_PN0_  (.CLK(clk), .D(out_r_1), .RESET_B(1'b1), .Q(out_f_1));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[1]$_DFF_PN0_  (.CLK(clk), .D(out_f_1), .RESET_B(1'b1), .Q(out_r_1));
 sg13g2_xor2_1 \u_core.u_tx_if.data_1  (.A(out_f_1), .B(out_r_1), .X(data_1));
 sg13g2_IOPadOut16mA \u_pad_tx_d_1.u_pad  (.pad(TX_D[1]), .c2p(data_1));

 wire out_f_2;
 wire out_r_2;
 wire data_2;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[2]$_DFF_PN0_  (.CLK(clk), .D(out_r_2), .RESET_B(1'b1), .Q(out_f_2));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[2]$_DFF_PN0_  (.CLK(clk), .D(out_f_2), .RESET_B(1'b1), .Q(out_r_2));
 sg13g2_xor2_1 \u_core.u_tx_if.data_2  (.A(out_f_2), .B(out_r_2), .X(data_2));
 sg13g2_IOPadOut16mA \u_pad_tx_d_2.u_pad  (.pad(TX_D[2]), .c2p(data_2));

 wire out_f_3;
 wire out_r_3;
 wire data_3;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[3]$_DFF_PN0_  (.CLK(clk), .D(out_r_3), .RESET_B(1'b1), .Q(out_f_3));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[3]$_DFF_PN0_  (.CLK(clk), .D(out_f_3), .RESET_B(1'b1), .Q(out_r_3));
 sg13g2_xor2_1 \u_core.u_tx_if.data_3  (.A(out_f_3), .B(out_r_3), .X(data_3));
 sg13g2_IOPadOut16mA \u_pad_tx_d_3.u_pad  (.pad(TX_D[3]), .c2p(data_3));

 wire out_f_4;
 wire out_r_4;
 wire data_4;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[4]$_DFF_PN0_  (.CLK(clk), .D(out_r_4), .RESET_B(1'b1), .Q(out_f_4));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[4]$_DFF_PN0_  (.CLK(clk), .D(out_f_4), .RESET_B(1'b1), .Q(out_r_4));
 sg13g2_xor2_1 \u_core.u_tx_if.data_4  (.A(out_f_4), .B(out_r_4), .X(data_4));
 sg13g2_IOPadOut16mA \u_pad_tx_d_4.u_pad  (.pad(TX_D[4]), .c2p(data_4));

 wire out_f_5;
 wire out_r_5;
 wire data_5;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[5]$_DFF_PN0_  (.CLK(clk), .D(out_r_5), .RESET_B(1'b1), .Q(out_f_5));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[5]$_DFF_PN0_  (.CLK(clk), .D(out_f_5), .RESET_B(1'b1), .Q(out_r_5));
 sg13g2_xor2_1 \u_core.u_tx_if.data_5  (.A(out_f_5), .B(out_r_5), .X(data_5));
 sg13g2_IOPadOut16mA \u_pad_tx_d_5.u_pad  (.pad(TX_D[5]), .c2p(data_5));

 wire out_f_6;
 wire out_r_6;
 wire data_6;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[6]$_DFF_PN0_  (.CLK(clk), .D(out_r_6), .RESET_B(1'b1), .Q(out_f_6));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[6]$_DFF_PN0_  (.CLK(clk), .D(out_f_6), .RESET_B(1'b1), .Q(out_r_6));
 sg13g2_xor2_1 \u_core.u_tx_if.data_6  (.A(out_f_6), .B(out_r_6), .X(data_6));
 sg13g2_IOPadOut16mA \u_pad_tx_d_6.u_pad  (.pad(TX_D[6]), .c2p(data_6));

 wire out_f_7;
 wire out_r_7;
 wire data_7;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[7]$_DFF_PN0_  (.CLK(clk), .D(out_r_7), .RESET_B(1'b1), .Q(out_f_7));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[7]$_DFF_PN0_  (.CLK(clk), .D(out_f_7), .RESET_B(1'b1), .Q(out_r_7));
 sg13g2_xor2_1 \u_core.u_tx_if.data_7  (.A(out_f_7), .B(out_r_7), .X(data_7));
 sg13g2_IOPadOut16mA \u_pad_tx_d_7.u_pad  (.pad(TX_D[7]), .c2p(data_7));

 wire out_f_8;
 wire out_r_8;
 wire data_8;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[8]$_DFF_PN0_  (.CLK(clk), .D(out_r_8), .RESET_B(1'b1), .Q(out_f_8));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[8]$_DFF_PN0_  (.CLK(clk), .D(out_f_8), .RESET_B(1'b1), .Q(out_r_8));
 sg13g2_xor2_1 \u_core.u_tx_if.data_8  (.A(out_f_8), .B(out_r_8), .X(data_8));
 sg13g2_IOPadOut16mA \u_pad_tx_d_8.u_pad  (.pad(TX_D[8]), .c2p(data_8));

 wire out_f_9;
 wire out_r_9;
 wire data_9;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[9]$_DFF_PN0_  (.CLK(clk), .D(out_r_9), .RESET_B(1'b1), .Q(out_f_9));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[9]$_DFF_PN0_  (.CLK(clk), .D(out_f_9), .RESET_B(1'b1), .Q(out_r_9));
 sg13g2_xor2_1 \u_core.u_tx_if.data_9  (.A(out_f_9), .B(out_r_9), .X(data_9));
 sg13g2_IOPadOut16mA \u_pad_tx_d_9.u_pad  (.pad(TX_D[9]), .c2p(data_9));

 wire out_f_10;
 wire out_r_10;
 wire data_10;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[10]$_DFF_PN0_  (.CLK(clk), .D(out_r_10), .RESET_B(1'b1), .Q(out_f_10));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[10]$_DFF_PN0_  (.CLK(clk), .D(out_f_10), .RESET_B(1'b1), .Q(out_r_10));
 sg13g2_xor2_1 \u_core.u_tx_if.data_10  (.A(out_f_10), .B(out_r_10), .X(data_10));
 sg13g2_IOPadOut16mA \u_pad_tx_d_10.u_pad  (.pad(TX_D[10]), .c2p(data_10));

 wire out_f_11;
 wire out_r_11;
 wire data_11;
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_f[11]$_DFF_PN0_  (.CLK(clk), .D(out_r_11), .RESET_B(1'b1), .Q(out_f_11));
 sg13g2_dfrbpq_1 \u_core.u_tx_if.out_r[11]$_DFF_PN0_  (.CLK(clk), .D(out_f_11), .RESET_B(1'b1), .Q(out_r_11));
 sg13g2_xor2_1 \u_core.u_tx_if.data_11  (.A(out_f_11), .B(out_r_11), .X(data_11));
 sg13g2_IOPadOut16mA \u_pad_tx_d_11.u_pad  (.pad(TX_D[11]), .c2p(data_11));
endmodule
