# Bad input: doune_fbc4's macros with the lane stack moved against the core's
# east edge, so that no launch column is left beside TX_D.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doune_fbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2363760 2363760 ) ;
ROW ROW_1 CoreSite 372960 370440 N DO 3370 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 372960 1984500 FS DO 3370 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_core.g_lane\[0\].u_lane fbc_lane_lp + FIXED ( 1040160 559440 ) N ;
    - u_core.g_lane\[1\].u_lane fbc_lane_lp + FIXED ( 1040160 884520 ) N ;
    - u_core.g_lane\[2\].u_lane fbc_lane_lp + FIXED ( 1040160 1209600 ) N ;
    - u_core.g_lane\[3\].u_lane fbc_lane_lp + FIXED ( 1040160 1534680 ) N ;
    - u_core.u_estimator.u_accumulator.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 372960 1923920 ) N ;
    - u_core.u_estimator.u_capture_a.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 372960 370440 ) FS ;
    - u_core.u_estimator.u_capture_b.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1009440 370440 ) FS ;
    - u_core.u_symsync.u_residual.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 440640 1629180 ) N ;
    - u_core.u_symsync.u_window.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1197600 1923920 ) N ;
    - u_core.u_cancel.t_i\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 930000 610000 ) N ;
    - u_core.u_tx_fifo.slot_i\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1940000 500000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - u_core.u_cancel.t_i\[0\] ( u_core.u_cancel.t_i\[0\]$_DFF_P_ Q ) ( u_core.u_tx_fifo.slot_i\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal4 ( 935000 611000 ) ( * 520000 )
      NEW Metal5 ( 935000 520000 ) ( 1941000 * ) ;
END NETS
END DESIGN
