# Bad input: the transmit FIFO's two-bit pointer wr_gray runs 550 um down the
# east column into its synchronizer, and hold repair has put a delay cell in
# front of bit 1 of the first stage. two_rows.toml still lists the pointer and
# the first stage as two buses.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doune_fbc3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2144520 2144520 ) ;
ROW ROW_1 CoreSite 372960 370440 N DO 2913 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 372960 1765260 FS DO 2913 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_core.g_lane\[0\].u_lane fbc_lane + FIXED ( 748320 827820 ) N ;
    - u_core.g_lane\[1\].u_lane fbc_lane + FIXED ( 748320 1152900 ) N ;
    - u_core.u_estimator.u_accumulator.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 748320 721980 ) N ;
    - u_core.u_estimator.u_capture_a.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 538080 370440 ) FS ;
    - u_core.u_estimator.u_capture_b.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1174560 370440 ) FS ;
    - u_core.u_symsync.u_residual.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 372960 1577700 ) N ;
    - u_core.u_symsync.u_window.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 986400 1704680 ) N ;
    - u_core.u_tx_fifo.wr_gray\[0\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 1720000 1450000 ) N ;
    - u_core.u_tx_fifo.wr_gray\[1\]$_DFFE_PN0P_ sg13g2_dfrbpq_1 + PLACED ( 1720000 1453780 ) N ;
    - hold1 sg13g2_dlygate4sd1_1 + PLACED ( 1740000 910000 ) N ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage1\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1720000 900000 ) N ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage1\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1720000 903780 ) N ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage2\[0\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1720000 880000 ) N ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage2\[1\]$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1720000 883780 ) N ;
    - _100_ sg13g2_xor2_1 + PLACED ( 1710000 870000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 7 ;
    - u_core.u_tx_fifo.wr_gray\[0\] ( u_core.u_tx_fifo.wr_gray\[0\]$_DFFE_PN0P_ Q ) ( u_core.u_tx_fifo.u_count_sync.sync_stage1\[0\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal4 ( 1735000 1451000 ) ( * 901000 ) ;
    - u_core.u_tx_fifo.wr_gray\[1\] ( u_core.u_tx_fifo.wr_gray\[1\]$_DFFE_PN0P_ Q ) ( hold1 A ) + USE SIGNAL
      + ROUTED Metal4 ( 1737000 1454780 ) ( * 911000 ) ;
    - net1 ( hold1 X ) ( u_core.u_tx_fifo.u_count_sync.sync_stage1\[1\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 1742000 911000 ) ( * 904780 ) ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage1\[0\] ( u_core.u_tx_fifo.u_count_sync.sync_stage1\[0\]$_DFF_PN0_ Q ) ( u_core.u_tx_fifo.u_count_sync.sync_stage2\[0\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 1733000 901000 ) ( * 881000 ) ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage1\[1\] ( u_core.u_tx_fifo.u_count_sync.sync_stage1\[1\]$_DFF_PN0_ Q ) ( u_core.u_tx_fifo.u_count_sync.sync_stage2\[1\]$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 1731000 904780 ) ( * 884780 ) ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage2\[0\] ( u_core.u_tx_fifo.u_count_sync.sync_stage2\[0\]$_DFF_PN0_ Q ) ( _100_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 1733000 881000 ) ( * 871000 ) ;
    - u_core.u_tx_fifo.u_count_sync.sync_stage2\[1\] ( u_core.u_tx_fifo.u_count_sync.sync_stage2\[1\]$_DFF_PN0_ Q ) ( _100_ B ) + USE SIGNAL
      + ROUTED Metal2 ( 1731000 884780 ) ( * 872000 ) ;
END NETS
END DESIGN
