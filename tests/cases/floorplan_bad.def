VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 16000 8000 ) ;

ROW ROW_0 asap7sc7p5t 540 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- chain_first SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
- chain_second SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) N ;
- chain_missed SDFHx1_ASAP7_75t_L + PLACED ( 540 1080 ) FS ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1890 810 ) N ;
- stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 3500 5000 ) N ;
- turned_macro fakeram7_64x21 + PLACED ( 4000 1000 ) W ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 2000 0 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 600 0 ) N ;
- scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1000 0 ) N ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 9000 8000 ) S ;
- lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 200 ) + PLACED ( 12000 0 ) N ;
- decision_data[0] + NET decision_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 3000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 1400 0 ) N ;
END PINS

NETS 8 ;
- clk ( PIN clk ) ( chain_first CLK ) ( chain_second CLK ) ( chain_missed CLK ) ( plain_flop CLK ) ;
- scan_in ( PIN scan_in ) ( chain_first SI ) ;
- scan_enable ( PIN scan_enable ) ( chain_first SE ) ( chain_second SE ) ;
- link_first ( chain_first QN ) ( chain_second SI ) ;
- scan_out ( chain_second QN ) ( PIN scan_out ) ;
- lane_data[0] ( PIN lane_data[0] ) ( chain_first D ) ( chain_second D ) ( chain_missed D ) ( plain_flop D ) ( stray_buffer A ) ;
- decision_data[0] ( stray_buffer Y ) ( PIN decision_data[0] ) ;
- test_mode ( PIN test_mode ) ;
END NETS

END DESIGN
