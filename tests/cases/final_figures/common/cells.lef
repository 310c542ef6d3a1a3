VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END asap7sc7p5t

MACRO NAND2xp5_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
  SITE asap7sc7p5t ;
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END NAND2xp5_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
END INVx1_ASAP7_75t_R

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
END INVx1_ASAP7_75t_SL

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.000 BY 0.270 ;
END BUFx2_ASAP7_75t_R

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 1.000 BY 0.270 ;
END TAPCELL_ASAP7_75t_R

MACRO DECAPx10_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.000 BY 0.270 ;
END DECAPx10_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 1.000 BY 0.270 ;
END FILLER_ASAP7_75t_R

END LIBRARY
