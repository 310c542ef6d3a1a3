VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 270 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2700 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - u_merge_words.u_copy_a.u_macro fakeregfile_128x64 + FIXED ( 540 270 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
    - TAP_TAPCELL_ROW_1 TAPCELL_ASAP7_75t_R + PLACED ( 540 1890 ) N ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3700 270 ) N ;
    - g0 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - g1 NAND2xp5_ASAP7_75t_R + PLACED ( 3700 540 ) N ;
    - g2 NAND2xp5_ASAP7_75t_R + PLACED ( 4700 540 ) N ;
    - g3 NAND2xp5_ASAP7_75t_R + PLACED ( 5700 540 ) N ;
    - g4 NAND2xp5_ASAP7_75t_R + PLACED ( 6700 540 ) N ;
    - g5 NAND2xp5_ASAP7_75t_R + PLACED ( 7700 540 ) N ;
    - g6 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 810 ) N ;
    - g7 NAND2xp5_ASAP7_75t_R + PLACED ( 3700 810 ) N ;
    - g8 NAND2xp5_ASAP7_75t_R + PLACED ( 4700 810 ) N ;
    - g9 NAND2xp5_ASAP7_75t_R + PLACED ( 5700 810 ) N ;
    - g10 NAND2xp5_ASAP7_75t_R + PLACED ( 6700 810 ) N ;
    - g11 NAND2xp5_ASAP7_75t_R + PLACED ( 7700 810 ) N ;
    - g12 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - g13 NAND2xp5_ASAP7_75t_R + PLACED ( 3700 1080 ) N ;
    - spare_000_inv_0 INVx1_ASAP7_75t_R + FIXED ( 2700 2160 ) N ;
    - spare_000_inv_1 INVx1_ASAP7_75t_R + FIXED ( 3700 2160 ) N ;
    - spare_000_inv_2 INVx1_ASAP7_75t_R + FIXED ( 4700 2160 ) N ;
    - spare_000_inv_3 INVx1_ASAP7_75t_R + FIXED ( 5700 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
