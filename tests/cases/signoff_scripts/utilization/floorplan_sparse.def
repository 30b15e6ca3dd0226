VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 50 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 50 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_flop0 sg13g2_dfrbpq_1 ;
    - u_flop1 sg13g2_dfrbpq_1 ;
    - u_flop2 sg13g2_dfrbpq_1 ;
    - u_flop3 sg13g2_dfrbpq_1 ;
    - u_flop4 sg13g2_dfrbpq_1 ;
    - u_buf0 sg13g2_buf_1 ;
    - u_buf1 sg13g2_buf_1 ;
END COMPONENTS
END DESIGN
