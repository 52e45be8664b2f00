# Bad input: the slack file gives bit 0 of the bus u_core.u_cancel.t_i, which runs 990 um across a 1440 um core, a negative worst slack.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doune_fbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1440000 1440000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 1436220 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_core.u_cancel.t_i\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 10080 0 ) N ;
    - u_core.u_cancel.t_i\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 10080 0 ) N ;
    - repeater0 sg13g2_buf_4 + PLACED ( 500160 0 ) N ;
    - u_core.u_tx_if.out_f\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1000320 0 ) N ;
    - u_core.u_tx_if.out_f\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1000320 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - u_core.u_cancel.t_i\[0\] ( u_core.u_cancel.t_i\[0\]$_DFF_P_ Q ) ( repeater0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 12000 1000 ) ( 501000 * ) ;
    - net1 ( repeater0 X ) ( u_core.u_tx_if.out_f\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal3 ( 501000 1000 ) ( 1001000 * ) ;
    - u_core.u_cancel.t_i\[1\] ( u_core.u_cancel.t_i\[1\]$_DFF_P_ Q ) ( u_core.u_tx_if.out_f\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal4 ( 12000 2000 ) ( 1001000 * ) ;
END NETS
END DESIGN
