VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buteo_rte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 80000 ) ;
ROW row_0 core 1000 1000 N DO 190 BY 1 STEP 200 0 ;
ROW row_1 core 1000 4800 FS DO 190 BY 1 STEP 200 0 ;
ROW row_2 core 1000 8600 N DO 190 BY 1 STEP 200 0 ;
ROW row_3 core 1000 12400 FS DO 190 BY 1 STEP 200 0 ;
ROW row_4 core 1000 16200 N DO 190 BY 1 STEP 200 0 ;
ROW row_5 core 1000 20000 FS DO 190 BY 1 STEP 200 0 ;
ROW row_6 core 1000 23800 N DO 190 BY 1 STEP 200 0 ;
ROW row_7 core 1000 27600 FS DO 190 BY 1 STEP 200 0 ;
ROW row_8 core 1000 31400 N DO 190 BY 1 STEP 200 0 ;
ROW row_9 core 1000 35200 FS DO 190 BY 1 STEP 200 0 ;
ROW row_10 core 1000 39000 N DO 190 BY 1 STEP 200 0 ;
ROW row_11 core 1000 42800 FS DO 190 BY 1 STEP 200 0 ;
ROW row_12 core 1000 46600 N DO 190 BY 1 STEP 200 0 ;
ROW row_13 core 1000 50400 FS DO 190 BY 1 STEP 200 0 ;
ROW row_14 core 1000 54200 N DO 190 BY 1 STEP 200 0 ;
ROW row_15 core 1000 58000 FS DO 190 BY 1 STEP 200 0 ;
ROW row_16 core 1000 61800 N DO 190 BY 1 STEP 200 0 ;
ROW row_17 core 1000 65600 FS DO 190 BY 1 STEP 200 0 ;
ROW row_18 core 1000 69400 N DO 190 BY 1 STEP 200 0 ;
ROW row_19 core 1000 73200 FS DO 190 BY 1 STEP 200 0 ;
COMPONENTS 16 ;
  - route_0 fakeram_256x128 + PLACED ( 1000 1000 ) N ;
  - route_1 fakeram_256x128 + PLACED ( 11000 1000 ) N ;
  - route_2 fakeram_256x128 + PLACED ( 21000 1000 ) N ;
  - route_3 fakeram_256x128 + PLACED ( 31000 1000 ) N ;
  - route_4 fakeram_256x128 + PLACED ( 1000 20000 ) N ;
  - route_5 fakeram_256x128 + PLACED ( 11000 20000 ) N ;
  - route_6 fakeram_256x128 + PLACED ( 21000 20000 ) N ;
  - route_7 fakeram_256x128 + PLACED ( 31000 20000 ) N ;
  - route_8 fakeram_256x128 + PLACED ( 1000 39000 ) N ;
  - route_9 fakeram_256x128 + PLACED ( 11000 39000 ) N ;
  - route_10 fakeram_256x128 + PLACED ( 21000 39000 ) N ;
  - route_11 fakeram_256x128 + PLACED ( 31000 39000 ) N ;
  - route_12 fakeram_256x128 + PLACED ( 1000 58000 ) N ;
  - route_13 fakeram_256x128 + PLACED ( 11000 58000 ) N ;
  - replay_0 fakeregfile_128x64 + PLACED ( 21000 58000 ) N ;
  - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 38000 73200 ) N ;
END COMPONENTS
END DESIGN
