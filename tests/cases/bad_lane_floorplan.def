VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrg_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203040 172080 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 20250 N DO 3740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 170730 N DO 3740 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- u_buffers/g_run\[2\].u_sram/u_macro fakeram7_64x256 + PLACED ( 0 10000 ) N ;
- u_buffers/g_run\[3\].u_sram/u_macro fakeram7_64x256 + PLACED ( 40000 10000 ) FN ;
- u_buffers/g_run\[4\].u_sram/u_macro fakeram7_64x256 + PLACED ( 100000 10000 ) N ;
- u_buffers/g_run\[0\].u_sram/u_macro fakeram7_64x256 + PLACED ( 133250 10000 ) N ;
- u_buffers/g_run\[5\].u_sram/u_macro fakeram7_64x256 + PLACED ( 5000 100000 ) W ;
- u_buffers/g_run\[1\].u_sram/u_macro fakeram7_64x256 + PLACED ( 60000 100000 ) FN ;
- u_buffers/g_run\[6\].u_sram/u_macro fakeram7_64x256 + PLACED ( 110000 100000 ) N ;
- u_buffers/g_run\[6\].u_sram_spare/u_macro fakeram7_64x256 + PLACED ( 160000 100000 ) FN ;
- head_reg0 DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 1080 ) N ;
- head_reg1 DFFHQNx1_ASAP7_75t_R + PLACED ( 90000 1080 ) N ;
- tail_reg0 SDFHx1_ASAP7_75t_SL + PLACED ( 120000 1080 ) N ;
- tail_reg1 SDFHx1_ASAP7_75t_SL + PLACED ( 20000 1350 ) FS ;
END COMPONENTS

PINS 6 ;
- wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 200 ) + PLACED ( 50000 171880 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 200 ) + PLACED ( 202840 90000 ) W ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 200 ) + PLACED ( 60000 171880 ) N ;
- desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -24 0 ) ( 24 200 ) + PLACED ( 60020 171880 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M7 ( -32 0 ) ( 32 200 ) + PLACED ( 101520 171880 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 ( 100000 0 ) ( 100000 172080 ) ;
END SPECIALNETS

NETS 6 ;
- wr_valid ( PIN wr_valid ) ( head_reg0 D ) ;
- out_valid ( PIN out_valid ) ( head_reg1 QN ) ;
- desc_valid ( PIN desc_valid ) ;
- desc_ready ( PIN desc_ready ) ;
- clk ( PIN clk ) ( head_reg0 CLK ) ( head_reg1 CLK ) ( tail_reg0 CLK ) ( tail_reg1 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( tail_reg0 SI ) ;
END NETS

END DESIGN
