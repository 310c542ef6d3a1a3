VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 1074 BY 36 STEP 54 270 ;
COMPONENTS 28 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1000 5130 ) N ;
    - u_clock_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 2700 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 24000 8100 ) N ;
    - g0 INVx1_ASAP7_75t_R + PLACED ( 3998 1350 ) N ;
    - g1 INVx1_ASAP7_75t_R + PLACED ( 18008 4860 ) N ;
    - g2 NAND2x1_ASAP7_75t_R + PLACED ( 36020 9720 ) N ;
    - g3 BUFx2_ASAP7_75t_R + PLACED ( 30002 2160 ) N ;
    - spare_000_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 8000 5130 ) N ;
    - spare_000_inv_0 INVx1_ASAP7_75t_R + FIXED ( 9350 5130 ) N ;
    - spare_000_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 9512 5130 ) N ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 9728 5130 ) N ;
    - spare_000_icg_0 ICGx1_ASAP7_75t_R + FIXED ( 8000 5400 ) FS ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 9350 5400 ) FS ;
    - spare_000_inv_1 INVx1_ASAP7_75t_R + FIXED ( 9674 5400 ) FS ;
    - spare_000_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 9836 5400 ) FS ;
    - spare_001_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 28000 5130 ) N ;
    - spare_001_inv_0 INVx1_ASAP7_75t_R + FIXED ( 29350 5130 ) N ;
    - spare_001_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 29512 5130 ) N ;
    - spare_001_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 29728 5130 ) N ;
    - spare_001_icg_0 ICGx1_ASAP7_75t_R + FIXED ( 28000 5400 ) FS ;
    - spare_001_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 29350 5400 ) FS ;
    - spare_001_inv_1 INVx1_ASAP7_75t_R + FIXED ( 29674 5400 ) FS ;
    - spare_001_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 29836 5400 ) FS ;
    - clkbuf_leaf_0_gclk BUFx2_ASAP7_75t_R + PLACED ( 20006 5670 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 1108 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1162 1080 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
    - result + NET result + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 17 ;
    - core_clk ( PIN core_clk ) ( u_clock_gate.u_icg CLK ) + USE CLOCK ;
    - gclk ( u_clock_gate.u_icg GCLK ) ( clkbuf_leaf_0_gclk A ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_clock_gate.u_icg SE ) ( r0 SE ) ( r1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL ;
    - chain_0 ( r0 QN ) ( r1 SI ) ( g1 A ) + USE SIGNAL ;
    - scan_out[0] ( r1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - enable ( PIN enable ) ( g0 A ) + USE SIGNAL ;
    - n0 ( g0 Y ) ( u_clock_gate.u_icg ENA ) ( g2 A ) + USE SIGNAL
      + ROUTED M2 ( 4080 1485 ) ( * 1215 )
      NEW M3 ( 4080 1215 ) ( 2500 * ) M2_M1 ;
    - n1 ( g1 Y ) ( r0 D ) ( g2 B ) ( spare_001_nor2_0 A ) + USE SIGNAL ;
    - n2 ( g2 Y ) ( r1 D ) + USE SIGNAL ;
    - eco_0 ( spare_001_nor2_0 Y ) ( g3 A ) + USE SIGNAL ;
    - result ( g3 Y ) ( PIN result ) + USE SIGNAL ;
    - spare_000_low_0 ( spare_000_tie_0 L ) ( spare_000_flop_0 D ) ( spare_000_flop_0 SE ) ( spare_000_flop_0 SI ) ( spare_000_inv_0 A ) ( spare_000_nor2_0 A ) ( spare_000_nor2_0 B ) + USE SIGNAL
      + ROUTED M1 ( 9593 5265 ) ( 9430 * )
      NEW M2 ( 9430 5265 ) ( 8500 * ) ;
    - spare_000_low_1 ( spare_000_tie_1 L ) ( spare_000_icg_0 CLK ) ( spare_000_icg_0 ENA ) ( spare_000_icg_0 SE ) ( spare_000_nand2_0 A ) ( spare_000_nand2_0 B ) ( spare_000_inv_1 A ) + USE SIGNAL ;
    - spare_001_low_0 ( spare_001_tie_0 L ) ( spare_001_flop_0 D ) ( spare_001_flop_0 SE ) ( spare_001_flop_0 SI ) ( spare_001_inv_0 A ) ( spare_001_nor2_0 B ) + USE SIGNAL ;
    - spare_001_low_1 ( spare_001_tie_1 L ) ( spare_001_icg_0 CLK ) ( spare_001_icg_0 ENA ) ( spare_001_icg_0 SE ) ( spare_001_nand2_0 A ) ( spare_001_nand2_0 B ) ( spare_001_inv_1 A ) + USE SIGNAL ;
    - clknet_leaf_0_gclk ( clkbuf_leaf_0_gclk Y ) ( r0 CLK ) ( r1 CLK ) ( spare_000_flop_0 CLK ) ( spare_001_flop_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
