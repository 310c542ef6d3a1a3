VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rou_slice
  CLASS BLOCK ;
  SIZE 40.000 BY 40.000 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.988 39.700 20.012 40.000 ;
    END
  END core_clk
END rou_slice

END LIBRARY
