VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 80 ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 6000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 7000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 8000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 9000 9000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 11000 11000 ) N ;
    - f6 SDFHx1_ASAP7_75t_R + PLACED ( 12000 12000 ) N ;
    - f7 SDFHx1_ASAP7_75t_R + PLACED ( 13000 13000 ) N ;
    - f8 SDFHx1_ASAP7_75t_R + PLACED ( 14000 14000 ) N ;
    - f9 SDFHx1_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
    - f10 SDFHx1_ASAP7_75t_R + PLACED ( 16000 16000 ) N ;
    - f11 SDFHx1_ASAP7_75t_R + PLACED ( 17000 17000 ) N ;
    - f12 SDFHx1_ASAP7_75t_R + PLACED ( 18000 18000 ) N ;
    - f13 SDFHx1_ASAP7_75t_R + PLACED ( 19000 19000 ) N ;
    - f14 SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - f15 SDFHx1_ASAP7_75t_R + PLACED ( 21000 21000 ) N ;
    - f16 SDFHx1_ASAP7_75t_R + PLACED ( 22000 22000 ) N ;
    - f17 SDFHx1_ASAP7_75t_R + PLACED ( 23000 23000 ) N ;
    - f18 SDFHx1_ASAP7_75t_R + PLACED ( 24000 24000 ) N ;
    - f19 SDFHx1_ASAP7_75t_R + PLACED ( 5000 25000 ) N ;
    - f20 SDFHx1_ASAP7_75t_R + PLACED ( 6000 26000 ) N ;
    - f21 SDFHx1_ASAP7_75t_R + PLACED ( 7000 27000 ) N ;
    - f22 SDFHx1_ASAP7_75t_R + PLACED ( 8000 28000 ) N ;
    - f23 SDFHx1_ASAP7_75t_R + PLACED ( 9000 29000 ) N ;
    - f24 SDFHx1_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - f25 SDFHx1_ASAP7_75t_R + PLACED ( 11000 31000 ) N ;
    - f26 SDFHx1_ASAP7_75t_R + PLACED ( 12000 32000 ) N ;
    - f27 SDFHx1_ASAP7_75t_R + PLACED ( 13000 33000 ) N ;
    - f28 SDFHx1_ASAP7_75t_R + PLACED ( 14000 34000 ) N ;
    - f29 SDFHx1_ASAP7_75t_R + PLACED ( 15000 5000 ) N ;
    - f30 SDFHx1_ASAP7_75t_R + PLACED ( 16000 6000 ) N ;
    - f31 SDFHx1_ASAP7_75t_R + PLACED ( 17000 7000 ) N ;
    - f32 SDFHx1_ASAP7_75t_R + PLACED ( 18000 8000 ) N ;
    - f33 SDFHx1_ASAP7_75t_R + PLACED ( 19000 9000 ) N ;
    - f34 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - f35 SDFHx1_ASAP7_75t_R + PLACED ( 21000 11000 ) N ;
    - f36 SDFHx1_ASAP7_75t_R + PLACED ( 22000 12000 ) N ;
    - f37 SDFHx1_ASAP7_75t_R + PLACED ( 23000 13000 ) N ;
    - f38 SDFHx1_ASAP7_75t_R + PLACED ( 24000 14000 ) N ;
    - f39 SDFHx1_ASAP7_75t_R + PLACED ( 5000 15000 ) N ;
    - f40 SDFHx1_ASAP7_75t_R + PLACED ( 6000 16000 ) N ;
    - f41 SDFHx1_ASAP7_75t_R + PLACED ( 7000 17000 ) N ;
    - f42 SDFHx1_ASAP7_75t_R + PLACED ( 8000 18000 ) N ;
    - f43 SDFHx1_ASAP7_75t_R + PLACED ( 9000 19000 ) N ;
    - f44 SDFHx1_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - f45 SDFHx1_ASAP7_75t_R + PLACED ( 11000 21000 ) N ;
    - f46 SDFHx1_ASAP7_75t_R + PLACED ( 12000 22000 ) N ;
    - f47 SDFHx1_ASAP7_75t_R + PLACED ( 13000 23000 ) N ;
    - f48 SDFHx1_ASAP7_75t_R + PLACED ( 14000 24000 ) N ;
    - f49 SDFHx1_ASAP7_75t_R + PLACED ( 15000 25000 ) N ;
    - f50 SDFHx1_ASAP7_75t_R + PLACED ( 16000 26000 ) N ;
    - f51 SDFHx1_ASAP7_75t_R + PLACED ( 17000 27000 ) N ;
    - f52 SDFHx1_ASAP7_75t_R + PLACED ( 18000 28000 ) N ;
    - f53 SDFHx1_ASAP7_75t_R + PLACED ( 19000 29000 ) N ;
    - f54 SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - f55 SDFHx1_ASAP7_75t_R + PLACED ( 21000 31000 ) N ;
    - f56 SDFHx1_ASAP7_75t_R + PLACED ( 22000 32000 ) N ;
    - f57 SDFHx1_ASAP7_75t_R + PLACED ( 23000 33000 ) N ;
    - f58 SDFHx1_ASAP7_75t_R + PLACED ( 24000 34000 ) N ;
    - f59 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - f60 SDFHx1_ASAP7_75t_R + PLACED ( 6000 6000 ) N ;
    - f61 SDFHx1_ASAP7_75t_R + PLACED ( 7000 7000 ) N ;
    - f62 SDFHx1_ASAP7_75t_R + PLACED ( 8000 8000 ) N ;
    - f63 SDFHx1_ASAP7_75t_R + PLACED ( 9000 9000 ) N ;
    - f64 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - f65 SDFHx1_ASAP7_75t_R + PLACED ( 11000 11000 ) N ;
    - f66 SDFHx1_ASAP7_75t_R + PLACED ( 12000 12000 ) N ;
    - f67 SDFHx1_ASAP7_75t_R + PLACED ( 13000 13000 ) N ;
    - f68 SDFHx1_ASAP7_75t_R + PLACED ( 14000 14000 ) N ;
    - f69 SDFHx1_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
    - f70 SDFHx1_ASAP7_75t_R + PLACED ( 16000 16000 ) N ;
    - f71 SDFHx1_ASAP7_75t_R + PLACED ( 17000 17000 ) N ;
    - f72 SDFHx1_ASAP7_75t_R + PLACED ( 18000 18000 ) N ;
    - f73 SDFHx1_ASAP7_75t_R + PLACED ( 19000 19000 ) N ;
    - f74 SDFHx1_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - f75 SDFHx1_ASAP7_75t_R + PLACED ( 21000 21000 ) N ;
    - f76 SDFHx1_ASAP7_75t_R + PLACED ( 22000 22000 ) N ;
    - f77 SDFHx1_ASAP7_75t_R + PLACED ( 23000 23000 ) N ;
    - f78 SDFHx1_ASAP7_75t_R + PLACED ( 24000 24000 ) N ;
    - f79 SDFHx1_ASAP7_75t_R + PLACED ( 5000 25000 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 11000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 21000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 12000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 22000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 13000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 23000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 14000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 24000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 15000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 25000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 16000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 26000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 17000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 40000 27000 ) N ;
END PINS
NETS 88 ;
    - s0 ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - n_f0 ( f0 QN ) ( f1 SI ) + USE SIGNAL ;
    - n_f1 ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - n_f2 ( f2 QN ) ( f3 SI ) + USE SIGNAL ;
    - n_f3 ( f3 QN ) ( f4 SI ) + USE SIGNAL ;
    - n_f4 ( f4 QN ) ( f5 SI ) + USE SIGNAL ;
    - n_f5 ( f5 QN ) ( f6 SI ) + USE SIGNAL ;
    - n_f6 ( f6 QN ) ( f7 SI ) + USE SIGNAL ;
    - n_f7 ( f7 QN ) ( f8 SI ) + USE SIGNAL ;
    - n_f8 ( f8 QN ) ( f9 SI ) + USE SIGNAL ;
    - n_f9 ( f9 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - s1 ( PIN scan_in[1] ) ( f10 SI ) + USE SIGNAL ;
    - n_f10 ( f10 QN ) ( f11 SI ) + USE SIGNAL ;
    - n_f11 ( f11 QN ) ( f12 SI ) + USE SIGNAL ;
    - n_f12 ( f12 QN ) ( f13 SI ) + USE SIGNAL ;
    - n_f13 ( f13 QN ) ( f14 SI ) + USE SIGNAL ;
    - n_f14 ( f14 QN ) ( f15 SI ) + USE SIGNAL ;
    - n_f15 ( f15 QN ) ( f16 SI ) + USE SIGNAL ;
    - n_f16 ( f16 QN ) ( f17 SI ) + USE SIGNAL ;
    - n_f17 ( f17 QN ) ( f18 SI ) + USE SIGNAL ;
    - n_f18 ( f18 QN ) ( f19 SI ) + USE SIGNAL ;
    - n_f19 ( f19 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - s2 ( PIN scan_in[2] ) ( f20 SI ) + USE SIGNAL ;
    - n_f20 ( f20 QN ) ( f21 SI ) + USE SIGNAL ;
    - n_f21 ( f21 QN ) ( f22 SI ) + USE SIGNAL ;
    - n_f22 ( f22 QN ) ( f23 SI ) + USE SIGNAL ;
    - n_f23 ( f23 QN ) ( f24 SI ) + USE SIGNAL ;
    - n_f24 ( f24 QN ) ( f25 SI ) + USE SIGNAL ;
    - n_f25 ( f25 QN ) ( f26 SI ) + USE SIGNAL ;
    - n_f26 ( f26 QN ) ( f27 SI ) + USE SIGNAL ;
    - n_f27 ( f27 QN ) ( f28 SI ) + USE SIGNAL ;
    - n_f28 ( f28 QN ) ( f29 SI ) + USE SIGNAL ;
    - n_f29 ( f29 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - s3 ( PIN scan_in[3] ) ( f30 SI ) + USE SIGNAL ;
    - n_f30 ( f30 QN ) ( f31 SI ) + USE SIGNAL ;
    - n_f31 ( f31 QN ) ( f32 SI ) + USE SIGNAL ;
    - n_f32 ( f32 QN ) ( f33 SI ) + USE SIGNAL ;
    - n_f33 ( f33 QN ) ( f34 SI ) + USE SIGNAL ;
    - n_f34 ( f34 QN ) ( f35 SI ) + USE SIGNAL ;
    - n_f35 ( f35 QN ) ( f36 SI ) + USE SIGNAL ;
    - n_f36 ( f36 QN ) ( f37 SI ) + USE SIGNAL ;
    - n_f37 ( f37 QN ) ( f38 SI ) + USE SIGNAL ;
    - n_f38 ( f38 QN ) ( f39 SI ) + USE SIGNAL ;
    - n_f39 ( f39 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - s4 ( PIN scan_in[4] ) ( f40 SI ) + USE SIGNAL ;
    - n_f40 ( f40 QN ) ( f41 SI ) + USE SIGNAL ;
    - n_f41 ( f41 QN ) ( f42 SI ) + USE SIGNAL ;
    - n_f42 ( f42 QN ) ( f43 SI ) + USE SIGNAL ;
    - n_f43 ( f43 QN ) ( f44 SI ) + USE SIGNAL ;
    - n_f44 ( f44 QN ) ( f45 SI ) + USE SIGNAL ;
    - n_f45 ( f45 QN ) ( f46 SI ) + USE SIGNAL ;
    - n_f46 ( f46 QN ) ( f47 SI ) + USE SIGNAL ;
    - n_f47 ( f47 QN ) ( f48 SI ) + USE SIGNAL ;
    - n_f48 ( f48 QN ) ( f49 SI ) + USE SIGNAL ;
    - n_f49 ( f49 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - s5 ( PIN scan_in[5] ) ( f50 SI ) + USE SIGNAL ;
    - n_f50 ( f50 QN ) ( f51 SI ) + USE SIGNAL ;
    - n_f51 ( f51 QN ) ( f52 SI ) + USE SIGNAL ;
    - n_f52 ( f52 QN ) ( f53 SI ) + USE SIGNAL ;
    - n_f53 ( f53 QN ) ( f54 SI ) + USE SIGNAL ;
    - n_f54 ( f54 QN ) ( f55 SI ) + USE SIGNAL ;
    - n_f55 ( f55 QN ) ( f56 SI ) + USE SIGNAL ;
    - n_f56 ( f56 QN ) ( f57 SI ) + USE SIGNAL ;
    - n_f57 ( f57 QN ) ( f58 SI ) + USE SIGNAL ;
    - n_f58 ( f58 QN ) ( f59 SI ) + USE SIGNAL ;
    - n_f59 ( f59 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - s6 ( PIN scan_in[6] ) ( f60 SI ) + USE SIGNAL ;
    - n_f60 ( f60 QN ) ( f61 SI ) + USE SIGNAL ;
    - n_f61 ( f61 QN ) ( f62 SI ) + USE SIGNAL ;
    - n_f62 ( f62 QN ) ( f63 SI ) + USE SIGNAL ;
    - n_f63 ( f63 QN ) ( f64 SI ) + USE SIGNAL ;
    - n_f64 ( f64 QN ) ( f65 SI ) + USE SIGNAL ;
    - n_f65 ( f65 QN ) ( f66 SI ) + USE SIGNAL ;
    - n_f66 ( f66 QN ) ( f67 SI ) + USE SIGNAL ;
    - n_f67 ( f67 QN ) ( f68 SI ) + USE SIGNAL ;
    - n_f68 ( f68 QN ) ( f69 SI ) + USE SIGNAL ;
    - n_f69 ( f69 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - s7 ( PIN scan_in[7] ) ( f70 SI ) + USE SIGNAL ;
    - n_f70 ( f70 QN ) ( f71 SI ) + USE SIGNAL ;
    - n_f71 ( f71 QN ) ( f72 SI ) + USE SIGNAL ;
    - n_f72 ( f72 QN ) ( f73 SI ) + USE SIGNAL ;
    - n_f73 ( f73 QN ) ( f74 SI ) + USE SIGNAL ;
    - n_f74 ( f74 QN ) ( f75 SI ) + USE SIGNAL ;
    - n_f75 ( f75 QN ) ( f76 SI ) + USE SIGNAL ;
    - n_f76 ( f76 QN ) ( f77 SI ) + USE SIGNAL ;
    - n_f77 ( f77 QN ) ( f78 SI ) + USE SIGNAL ;
    - n_f78 ( f78 QN ) ( f79 SI ) + USE SIGNAL ;
    - n_f79 ( f79 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
