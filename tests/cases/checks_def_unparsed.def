VERSION 5.8 ;
DESIGN xbar_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - _00001_ AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    + PLACED ( 3000 1080 ) N ;
    - _00003_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
