# Placement of lane.v in the lane's outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 950400 325080 ) ;
COMPONENTS 2 ;
    - u_coef_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 0 260720 ) N ;
    - word\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 5000 40000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
