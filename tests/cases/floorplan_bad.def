VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scoter_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 70000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 68580 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - bank_0 fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - bank_1 fakeregfile_64x64 + FIXED ( 1080 40000 ) N ;
    - bank_2 fakeregfile_64x64 + FIXED ( 9440 1080 ) FN ;
    - bank_3 fakeregfile_64x64 + FIXED ( 9440 40000 ) FN ;
    - crowding_bank INVx1_ASAP7_75t_R + PLACED ( 18000 5000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
    - chain_first SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - chain_second SDFHx1_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
    - lost_flop SDFHx1_ASAP7_75t_R + PLACED ( 80000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - rclk + NET rclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 70000 ) S ;
    - link_in_valid[0] + NET link_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 100000 35000 ) W ;
    - lane_valid[0] + NET lane_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M2 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 35000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 100000 20000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 100000 60000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 100000 61000 ) W ;
END PINS
NETS 5 ;
    - scan_en ( PIN scan_en ) ( chain_first SE ) ( chain_second SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SI ) ;
    - chain_link ( chain_first QN ) ( chain_second SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_second QN ) ;
    - lane_valid[0] ( PIN lane_valid[0] ) ( plain_flop QN )
      + ROUTED M7 ( 0 35000 ) ( 5000 * ) ;
END NETS
END DESIGN
