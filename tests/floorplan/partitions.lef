VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.736 BY 10.8 ;
END slice

MACRO alc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.966 BY 10.53 ;
END alc

END LIBRARY
