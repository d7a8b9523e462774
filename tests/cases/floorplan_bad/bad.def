VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tso_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 50220 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_segbuf.u_bank0 fakeram_256x128 + FIXED ( 20000 40000 ) E ;
    - u_hdr.u_tmpl0 fakeram_256x128 + FIXED ( 181120 2160 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 110000 150000 ) N ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 160000 ) N ;
END COMPONENTS
PINS 4 ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 199958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 30000 199958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 199958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 199958 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer A ) + USE SIGNAL ;
    - chain_head ( in_buffer Y ) ( flop_a SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
    - scan_out[0] ( flop_a QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tx_valid ( flop_b QN ) ( PIN tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
