VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrg_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203040 172080 ) ;

COMPONENTS 3 ;
- head_reg SDFHx1_ASAP7_75t_SL + PLACED ( 80000 1080 ) N ;
- node_select AO22x1_ASAP7_75t_SL + PLACED ( 90000 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS

END DESIGN
