VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dense_bin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400 800 ) ;
ROW ROW_0 asap7sc7p5t 100 100 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 100 370 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 100 100 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 262 100 ) N ;
    - inverter_2 INVx1_ASAP7_75t_L + PLACED ( 424 100 ) N ;
    - inverter_3 INVx1_ASAP7_75t_L + PLACED ( 586 100 ) N ;
    - inverter_4 INVx1_ASAP7_75t_L + PLACED ( 748 100 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 910 100 ) N ;
    - inverter_5 INVx1_ASAP7_75t_L + PLACED ( 100 370 ) FS ;
    - inverter_6 INVx1_ASAP7_75t_L + PLACED ( 262 370 ) FS ;
    - inverter_7 INVx1_ASAP7_75t_L + PLACED ( 424 370 ) FS ;
    - inverter_8 INVx1_ASAP7_75t_L + PLACED ( 586 370 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 748 370 ) FS ;
    - inverter_9 INVx1_ASAP7_75t_L + PLACED ( 1018 370 ) FS ;
END COMPONENTS
END DESIGN
