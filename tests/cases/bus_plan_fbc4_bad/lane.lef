# Outline of fbc_lane_lp, enough to place the bad cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fbc_lane_lp
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 950.4 BY 325.08 ;
  PIN smp_in_i[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 9.14 0.72 9.34 ;
    END
  END smp_in_i[0]
  OBS
    LAYER Metal1 ;
      RECT 0 0 950.4 325.08 ;
  END
END fbc_lane_lp

END LIBRARY
