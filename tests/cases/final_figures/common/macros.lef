VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 2.000 BY 1.350 ;
END fakeregfile_128x64

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 10.000 BY 20.000 ;
END fakeram_256x128

END LIBRARY
