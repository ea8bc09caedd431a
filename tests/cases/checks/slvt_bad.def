VERSION 5.8 ;
DESIGN scoter_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_logic_1 NAND2xp33_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_logic_2 NAND2xp33_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic_3 NAND2xp33_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_logic_4 NAND2xp33_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_logic_5 NAND2xp33_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_logic_6 NAND2xp33_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + PLACED ( 540 1350 ) FS ;
    - rebuffer2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - rebuffer3 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - clkbuf_0_rclk BUFx12f_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
END COMPONENTS
END DESIGN
