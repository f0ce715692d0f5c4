VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buteo_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
ROW row_0 core 1000 1000 N DO 390 BY 1 STEP 200 0 ;
ROW row_1 core 1000 4800 FS DO 390 BY 1 STEP 200 0 ;
ROW row_2 core 1000 8600 N DO 390 BY 1 STEP 200 0 ;
ROW row_3 core 1000 12400 FS DO 390 BY 1 STEP 200 0 ;
ROW row_4 core 1000 16200 N DO 390 BY 1 STEP 200 0 ;
ROW row_5 core 1000 20000 FS DO 390 BY 1 STEP 200 0 ;
ROW row_6 core 1000 23800 N DO 390 BY 1 STEP 200 0 ;
ROW row_7 core 1000 27600 FS DO 390 BY 1 STEP 200 0 ;
ROW row_8 core 1000 31400 N DO 390 BY 1 STEP 200 0 ;
ROW row_9 core 1000 35200 FS DO 390 BY 1 STEP 200 0 ;
COMPONENTS 23 ;
  - route_0 fakeram_256x128 + PLACED ( 1000 1000 ) N ;
  - route_1 fakeram_256x128 + PLACED ( 8000 1000 ) N ;
  - route_2 fakeram_256x128 + PLACED ( 15000 1000 ) N ;
  - route_3 fakeram_256x128 + PLACED ( 22000 1000 ) N ;
  - route_4 fakeram_256x128 + PLACED ( 29000 1000 ) N ;
  - route_5 fakeram_256x128 + PLACED ( 36000 1000 ) N ;
  - route_6 fakeram_256x128 + PLACED ( 43000 1000 ) N ;
  - route_7 fakeram_256x128 + PLACED ( 50000 1000 ) N ;
  - route_8 fakeram_256x128 + PLACED ( 57000 1000 ) N ;
  - route_9 fakeram_256x128 + PLACED ( 64000 1000 ) N ;
  - route_10 fakeram_256x128 + PLACED ( 71000 1000 ) N ;
  - route_11 fakeram_256x128 + PLACED ( 1000 20000 ) N ;
  - route_12 fakeram_256x128 + PLACED ( 8000 20000 ) N ;
  - route_13 fakeram_256x128 + PLACED ( 15000 20000 ) N ;
  - route_14 fakeram_256x128 + PLACED ( 22000 20000 ) N ;
  - route_15 fakeram_256x128 + PLACED ( 29000 20000 ) N ;
  - route_16 fakeram_256x128 + PLACED ( 36000 20000 ) N ;
  - route_17 fakeram_256x128 + PLACED ( 43000 20000 ) N ;
  - route_18 fakeram_256x128 + PLACED ( 50000 20000 ) N ;
  - route_19 fakeram_256x128 + PLACED ( 57000 20000 ) N ;
  - route_20 fakeram_256x128 + PLACED ( 64000 20000 ) N ;
  - route_21 fakeram_256x128 + PLACED ( 71000 20000 ) N ;
  - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 78000 1000 ) N ;
END COMPONENTS
END DESIGN
