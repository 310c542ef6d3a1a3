VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rou_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 17 ;
    - u_slice0 rou_slice + FIXED ( 2000 2000 ) N ;
    - u_slice1 rou_slice + FIXED ( 58000 2000 ) FN ;
    - u_slice2 rou_slice + FIXED ( 2000 58000 ) FS ;
    - u_slice3 rou_slice + FIXED ( 58000 58000 ) S ;
    - u_desc_banks.u_sram0.u_macro fakeram_256x128 + FIXED ( 45000 21000 ) N ;
    - c0 NAND2xp5_ASAP7_75t_R + PLACED ( 43000 45000 ) N ;
    - c1 NAND2xp5_ASAP7_75t_R + PLACED ( 44000 45000 ) N ;
    - c2 NAND2xp5_ASAP7_75t_R + PLACED ( 45000 45000 ) N ;
    - c3 NAND2xp5_ASAP7_75t_R + PLACED ( 46000 45000 ) N ;
    - c4 NAND2xp5_ASAP7_75t_R + PLACED ( 47000 45000 ) N ;
    - c5 NAND2xp5_ASAP7_75t_R + PLACED ( 48000 45000 ) N ;
    - c6 NAND2xp5_ASAP7_75t_R + PLACED ( 49000 45000 ) N ;
    - c7 NAND2xp5_ASAP7_75t_R + PLACED ( 50000 45000 ) N ;
    - c8 NAND2xp5_ASAP7_75t_R + PLACED ( 51000 45000 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 43000 45270 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + PLACED ( 43000 45540 ) N ;
    - t0 INVx1_ASAP7_75t_SL + PLACED ( 44000 45540 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
