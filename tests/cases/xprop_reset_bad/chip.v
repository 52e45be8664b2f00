// Bad input: LOCK comes from a flop that holds its own output and has no reset, so it stays unknown after RST_N, and TX_D[11:1] are left undriven.
module doune_fbc (CLK, CS_N, IRQ, LOCK, MISO, MOSI, RST_N, RX_CLK, SCAN_EN, SCK, TEST_MODE, TX_CLK, RX_D, TX_D);
 input CLK;
 input CS_N;
 output IRQ;
 output LOCK;
 output MISO;
 input MOSI;
 input RST_N;
 input RX_CLK;
 input SCAN_EN;
 input SCK;
 input TEST_MODE;
 output TX_CLK;
 input [11:0] RX_D;
 output [11:0] TX_D;

 wire clk;
 wire rst_n;
 wire rx_clk;
 wire low;
 wire irq;
 wire lock;
 sg13g2_IOPadIn u_pad_clk (.pad(CLK), .p2c(clk));
 sg13g2_IOPadIn u_pad_rst_n (.pad(RST_N), .p2c(rst_n));
 sg13g2_IOPadIn u_pad_rx_clk (.pad(RX_CLK), .p2c(rx_clk));
 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_dfrbpq_1 u_irq (.CLK(clk), .D(low), .RESET_B(rst_n), .Q(irq));
 sg13g2_sdfrbpq_1 u_lock (.CLK(clk), .D(lock), .RESET_B(1'b1), .SCD(low), .SCE(low), .Q(lock));
 sg13g2_IOPadOut16mA u_pad_irq (.pad(IRQ), .c2p(irq));
 sg13g2_IOPadOut16mA u_pad_lock (.pad(LOCK), .c2p(lock));
 sg13g2_IOPadOut16mA u_pad_miso (.pad(MISO), .c2p(low));
 sg13g2_IOPadOut16mA u_pad_tx_clk (.pad(TX_CLK), .c2p(rx_clk));
 sg13g2_IOPadOut16mA u_pad_tx_d (.pad(TX_D[0]), .c2p(low));
endmodule
