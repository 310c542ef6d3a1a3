VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rou_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 128 ;
    - u_slice0 rou_slice + FIXED ( 2000 2000 ) N ;
    - u_slice1 rou_slice + FIXED ( 58000 2000 ) FN ;
    - u_slice2 rou_slice + FIXED ( 2000 58000 ) FS ;
    - u_slice3 rou_slice + FIXED ( 58000 58000 ) S ;
    - bank0 fakeram_256x128 + FIXED ( 43000 22000 ) N ;
    - bank1 fakeram_256x128 + FIXED ( 52000 22000 ) N ;
    - bank2 fakeram_256x128 + FIXED ( 43000 60000 ) S ;
    - bank3 fakeram_256x128 + FIXED ( 52000 60000 ) FS ;
    - block0 CELLBLOCK_CASE + PLACED ( 2000 44000 ) N ;
    - block1 CELLBLOCK_CASE + PLACED ( 12500 44000 ) N ;
    - block2 CELLBLOCK_CASE + PLACED ( 23000 44000 ) N ;
    - block3 CELLBLOCK_CASE + PLACED ( 33500 44000 ) N ;
    - block4 CELLBLOCK_CASE + PLACED ( 44000 44000 ) N ;
    - block5 CELLBLOCK_CASE + PLACED ( 54500 44000 ) N ;
    - block6 CELLBLOCK_CASE + PLACED ( 65000 44000 ) N ;
    - block7 CELLBLOCK_CASE + PLACED ( 75500 44000 ) N ;
    - block8 CELLBLOCK_CASE + PLACED ( 86000 44000 ) N ;
    - block9 CELLBLOCK_CASE + PLACED ( 45000 2000 ) N ;
    - block10 CELLBLOCK_CASE + PLACED ( 45000 12000 ) N ;
    - block11 CELLBLOCK_CASE + PLACED ( 45000 22000 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 46000 6000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 47000 7000 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 48000 8000 ) N ;
    - scan_lockup_2 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 49000 9000 ) N ;
    - scan_lockup_3 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - scan_lockup_4 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 51000 11000 ) N ;
    - scan_lockup_5 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f6 SDFHx1_ASAP7_75t_R + PLACED ( 52000 12000 ) N ;
    - scan_lockup_6 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f7 SDFHx1_ASAP7_75t_R + PLACED ( 45000 13000 ) N ;
    - scan_lockup_7 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f8 SDFHx1_ASAP7_75t_R + PLACED ( 46000 14000 ) N ;
    - scan_lockup_8 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f9 SDFHx1_ASAP7_75t_R + PLACED ( 47000 15000 ) N ;
    - scan_lockup_9 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 48000 16000 ) N ;
    - scan_lockup_10 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f11 SDFHx1_ASAP7_75t_R + PLACED ( 49000 17000 ) N ;
    - scan_lockup_11 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f12 SDFHx1_ASAP7_75t_R + PLACED ( 50000 18000 ) N ;
    - scan_lockup_12 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f13 SDFHx1_ASAP7_75t_R + PLACED ( 51000 19000 ) N ;
    - scan_lockup_13 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f14 SDFHx1_ASAP7_75t_R + PLACED ( 52000 5000 ) N ;
    - scan_lockup_14 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f15 SDFHx1_ASAP7_75t_R + PLACED ( 45000 6000 ) N ;
    - scan_lockup_15 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f16 SDFHx1_ASAP7_75t_R + PLACED ( 46000 7000 ) N ;
    - scan_lockup_16 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f17 SDFHx1_ASAP7_75t_R + PLACED ( 47000 8000 ) N ;
    - scan_lockup_17 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f18 SDFHx1_ASAP7_75t_R + PLACED ( 48000 9000 ) N ;
    - scan_lockup_18 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f19 SDFHx1_ASAP7_75t_R + PLACED ( 49000 10000 ) N ;
    - scan_lockup_19 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f20 SDFHx1_ASAP7_75t_R + PLACED ( 50000 11000 ) N ;
    - scan_lockup_20 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f21 SDFHx1_ASAP7_75t_R + PLACED ( 51000 12000 ) N ;
    - scan_lockup_21 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f22 SDFHx1_ASAP7_75t_R + PLACED ( 52000 13000 ) N ;
    - scan_lockup_22 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f23 SDFHx1_ASAP7_75t_R + PLACED ( 45000 14000 ) N ;
    - scan_lockup_23 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f24 SDFHx1_ASAP7_75t_R + PLACED ( 46000 15000 ) N ;
    - scan_lockup_24 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f25 SDFHx1_ASAP7_75t_R + PLACED ( 47000 16000 ) N ;
    - scan_lockup_25 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f26 SDFHx1_ASAP7_75t_R + PLACED ( 48000 17000 ) N ;
    - scan_lockup_26 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f27 SDFHx1_ASAP7_75t_R + PLACED ( 49000 18000 ) N ;
    - scan_lockup_27 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f28 SDFHx1_ASAP7_75t_R + PLACED ( 50000 19000 ) N ;
    - scan_lockup_28 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f29 SDFHx1_ASAP7_75t_R + PLACED ( 51000 5000 ) N ;
    - scan_lockup_29 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f30 SDFHx1_ASAP7_75t_R + PLACED ( 52000 6000 ) N ;
    - scan_lockup_30 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f31 SDFHx1_ASAP7_75t_R + PLACED ( 45000 7000 ) N ;
    - scan_lockup_31 DLLx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - f32 SDFHx1_ASAP7_75t_R + PLACED ( 46000 8000 ) N ;
    - f33 SDFHx1_ASAP7_75t_R + PLACED ( 47000 9000 ) N ;
    - f34 SDFHx1_ASAP7_75t_R + PLACED ( 48000 10000 ) N ;
    - f35 SDFHx1_ASAP7_75t_R + PLACED ( 49000 11000 ) N ;
    - f36 SDFHx1_ASAP7_75t_R + PLACED ( 50000 12000 ) N ;
    - f37 SDFHx1_ASAP7_75t_R + PLACED ( 51000 13000 ) N ;
    - f38 SDFHx1_ASAP7_75t_R + PLACED ( 52000 14000 ) N ;
    - f39 SDFHx1_ASAP7_75t_R + PLACED ( 45000 15000 ) N ;
    - f40 SDFHx1_ASAP7_75t_R + PLACED ( 46000 16000 ) N ;
    - f41 SDFHx1_ASAP7_75t_R + PLACED ( 47000 17000 ) N ;
    - f42 SDFHx1_ASAP7_75t_R + PLACED ( 48000 18000 ) N ;
    - f43 SDFHx1_ASAP7_75t_R + PLACED ( 49000 19000 ) N ;
    - f44 SDFHx1_ASAP7_75t_R + PLACED ( 50000 5000 ) N ;
    - f45 SDFHx1_ASAP7_75t_R + PLACED ( 51000 6000 ) N ;
    - f46 SDFHx1_ASAP7_75t_R + PLACED ( 52000 7000 ) N ;
    - f47 SDFHx1_ASAP7_75t_R + PLACED ( 45000 8000 ) N ;
    - f48 SDFHx1_ASAP7_75t_R + PLACED ( 46000 9000 ) N ;
    - f49 SDFHx1_ASAP7_75t_R + PLACED ( 47000 10000 ) N ;
    - f50 SDFHx1_ASAP7_75t_R + PLACED ( 48000 11000 ) N ;
    - f51 SDFHx1_ASAP7_75t_R + PLACED ( 49000 12000 ) N ;
    - f52 SDFHx1_ASAP7_75t_R + PLACED ( 50000 13000 ) N ;
    - f53 SDFHx1_ASAP7_75t_R + PLACED ( 51000 14000 ) N ;
    - f54 SDFHx1_ASAP7_75t_R + PLACED ( 52000 15000 ) N ;
    - f55 SDFHx1_ASAP7_75t_R + PLACED ( 45000 16000 ) N ;
    - f56 SDFHx1_ASAP7_75t_R + PLACED ( 46000 17000 ) N ;
    - f57 SDFHx1_ASAP7_75t_R + PLACED ( 47000 18000 ) N ;
    - f58 SDFHx1_ASAP7_75t_R + PLACED ( 48000 19000 ) N ;
    - f59 SDFHx1_ASAP7_75t_R + PLACED ( 49000 5000 ) N ;
    - f60 SDFHx1_ASAP7_75t_R + PLACED ( 50000 6000 ) N ;
    - f61 SDFHx1_ASAP7_75t_R + PLACED ( 51000 7000 ) N ;
    - f62 SDFHx1_ASAP7_75t_R + PLACED ( 52000 8000 ) N ;
    - f63 SDFHx1_ASAP7_75t_R + PLACED ( 45000 9000 ) N ;
    - f64 SDFHx1_ASAP7_75t_R + PLACED ( 46000 10000 ) N ;
    - f65 SDFHx1_ASAP7_75t_R + PLACED ( 47000 11000 ) N ;
    - f66 SDFHx1_ASAP7_75t_R + PLACED ( 48000 12000 ) N ;
    - f67 SDFHx1_ASAP7_75t_R + PLACED ( 49000 13000 ) N ;
    - f68 SDFHx1_ASAP7_75t_R + PLACED ( 50000 14000 ) N ;
    - f69 SDFHx1_ASAP7_75t_R + PLACED ( 51000 15000 ) N ;
    - f70 SDFHx1_ASAP7_75t_R + PLACED ( 52000 16000 ) N ;
    - f71 SDFHx1_ASAP7_75t_R + PLACED ( 45000 17000 ) N ;
    - f72 SDFHx1_ASAP7_75t_R + PLACED ( 46000 18000 ) N ;
    - f73 SDFHx1_ASAP7_75t_R + PLACED ( 47000 19000 ) N ;
    - f74 SDFHx1_ASAP7_75t_R + PLACED ( 48000 5000 ) N ;
    - f75 SDFHx1_ASAP7_75t_R + PLACED ( 49000 6000 ) N ;
END COMPONENTS
PINS 91 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 24 )
        + PLACED ( 50000 0 ) N ;
    - cmp0_valid + NET cmp0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 43000 ) N ;
    - cmp0_ready + NET cmp0_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 44000 ) N ;
    - cmp1_valid + NET cmp1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 45000 ) N ;
    - cmp1_ready + NET cmp1_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 46000 ) N ;
    - cmp2_valid + NET cmp2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 47000 ) N ;
    - cmp2_ready + NET cmp2_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 48000 ) N ;
    - cmp3_valid + NET cmp3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 49000 ) N ;
    - cmp3_ready + NET cmp3_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 50000 ) N ;
    - cmp4_valid + NET cmp4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 43000 ) N ;
    - cmp4_ready + NET cmp4_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 44000 ) N ;
    - cmp5_valid + NET cmp5_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 45000 ) N ;
    - cmp5_ready + NET cmp5_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 46000 ) N ;
    - cmp6_valid + NET cmp6_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 47000 ) N ;
    - cmp6_ready + NET cmp6_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 48000 ) N ;
    - cmp7_valid + NET cmp7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 49000 ) N ;
    - cmp7_ready + NET cmp7_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 100000 50000 ) N ;
    - rel_valid + NET rel_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48000 100000 ) N ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 42500 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 42600 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 42700 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 42800 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 42900 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43100 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43200 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43300 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43400 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43500 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43600 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43700 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43800 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 43900 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44100 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44200 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44300 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44400 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44500 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44600 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44700 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44800 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 44900 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45100 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45200 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45300 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45400 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45500 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45600 0 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45700 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45800 0 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 45900 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46000 0 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46100 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46200 0 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46300 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46400 0 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46500 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46600 0 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46700 0 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46800 0 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 46900 0 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47000 0 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47100 0 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47200 0 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47300 0 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47400 0 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47500 0 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47600 0 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47700 0 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47800 0 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 47900 0 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48000 0 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48100 0 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48200 0 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48300 0 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48400 0 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48500 0 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48600 0 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48700 0 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48800 0 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 48900 0 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49000 0 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49100 0 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49200 0 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49300 0 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49400 0 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49500 0 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 49600 0 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 0 0 ) ( 42000 42000 ) ;
    - PLACEMENT RECT ( 58000 0 ) ( 100000 42000 ) ;
    - PLACEMENT RECT ( 0 58000 ) ( 42000 100000 ) ;
    - PLACEMENT RECT ( 58000 58000 ) ( 100000 100000 ) ;
END BLOCKAGES
NETS 176 ;
    - n_scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - n_f0 ( f0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - n_scan_lockup_0 ( scan_lockup_0 Q ) ( f0 SI ) + USE SIGNAL ;
    - n_scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - n_f1 ( f1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - n_scan_lockup_1 ( scan_lockup_1 Q ) ( f1 SI ) + USE SIGNAL ;
    - n_scan_in[2] ( PIN scan_in[2] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - n_f2 ( f2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - n_scan_lockup_2 ( scan_lockup_2 Q ) ( f2 SI ) + USE SIGNAL ;
    - n_scan_in[3] ( PIN scan_in[3] ) ( u_slice0 scan_in[3] ) + USE SIGNAL ;
    - n_f3 ( f3 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - n_scan_lockup_3 ( scan_lockup_3 Q ) ( f3 SI ) + USE SIGNAL ;
    - n_scan_in[4] ( PIN scan_in[4] ) ( u_slice0 scan_in[4] ) + USE SIGNAL ;
    - n_f4 ( f4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - n_scan_lockup_4 ( scan_lockup_4 Q ) ( f4 SI ) + USE SIGNAL ;
    - n_scan_in[5] ( PIN scan_in[5] ) ( u_slice0 scan_in[5] ) + USE SIGNAL ;
    - n_f5 ( f5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - n_scan_lockup_5 ( scan_lockup_5 Q ) ( f5 SI ) + USE SIGNAL ;
    - n_scan_in[6] ( PIN scan_in[6] ) ( u_slice0 scan_in[6] ) + USE SIGNAL ;
    - n_f6 ( f6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - n_scan_lockup_6 ( scan_lockup_6 Q ) ( f6 SI ) + USE SIGNAL ;
    - n_scan_in[7] ( PIN scan_in[7] ) ( u_slice0 scan_in[7] ) + USE SIGNAL ;
    - n_f7 ( f7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - n_scan_lockup_7 ( scan_lockup_7 Q ) ( f7 SI ) + USE SIGNAL ;
    - n_scan_in[8] ( PIN scan_in[8] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - n_f8 ( f8 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - n_scan_lockup_8 ( scan_lockup_8 Q ) ( f8 SI ) + USE SIGNAL ;
    - n_scan_in[9] ( PIN scan_in[9] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - n_f9 ( f9 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - n_scan_lockup_9 ( scan_lockup_9 Q ) ( f9 SI ) + USE SIGNAL ;
    - n_scan_in[10] ( PIN scan_in[10] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - n_f10 ( f10 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - n_scan_lockup_10 ( scan_lockup_10 Q ) ( f10 SI ) + USE SIGNAL ;
    - n_scan_in[11] ( PIN scan_in[11] ) ( u_slice1 scan_in[3] ) + USE SIGNAL ;
    - n_f11 ( f11 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - n_scan_lockup_11 ( scan_lockup_11 Q ) ( f11 SI ) + USE SIGNAL ;
    - n_scan_in[12] ( PIN scan_in[12] ) ( u_slice1 scan_in[4] ) + USE SIGNAL ;
    - n_f12 ( f12 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - n_scan_lockup_12 ( scan_lockup_12 Q ) ( f12 SI ) + USE SIGNAL ;
    - n_scan_in[13] ( PIN scan_in[13] ) ( u_slice1 scan_in[5] ) + USE SIGNAL ;
    - n_f13 ( f13 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - n_scan_lockup_13 ( scan_lockup_13 Q ) ( f13 SI ) + USE SIGNAL ;
    - n_scan_in[14] ( PIN scan_in[14] ) ( u_slice1 scan_in[6] ) + USE SIGNAL ;
    - n_f14 ( f14 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - n_scan_lockup_14 ( scan_lockup_14 Q ) ( f14 SI ) + USE SIGNAL ;
    - n_scan_in[15] ( PIN scan_in[15] ) ( u_slice1 scan_in[7] ) + USE SIGNAL ;
    - n_f15 ( f15 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - n_scan_lockup_15 ( scan_lockup_15 Q ) ( f15 SI ) + USE SIGNAL ;
    - n_scan_in[16] ( PIN scan_in[16] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - n_f16 ( f16 QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - n_scan_lockup_16 ( scan_lockup_16 Q ) ( f16 SI ) + USE SIGNAL ;
    - n_scan_in[17] ( PIN scan_in[17] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - n_f17 ( f17 QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - n_scan_lockup_17 ( scan_lockup_17 Q ) ( f17 SI ) + USE SIGNAL ;
    - n_scan_in[18] ( PIN scan_in[18] ) ( u_slice2 scan_in[2] ) + USE SIGNAL ;
    - n_f18 ( f18 QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - n_scan_lockup_18 ( scan_lockup_18 Q ) ( f18 SI ) + USE SIGNAL ;
    - n_scan_in[19] ( PIN scan_in[19] ) ( u_slice2 scan_in[3] ) + USE SIGNAL ;
    - n_f19 ( f19 QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - n_scan_lockup_19 ( scan_lockup_19 Q ) ( f19 SI ) + USE SIGNAL ;
    - n_scan_in[20] ( PIN scan_in[20] ) ( u_slice2 scan_in[4] ) + USE SIGNAL ;
    - n_f20 ( f20 QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - n_scan_lockup_20 ( scan_lockup_20 Q ) ( f20 SI ) + USE SIGNAL ;
    - n_scan_in[21] ( PIN scan_in[21] ) ( u_slice2 scan_in[5] ) + USE SIGNAL ;
    - n_f21 ( f21 QN ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - n_scan_lockup_21 ( scan_lockup_21 Q ) ( f21 SI ) + USE SIGNAL ;
    - n_scan_in[22] ( PIN scan_in[22] ) ( u_slice2 scan_in[6] ) + USE SIGNAL ;
    - n_f22 ( f22 QN ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - n_scan_lockup_22 ( scan_lockup_22 Q ) ( f22 SI ) + USE SIGNAL ;
    - n_scan_in[23] ( PIN scan_in[23] ) ( u_slice2 scan_in[7] ) + USE SIGNAL ;
    - n_f23 ( f23 QN ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - n_scan_lockup_23 ( scan_lockup_23 Q ) ( f23 SI ) + USE SIGNAL ;
    - n_scan_in[24] ( PIN scan_in[24] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - n_f24 ( f24 QN ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - n_scan_lockup_24 ( scan_lockup_24 Q ) ( f24 SI ) + USE SIGNAL ;
    - n_scan_in[25] ( PIN scan_in[25] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - n_f25 ( f25 QN ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - n_scan_lockup_25 ( scan_lockup_25 Q ) ( f25 SI ) + USE SIGNAL ;
    - n_scan_in[26] ( PIN scan_in[26] ) ( u_slice3 scan_in[2] ) + USE SIGNAL ;
    - n_f26 ( f26 QN ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - n_scan_lockup_26 ( scan_lockup_26 Q ) ( f26 SI ) + USE SIGNAL ;
    - n_scan_in[27] ( PIN scan_in[27] ) ( u_slice3 scan_in[3] ) + USE SIGNAL ;
    - n_f27 ( f27 QN ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - n_scan_lockup_27 ( scan_lockup_27 Q ) ( f27 SI ) + USE SIGNAL ;
    - n_scan_in[28] ( PIN scan_in[28] ) ( u_slice3 scan_in[4] ) + USE SIGNAL ;
    - n_f28 ( f28 QN ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - n_scan_lockup_28 ( scan_lockup_28 Q ) ( f28 SI ) + USE SIGNAL ;
    - n_scan_in[29] ( PIN scan_in[29] ) ( u_slice3 scan_in[5] ) + USE SIGNAL ;
    - n_f29 ( f29 QN ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - n_scan_lockup_29 ( scan_lockup_29 Q ) ( f29 SI ) + USE SIGNAL ;
    - n_scan_in[30] ( PIN scan_in[30] ) ( u_slice3 scan_in[6] ) + USE SIGNAL ;
    - n_f30 ( f30 QN ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - n_scan_lockup_30 ( scan_lockup_30 Q ) ( f30 SI ) + USE SIGNAL ;
    - n_scan_in[31] ( PIN scan_in[31] ) ( u_slice3 scan_in[7] ) + USE SIGNAL ;
    - n_f31 ( f31 QN ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - n_scan_lockup_31 ( scan_lockup_31 Q ) ( f31 SI ) + USE SIGNAL ;
    - n_scan_in[32] ( PIN scan_in[32] ) ( f32 SI ) + USE SIGNAL ;
    - n_f32 ( f32 QN ) ( f33 SI ) + USE SIGNAL ;
    - n_f33 ( f33 QN ) ( f34 SI ) + USE SIGNAL ;
    - n_f34 ( f34 QN ) ( f35 SI ) + USE SIGNAL ;
    - n_f35 ( f35 QN ) ( f36 SI ) + USE SIGNAL ;
    - n_f36 ( f36 QN ) ( f37 SI ) + USE SIGNAL ;
    - n_f37 ( f37 QN ) ( f38 SI ) + USE SIGNAL ;
    - n_f38 ( f38 QN ) ( f39 SI ) + USE SIGNAL ;
    - n_f39 ( f39 QN ) ( f40 SI ) + USE SIGNAL ;
    - n_f40 ( f40 QN ) ( f41 SI ) + USE SIGNAL ;
    - n_f41 ( f41 QN ) ( f42 SI ) + USE SIGNAL ;
    - n_f42 ( f42 QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - n_scan_in[33] ( PIN scan_in[33] ) ( f43 SI ) + USE SIGNAL ;
    - n_f43 ( f43 QN ) ( f44 SI ) + USE SIGNAL ;
    - n_f44 ( f44 QN ) ( f45 SI ) + USE SIGNAL ;
    - n_f45 ( f45 QN ) ( f46 SI ) + USE SIGNAL ;
    - n_f46 ( f46 QN ) ( f47 SI ) + USE SIGNAL ;
    - n_f47 ( f47 QN ) ( f48 SI ) + USE SIGNAL ;
    - n_f48 ( f48 QN ) ( f49 SI ) + USE SIGNAL ;
    - n_f49 ( f49 QN ) ( f50 SI ) + USE SIGNAL ;
    - n_f50 ( f50 QN ) ( f51 SI ) + USE SIGNAL ;
    - n_f51 ( f51 QN ) ( f52 SI ) + USE SIGNAL ;
    - n_f52 ( f52 QN ) ( f53 SI ) + USE SIGNAL ;
    - n_f53 ( f53 QN ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - n_scan_in[34] ( PIN scan_in[34] ) ( f54 SI ) + USE SIGNAL ;
    - n_f54 ( f54 QN ) ( f55 SI ) + USE SIGNAL ;
    - n_f55 ( f55 QN ) ( f56 SI ) + USE SIGNAL ;
    - n_f56 ( f56 QN ) ( f57 SI ) + USE SIGNAL ;
    - n_f57 ( f57 QN ) ( f58 SI ) + USE SIGNAL ;
    - n_f58 ( f58 QN ) ( f59 SI ) + USE SIGNAL ;
    - n_f59 ( f59 QN ) ( f60 SI ) + USE SIGNAL ;
    - n_f60 ( f60 QN ) ( f61 SI ) + USE SIGNAL ;
    - n_f61 ( f61 QN ) ( f62 SI ) + USE SIGNAL ;
    - n_f62 ( f62 QN ) ( f63 SI ) + USE SIGNAL ;
    - n_f63 ( f63 QN ) ( f64 SI ) + USE SIGNAL ;
    - n_f64 ( f64 QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - n_scan_in[35] ( PIN scan_in[35] ) ( f65 SI ) + USE SIGNAL ;
    - n_f65 ( f65 QN ) ( f66 SI ) + USE SIGNAL ;
    - n_f66 ( f66 QN ) ( f67 SI ) + USE SIGNAL ;
    - n_f67 ( f67 QN ) ( f68 SI ) + USE SIGNAL ;
    - n_f68 ( f68 QN ) ( f69 SI ) + USE SIGNAL ;
    - n_f69 ( f69 QN ) ( f70 SI ) + USE SIGNAL ;
    - n_f70 ( f70 QN ) ( f71 SI ) + USE SIGNAL ;
    - n_f71 ( f71 QN ) ( f72 SI ) + USE SIGNAL ;
    - n_f72 ( f72 QN ) ( f73 SI ) + USE SIGNAL ;
    - n_f73 ( f73 QN ) ( f74 SI ) + USE SIGNAL ;
    - n_f74 ( f74 QN ) ( f75 SI ) + USE SIGNAL ;
    - n_f75 ( f75 QN ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - n_u_slice0_scan_out_0 ( u_slice0 scan_out[0] ) ( scan_lockup_0 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_1 ( u_slice0 scan_out[1] ) ( scan_lockup_1 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_2 ( u_slice0 scan_out[2] ) ( scan_lockup_2 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_3 ( u_slice0 scan_out[3] ) ( scan_lockup_3 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_4 ( u_slice0 scan_out[4] ) ( scan_lockup_4 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_5 ( u_slice0 scan_out[5] ) ( scan_lockup_5 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_6 ( u_slice0 scan_out[6] ) ( scan_lockup_6 D ) + USE SIGNAL ;
    - n_u_slice0_scan_out_7 ( u_slice0 scan_out[7] ) ( scan_lockup_7 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_0 ( u_slice1 scan_out[0] ) ( scan_lockup_8 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_1 ( u_slice1 scan_out[1] ) ( scan_lockup_9 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_2 ( u_slice1 scan_out[2] ) ( scan_lockup_10 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_3 ( u_slice1 scan_out[3] ) ( scan_lockup_11 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_4 ( u_slice1 scan_out[4] ) ( scan_lockup_12 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_5 ( u_slice1 scan_out[5] ) ( scan_lockup_13 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_6 ( u_slice1 scan_out[6] ) ( scan_lockup_14 D ) + USE SIGNAL ;
    - n_u_slice1_scan_out_7 ( u_slice1 scan_out[7] ) ( scan_lockup_15 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_0 ( u_slice2 scan_out[0] ) ( scan_lockup_16 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_1 ( u_slice2 scan_out[1] ) ( scan_lockup_17 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_2 ( u_slice2 scan_out[2] ) ( scan_lockup_18 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_3 ( u_slice2 scan_out[3] ) ( scan_lockup_19 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_4 ( u_slice2 scan_out[4] ) ( scan_lockup_20 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_5 ( u_slice2 scan_out[5] ) ( scan_lockup_21 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_6 ( u_slice2 scan_out[6] ) ( scan_lockup_22 D ) + USE SIGNAL ;
    - n_u_slice2_scan_out_7 ( u_slice2 scan_out[7] ) ( scan_lockup_23 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_0 ( u_slice3 scan_out[0] ) ( scan_lockup_24 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_1 ( u_slice3 scan_out[1] ) ( scan_lockup_25 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_2 ( u_slice3 scan_out[2] ) ( scan_lockup_26 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_3 ( u_slice3 scan_out[3] ) ( scan_lockup_27 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_4 ( u_slice3 scan_out[4] ) ( scan_lockup_28 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_5 ( u_slice3 scan_out[5] ) ( scan_lockup_29 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_6 ( u_slice3 scan_out[6] ) ( scan_lockup_30 D ) + USE SIGNAL ;
    - n_u_slice3_scan_out_7 ( u_slice3 scan_out[7] ) ( scan_lockup_31 D ) + USE SIGNAL ;
END NETS
END DESIGN
