# expect: pin srel_valid on M5
/^  PIN srel_valid$/,/^  END srel_valid$/s/LAYER M4 ;/LAYER M5 ;/
