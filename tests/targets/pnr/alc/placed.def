VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44928 101520 ) ;
COMPONENTS 11 ;
    - u_ram fakeram_256x128 + PLACED ( 0 0 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 90000 ) N ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 20270 90000 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 20540 90000 ) N ;
    - fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 20810 90000 ) N ;
    - fast_4 BUFx2_ASAP7_75t_SL + PLACED ( 21080 90000 ) N ;
    - fast_5 BUFx2_ASAP7_75t_SL + PLACED ( 21350 90000 ) N ;
    - fast_6 BUFx2_ASAP7_75t_SL + PLACED ( 21620 90000 ) N ;
    - fast_7 BUFx2_ASAP7_75t_SL + PLACED ( 21890 90000 ) N ;
    - fast_8 BUFx2_ASAP7_75t_SL + PLACED ( 22160 90000 ) N ;
    - fast_9 BUFx2_ASAP7_75t_SL + PLACED ( 22430 90000 ) N ;
END COMPONENTS
END DESIGN
