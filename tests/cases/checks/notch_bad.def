VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scoter_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 425250 471960 ) ;
REGIONS 2 ;
    - knee_ahb ( 20016 223560 ) ( 50016 268560 ) ;
    - knee_alloc ( 50016 223560 ) ( 205128 268560 ) ;
END REGIONS
COMPONENTS 6 ;
    - u_port_core scoter_port + FIXED ( 220128 131712 ) S ;
    - u_port_e scoter_port + FIXED ( 220128 40032 ) FN ;
    - u_port_llc scoter_port + FIXED ( 20016 283536 ) FN ;
    - u_port_n scoter_port + FIXED ( 20016 375216 ) FS ;
    - u_port_s scoter_port + FIXED ( 20016 40032 ) N ;
    - u_port_w scoter_port + FIXED ( 20016 131712 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 325250 371960 ) ( 425250 471960 ) ;
END BLOCKAGES
END DESIGN
