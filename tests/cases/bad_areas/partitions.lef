VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mrg_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 203.04 BY 172.08 ;
END mrg_lane

MACRO mrg_split
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 302.4 BY 172.08 ;
END mrg_split

END LIBRARY
