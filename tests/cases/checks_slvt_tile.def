VERSION 5.8 ;
DESIGN xbar_tile ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _00001_ AND2x2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _00002_ AND2x2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - _00003_ INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - _00004_ INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
