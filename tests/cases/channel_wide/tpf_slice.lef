VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpf_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 104.814 BY 98.28 ;
END tpf_slice

END LIBRARY
