# Base: macros for 54% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tso_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190000 140000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank0 fakeram_256x128 + FIXED ( 2000 5000 ) N ;
    - u_bank1 fakeram_256x128 + FIXED ( 20000 5000 ) FN ;
    - u_context fakeram7_64x256 + FIXED ( 40000 5000 ) N ;
END COMPONENTS
END DESIGN
