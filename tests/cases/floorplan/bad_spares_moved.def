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
COMPONENTS 37 ;
  - lane0/route_0 fakeram_256x128 + PLACED ( 4000 21000 ) FN ;
  - lane0/route_1 fakeram_256x128 + PLACED ( 15000 21000 ) N ;
  - lane0/route_2 fakeram_256x128 + PLACED ( 22000 21000 ) FN ;
  - lane0/route_3 fakeram_256x128 + PLACED ( 33000 21000 ) N ;
  - lane0/route_4 fakeram_256x128 + PLACED ( 40000 21000 ) FN ;
  - lane0/route_5 fakeram_256x128 + PLACED ( 51000 21000 ) N ;
  - lane0/route_6 fakeram_256x128 + PLACED ( 58000 21000 ) FN ;
  - lane0/route_7 fakeram_256x128 + PLACED ( 69000 21000 ) N ;
  - fifo_0 fakeregfile_64x64 + PLACED ( 1000 1000 ) FN ;
  - fifo_1 fakeregfile_64x64 + PLACED ( 9500 1000 ) N ;
  - fifo_2 fakeregfile_64x64 + PLACED ( 14000 1000 ) FN ;
  - fifo_3 fakeregfile_64x64 + PLACED ( 22500 1000 ) N ;
  - fifo_4 fakeregfile_64x64 + PLACED ( 27000 1000 ) FN ;
  - fifo_5 fakeregfile_64x64 + PLACED ( 35500 1000 ) N ;
  - fifo_6 fakeregfile_64x64 + PLACED ( 40000 1000 ) FN ;
  - fifo_7 fakeregfile_64x64 + PLACED ( 48500 1000 ) N ;
  - lane0/health fakeregfile_64x64 + PLACED ( 53000 1000 ) FN ;
  - replay_0 fakeregfile_128x64 + PLACED ( 61500 1000 ) N ;
  - replay_1 fakeregfile_128x64 + PLACED ( 66000 1000 ) FN ;
  - flow_state fakeregfile_128x64 + PLACED ( 74500 1000 ) N ;
  - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 18000 ) N ;
  - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 78000 18000 ) N ;
  - buf_0 BUFx2_ASAP7_75t_L + PLACED ( 20000 18000 ) N ;
  - buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 30000 18000 ) N ;
  - fill_0 FILLER_ASAP7_75t_L + PLACED ( 40000 18000 ) N ;
  - u_dispatch.issue_reg BUFx2_ASAP7_75t_L + PLACED ( 30000 16200 ) N ;
  - u_dispatch.credit_reg BUFx2_ASAP7_75t_L + PLACED ( 31000 16200 ) N ;
  - spare_lane0_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 11200 31400 ) N ;
  - spare_lane0_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 11600 31400 ) N ;
  - spare_lane0_invx1_0 INVx1_ASAP7_75t_L + PLACED ( 13200 31400 ) N ;
  - spare_lane0_invx1_1 INVx1_ASAP7_75t_L + PLACED ( 14000 31400 ) N ;
  - spare_lane0_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 14800 31400 ) N ;
  - spare_dispatch_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 60000 12400 ) N ;
  - spare_dispatch_sdfhx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 60400 12400 ) N ;
  - spare_dispatch_invx1_0 INVx1_ASAP7_75t_L + PLACED ( 62000 12400 ) N ;
  - spare_dispatch_invx1_1 INVx1_ASAP7_75t_L + PLACED ( 62800 12400 ) N ;
  - spare_dispatch_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 63600 12400 ) N ;
END COMPONENTS
PINS 34 ;
  - in_data[0] + NET in_data[0] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 4000 0 ) N ;
  - in_data[1] + NET in_data[1] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 9000 0 ) N ;
  - in_data[2] + NET in_data[2] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 14000 0 ) N ;
  - in_data[3] + NET in_data[3] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 19000 0 ) N ;
  - in_valid + NET in_valid + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 24000 0 ) N ;
  - in_ready + NET in_ready + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 29000 0 ) N ;
  - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 42000 0 ) N ;
  - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 45600 0 ) N ;
  - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 49200 0 ) N ;
  - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 52800 0 ) N ;
  - out_valid + NET out_valid + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 56400 0 ) N ;
  - out_ready + NET out_ready + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 60000 0 ) N ;
  - nak_data[0] + NET nak_data[0] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 63600 0 ) N ;
  - nak_data[1] + NET nak_data[1] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 67200 0 ) N ;
  - nak_valid + NET nak_valid + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 70800 0 ) N ;
  - nak_ready + NET nak_ready + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 74400 0 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 20000 40000 ) S ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 23000 40000 ) S ;
  - scan_en + NET scan_en + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 26000 40000 ) S ;
  - test_mode + NET test_mode + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 29000 40000 ) S ;
  - rst_core_n + NET rst_core_n + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 32000 40000 ) S ;
  - clk_core + NET clk_core + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 35000 40000 ) S ;
  - clk_link + NET clk_link + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 38000 40000 ) S ;
  - clk_ring + NET clk_ring + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 41000 40000 ) S ;
  - scan_clk + NET scan_clk + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 44000 40000 ) S ;
  - evt_valid + NET evt_valid + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 47000 40000 ) S ;
  - evt_ready + NET evt_ready + DIRECTION OUTPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 50000 40000 ) S ;
  - evt_prefix[0] + NET evt_prefix[0] + DIRECTION INPUT + LAYER M5 ( -50 0 ) ( 50 200 ) + PLACED ( 53000 40000 ) S ;
  - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + LAYER M4 ( -50 0 ) ( 50 200 ) + PLACED ( 0 4000 ) E ;
  - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + LAYER M4 ( -50 0 ) ( 50 200 ) + PLACED ( 0 8000 ) E ;
  - ring_in_data[1] + NET ring_in_data[1] + DIRECTION INPUT + LAYER M4 ( -50 0 ) ( 50 200 ) + PLACED ( 0 12000 ) E ;
  - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + LAYER M4 ( -50 0 ) ( 50 200 ) + PLACED ( 80000 4000 ) W ;
  - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + LAYER M4 ( -50 0 ) ( 50 200 ) + PLACED ( 80000 8000 ) W ;
  - ring_out_data[1] + NET ring_out_data[1] + DIRECTION OUTPUT + LAYER M4 ( -50 0 ) ( 50 200 ) + PLACED ( 80000 12000 ) W ;
END PINS
NETS 1 ;
  - in_valid ( PIN in_valid ) ( buf_0 A ) + ROUTED M5 ( 4000 200 ) ( 4000 18000 ) ( 20000 18000 ) ;
END NETS
END DESIGN
