VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ffbr_port
  FOREIGN ffbr_port 0 0 ;
  CLASS BLOCK ;
  SIZE 146.556 BY 97.2 ;
END ffbr_port

END LIBRARY
