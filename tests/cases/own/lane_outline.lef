VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lzc_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 150.000 BY 133.000 ;
END lzc_lane
END LIBRARY
