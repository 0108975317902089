VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tatoosh_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100080 80000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1814 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 78650 FS DO 1814 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- bank0 fakeregfile_64x64 + FIXED ( 1080 16000 ) N ;
- bank1 fakeregfile_64x64 + FIXED ( 1080 46000 ) FN ;
- bank2 fakeregfile_64x64 + FIXED ( 90640 16000 ) N ;
- bank3 fakeregfile_64x64 + FIXED ( 90640 46000 ) N ;
- near_bank INVx1_ASAP7_75t_R + PLACED ( 10044 20250 ) N ;
- first_register SDFHx1_ASAP7_75t_R + PLACED ( 40014 40230 ) N ;
- last_register SDFHx1_ASAP7_75t_R + PLACED ( 42012 40230 ) N ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30012 79958 ) N ;
- tl_req_valid + NET tl_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 40020 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -42 ) ( 9 42 ) + PLACED ( 5013 79958 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -42 ) ( 9 42 ) + PLACED ( 5085 79958 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -42 ) ( 9 42 ) + PLACED ( 5157 79958 ) N ;
END PINS
NETS 6 ;
- clk_core ( PIN clk_core ) ( first_register CLK ) ( last_register CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( first_register SI ) + USE SIGNAL ;
- link ( first_register QN ) ( near_bank A ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( first_register SE ) ( last_register SE ) + USE SIGNAL ;
- tl_req_valid ( PIN tl_req_valid ) ( last_register D ) + USE SIGNAL ;
END NETS
END DESIGN
