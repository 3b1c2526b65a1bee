VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flush_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - a_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - a_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - a_link INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 0 ) FS ;
END COMPONENTS
END DESIGN
