VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1728 1080 ) ;
COMPONENTS 24 ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 378 0 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 918 0 ) N ;
    - fast_4 BUFx2_ASAP7_75t_SL + PLACED ( 1188 0 ) N ;
    - fast_5 BUFx2_ASAP7_75t_SL + PLACED ( 1458 0 ) N ;
    - fast_6 BUFx2_ASAP7_75t_SL + PLACED ( 108 270 ) N ;
    - fast_7 BUFx2_ASAP7_75t_SL + PLACED ( 378 270 ) N ;
    - fast_8 BUFx2_ASAP7_75t_SL + PLACED ( 648 270 ) N ;
    - fast_9 BUFx2_ASAP7_75t_SL + PLACED ( 918 270 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 378 540 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 648 540 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 918 540 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1674 810 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1566 810 ) N ;
    - fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 1512 810 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 216 810 ) N ;
END COMPONENTS
END DESIGN
