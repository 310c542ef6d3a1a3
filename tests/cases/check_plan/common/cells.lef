VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rou_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 40.000 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 19.988 39.700 20.012 40.000 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 10.000 40.000 10.024 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 20.000 40.000 20.024 ;
    END
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 11.000 40.000 11.024 ;
    END
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 21.000 40.000 21.024 ;
    END
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 12.000 40.000 12.024 ;
    END
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 22.000 40.000 22.024 ;
    END
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 13.000 40.000 13.024 ;
    END
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 23.000 40.000 23.024 ;
    END
  END scan_out[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 14.000 40.000 14.024 ;
    END
  END scan_in[4]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 24.000 40.000 24.024 ;
    END
  END scan_out[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 15.000 40.000 15.024 ;
    END
  END scan_in[5]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 25.000 40.000 25.024 ;
    END
  END scan_out[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 16.000 40.000 16.024 ;
    END
  END scan_in[6]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 26.000 40.000 26.024 ;
    END
  END scan_out[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 17.000 40.000 17.024 ;
    END
  END scan_in[7]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 39.700 27.000 40.000 27.024 ;
    END
  END scan_out[7]
  OBS
    LAYER M1 ;
      RECT 0 0 40 40 ;
    LAYER M2 ;
      RECT 0 0 40 40 ;
    LAYER M3 ;
      RECT 0 0 40 40 ;
    LAYER M4 ;
      RECT 0 0 40 40 ;
    LAYER M5 ;
      RECT 0 0 40 40 ;
  END
END rou_slice
MACRO fakeram_256x128
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 5.000 BY 18.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0 17.000 0.024 17.024 ;
    END
  END clk
END fakeram_256x128
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO DLLx1_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.810 BY 0.270 ;
END DLLx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.324 BY 0.270 ;
END BUFx2_ASAP7_75t_R
MACRO CELLBLOCK_CASE
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.000 BY 9.720 ;
END CELLBLOCK_CASE
END LIBRARY
