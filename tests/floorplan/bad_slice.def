VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 16200 N DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - g_pixel\[0\].u_pixel.g_macro\[0\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 0 16400 ) N ;
    - g_pixel\[0\].u_pixel.g_macro\[1\].u_ram.u_macro fakeregfile_128x64 + FIXED ( 20000 16400 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 8500 20000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 5000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - gate_a ICGx1_ASAP7_75t_R + PLACED ( 60000 5000 ) N ;
END COMPONENTS
PINS 7 ;
    - issue_ctl[0] + NET issue_ctl[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 30012 48 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 10012 49952 ) N ;
    - opnd_data[1535] + NET opnd_data[1535] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 1012 48 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -48 ) ( 16 48 ) + PLACED ( 500 48 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 60012 49952 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 62012 49952 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 64012 49952 ) N ;
END PINS
NETS 4 ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - n1 ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
