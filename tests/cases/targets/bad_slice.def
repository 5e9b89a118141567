VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21060 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) FS ;
    - _0001_ INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) FS ;
    - _0002_ INVx1_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
    - _0003_ INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 540 ) FS ;
END COMPONENTS
END DESIGN
