VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO tdec
  CLASS BLOCK ;
  SIZE 2933.28 BY 1833.3 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 917.13 1 917.43 ;
    END
  END clk
END tdec
END LIBRARY
