VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrg_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1224126 199260 ) ;

COMPONENTS 6 ;
- u_lane1 mrg_lane + FIXED ( 267432 12960 ) FN ;
- u_split mrg_split + FIXED ( 490472 12960 ) N ;
- u_lane2 mrg_lane + FIXED ( 802872 12960 ) N ;
- band_reg SDFHx1_ASAP7_75t_SL + PLACED ( 300000 190000 ) N ;
- band_buffer BUFx2_ASAP7_75t_SL + PLACED ( 310000 190000 ) N ;
- hold1 HB4xp67_ASAP7_75t_R + PLACED ( 320000 190000 ) N ;
END COMPONENTS

END DESIGN
