VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 498600 ) ( 92718 498600 ) ( 92718 93960 ) ( 502110 93960 ) ( 502110 0 ) ;
COMPONENTS 10 ;
    - u_slice0 mcl_slice + FIXED ( 2160 92880 ) FS ;
    - u_slice1 mcl_slice + FIXED ( 2160 197520 ) FS ;
    - u_slice2 mcl_slice + FIXED ( 2160 302160 ) FS ;
    - u_slice3 mcl_slice + FIXED ( 2160 406800 ) FS ;
    - u_slice4 mcl_slice + FIXED ( 101358 2160 ) N ;
    - u_slice5 mcl_slice + FIXED ( 204756 2160 ) N ;
    - u_slice6 mcl_slice + FIXED ( 308154 2160 ) N ;
    - u_slice7 mcl_slice + FIXED ( 411552 2160 ) N ;
    - _1825_ INVx1_ASAP7_75t_SL + PLACED ( 42336 15390 ) S ;
    - _1827_ INVx1_ASAP7_75t_L + PLACED ( 44766 10800 ) FN ;
END COMPONENTS
END DESIGN
