VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 5000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( u1 Y ) ( u2 A ) ( spare_000_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * )
      NEW M3 ( 3100 1200 ) ( * 2000 ) ;
    - b ( u2 Y ) ( spare_000_nand2_0 A ) + USE SIGNAL ;
    - spare_000_low_0 + USE SIGNAL ;
    - c ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 900 1300 ) ( 1000 * ) ;
END NETS
END DESIGN
