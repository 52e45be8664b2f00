# Outline of the lane, enough for the bad case's netlists
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fbc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 950.4 BY 325.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0 9.14 0.72 9.34 ;
    END
  END clk
END fbc_lane

END LIBRARY
