VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 44928 101520 ) ;
COMPONENTS 11 ;
    - u_ram fakeram_256x128 + PLACED ( 0 0 ) N ;
    - inverter_0 INVx2_ASAP7_75t_L + PLACED ( 20000 90000 ) N ;
    - inverter_1 INVx2_ASAP7_75t_L + PLACED ( 20216 90000 ) N ;
    - inverter_2 INVx2_ASAP7_75t_L + PLACED ( 20432 90000 ) N ;
    - inverter_3 INVx2_ASAP7_75t_L + PLACED ( 20648 90000 ) N ;
    - inverter_4 INVx2_ASAP7_75t_L + PLACED ( 20864 90000 ) N ;
    - inverter_5 INVx2_ASAP7_75t_L + PLACED ( 21080 90000 ) N ;
    - inverter_6 INVx2_ASAP7_75t_L + PLACED ( 21296 90000 ) N ;
    - inverter_7 INVx2_ASAP7_75t_L + PLACED ( 21512 90000 ) N ;
    - inverter_8 INVx2_ASAP7_75t_L + PLACED ( 21728 90000 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 90270 ) N ;
END COMPONENTS
END DESIGN
