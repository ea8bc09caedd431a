VERSION 5.8 ;
DESIGN scoter_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_logic_1 AO222x2_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_logic_2 AO222x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic_3 AO222x2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_logic_4 AO222x2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - clkbuf_0_rclk BUFx12f_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
END COMPONENTS
END DESIGN
