VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_a flush_case + PLACED ( 0 0 ) FS ;
    - u_b flush_case + PLACED ( 5400 0 ) N ;
END COMPONENTS
END DESIGN
