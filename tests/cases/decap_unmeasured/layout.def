VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1620 ) ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - u_fit/_101_ INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - u_fit/_102_ NAND2x1_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 810 270 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 864 270 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 0 540 ) FS ;
    - FILLER_1_2 DECAPx2b_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 540 ) FS ;
END COMPONENTS
END DESIGN
