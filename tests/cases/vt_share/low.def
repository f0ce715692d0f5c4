VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buteo_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 9 ;
  - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
  - buf_1 BUFx2_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
  - buf_2 BUFx2_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
  - buf_3 BUFx2_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
  - buf_4 BUFx2_ASAP7_75t_SL + PLACED ( 5000 1000 ) N ;
  - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
  - fill_0 FILLER_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
  - fill_1 FILLER_ASAP7_75t_L + PLACED ( 8000 1000 ) N ;
  - health fakeregfile_64x64 + PLACED ( 10000 1000 ) N ;
END COMPONENTS
END DESIGN
