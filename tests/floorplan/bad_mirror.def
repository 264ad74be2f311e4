VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kelowna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117504 42120 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2176 BY 1 STEP 54 0 ;
TRACKS X 15 DO 2448 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 877 STEP 48 LAYER M5 ;
TRACKS X 9 DO 3264 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1170 STEP 36 LAYER M3 ;
COMPONENTS 5 ;
    - u_slice0 slice + FIXED ( 0 4320 ) N ;
    - u_slice1 slice + FIXED ( 31086 4320 ) FN ;
    - u_slice2 slice + FIXED ( 62208 4320 ) N ;
    - u_slice3 slice + FIXED ( 93312 4320 ) FN ;
    - u_alc alc + FIXED ( 24192 30240 ) N ;
END COMPONENTS
END DESIGN
