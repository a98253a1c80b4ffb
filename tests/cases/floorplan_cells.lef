VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO TAPCELL
  CLASS CORE ;
  SIZE 0.216 BY 0.270 ;
END TAPCELL
MACRO SDFHx1
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END SDFHx1
MACRO BUFx2
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUFx2
MACRO rae_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 13.500 ;
END rae_slice
END LIBRARY
