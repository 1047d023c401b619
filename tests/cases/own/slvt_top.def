VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lzc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
COMPONENTS 5 ;
    - u_lane0 lzc_lane + FIXED ( 5000 30000 ) N ;
    - u_lane1 lzc_lane + FIXED ( 5000 5000 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - buf_1 BUFx2_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
END COMPONENTS
END DESIGN
