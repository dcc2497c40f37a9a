VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 12 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_0_Right_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 9504 1080 ) FN ;
    - _00001_ NAND2x1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - _00002_ INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
    - _00003_ AO22x1_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
    - _00004_ BUFx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - _00005_ XOR2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - _00006_ NOR2x1_ASAP7_75t_SL + PLACED ( 4104 1080 ) N ;
    - _00007_ NAND2x1_ASAP7_75t_SL + PLACED ( 4428 1080 ) N ;
    - _00008_ BUFx4_ASAP7_75t_SL + PLACED ( 4752 1080 ) N ;
    - _00009_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - _00010_ INVx2_ASAP7_75t_SL + PLACED ( 6804 1080 ) N ;
END COMPONENTS
END DESIGN
