# Bad input: placement of chip.v, with the window's first read register and TX_D[5]'s
# out_r register far from where they belong. Only the components are given.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doune_fbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2144520 2144520 ) ;
COMPONENTS 54 ;
    - u_pad_clk.u_pad sg13g2_IOPadIn + FIXED ( 692000 1824000 ) FS ;
    - u_core.u_symsync.u_window.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400000 1700000 ) N ;
    - repeater0 sg13g2_buf_1 + PLACED ( 420000 1450000 ) N ;
    - u_core.u_symsync.product_old_raw_q\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 400000 1200000 ) N ;
    - gate0 sg13g2_and2_1 + PLACED ( 420000 1690000 ) N ;
    - u_core.u_symsync.product_old_raw_q\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 430000 1690000 ) N ;
    - u_core.u_tx_if.out_f\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 474000 ) N ;
    - u_core.u_tx_if.out_r\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 478000 ) N ;
    - u_core.u_tx_if.data_0 sg13g2_xor2_1 + PLACED ( 1720000 474000 ) N ;
    - u_pad_tx_d_0.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 438000 ) W ;
    - u_core.u_tx_if.out_f\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 573000 ) N ;
    - u_core.u_tx_if.out_r\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 577000 ) N ;
    - u_core.u_tx_if.data_1 sg13g2_xor2_1 + PLACED ( 1720000 573000 ) N ;
    - u_pad_tx_d_1.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 537000 ) W ;
    - u_core.u_tx_if.out_f\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 672000 ) N ;
    - u_core.u_tx_if.out_r\[2\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 676000 ) N ;
    - u_core.u_tx_if.data_2 sg13g2_xor2_1 + PLACED ( 1720000 672000 ) N ;
    - u_pad_tx_d_2.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 636000 ) W ;
    - u_core.u_tx_if.out_f\[3\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 771000 ) N ;
    - u_core.u_tx_if.out_r\[3\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 775000 ) N ;
    - u_core.u_tx_if.data_3 sg13g2_xor2_1 + PLACED ( 1720000 771000 ) N ;
    - u_pad_tx_d_3.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 735000 ) W ;
    - u_core.u_tx_if.out_f\[4\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 870000 ) N ;
    - u_core.u_tx_if.out_r\[4\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 874000 ) N ;
    - u_core.u_tx_if.data_4 sg13g2_xor2_1 + PLACED ( 1720000 870000 ) N ;
    - u_pad_tx_d_4.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 834000 ) W ;
    - u_core.u_tx_if.out_f\[5\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 969000 ) N ;
    - u_core.u_tx_if.out_r\[5\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1200000 973000 ) N ;
    - u_core.u_tx_if.data_5 sg13g2_xor2_1 + PLACED ( 1720000 969000 ) N ;
    - u_pad_tx_d_5.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 933000 ) W ;
    - u_core.u_tx_if.out_f\[6\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1068000 ) N ;
    - u_core.u_tx_if.out_r\[6\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1072000 ) N ;
    - u_core.u_tx_if.data_6 sg13g2_xor2_1 + PLACED ( 1720000 1068000 ) N ;
    - u_pad_tx_d_6.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 1032000 ) W ;
    - u_core.u_tx_if.out_f\[7\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1167000 ) N ;
    - u_core.u_tx_if.out_r\[7\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1171000 ) N ;
    - u_core.u_tx_if.data_7 sg13g2_xor2_1 + PLACED ( 1720000 1167000 ) N ;
    - u_pad_tx_d_7.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 1131000 ) W ;
    - u_core.u_tx_if.out_f\[8\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1266000 ) N ;
    - u_core.u_tx_if.out_r\[8\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1270000 ) N ;
    - u_core.u_tx_if.data_8 sg13g2_xor2_1 + PLACED ( 1720000 1266000 ) N ;
    - u_pad_tx_d_8.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 1230000 ) W ;
    - u_core.u_tx_if.out_f\[9\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1365000 ) N ;
    - u_core.u_tx_if.out_r\[9\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1369000 ) N ;
    - u_core.u_tx_if.data_9 sg13g2_xor2_1 + PLACED ( 1720000 1365000 ) N ;
    - u_pad_tx_d_9.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 1329000 ) W ;
    - u_core.u_tx_if.out_f\[10\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1464000 ) N ;
    - u_core.u_tx_if.out_r\[10\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1468000 ) N ;
    - u_core.u_tx_if.data_10 sg13g2_xor2_1 + PLACED ( 1720000 1464000 ) N ;
    - u_pad_tx_d_10.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 1428000 ) W ;
    - u_core.u_tx_if.out_f\[11\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1563000 ) N ;
    - u_core.u_tx_if.out_r\[11\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1700000 1567000 ) N ;
    - u_core.u_tx_if.data_11 sg13g2_xor2_1 + PLACED ( 1720000 1563000 ) N ;
    - u_pad_tx_d_11.u_pad sg13g2_IOPadOut16mA + FIXED ( 1824000 1527000 ) W ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
