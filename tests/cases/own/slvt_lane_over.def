VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lzc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_macro fakeram_256x64 + FIXED ( 1000 1000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 270 ) N ;
    - inv_0 INVx1_ASAP7_75t_SL + PLACED ( 54 0 ) N ;
    - inv_1 INVx2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 162 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L
      + PLACED ( 216 0 ) N ;
END COMPONENTS
END DESIGN
