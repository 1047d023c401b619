VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lzc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 332000 346000 ) ;
COMPONENTS 5 ;
    - u_lane0 lzc_lane + FIXED ( 5000 208000 ) N ;
    - u_lane1 lzc_lane + FIXED ( 169000 208000 ) N ;
    - u_lane2 lzc_lane + FIXED ( 165000 5000 ) FS ;
    - u_lane3 lzc_lane + FIXED ( 5000 5000 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_R + PLACED ( 160000 170000 ) N ;
END COMPONENTS
END DESIGN
