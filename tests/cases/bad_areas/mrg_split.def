VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrg_split ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 302400 172080 ) ;

COMPONENTS 2 ;
- bound_reg SDFHx1_ASAP7_75t_R + PLACED ( 80000 1080 ) N ;
- probe_select AO22x1_ASAP7_75t_R + PLACED ( 90000 1080 ) N ;
END COMPONENTS

END DESIGN
