VERSION 5.8 ;
DESIGN xbar_row ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - u_tile0 xbar_tile + FIXED ( 30000 60000 ) N ;
    - u_tile1 xbar_tile + FIXED ( 131000 60000 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - _00001_ AND2x2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - _00002_ AND2x2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - _00003_ INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
